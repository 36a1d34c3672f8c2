FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(FLOW)/..)

THREADS ?= 6
PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# PATHS
export ROOT THREADS FLOW
export BUILD := $(ROOT)/build/flow
export REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
export DESIGN_JSON := $(ROOT)/design.json
export SDC_FUNC := $(ROOT)/constraints/qru_func.sdc
export SDC_SHIFT := $(ROOT)/constraints/qru_shift.sdc
export TOP := qru
export TMPDIR := /tmp

# KIT
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib

# SYNTHESIS
# Scan flops come in with the flow, and the clock gates only from the RTL.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
export DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 10

# FLOORPLAN
export UTILISATION := 0.52
export GROWTH := 1.33
# Routed standard-cell area of the first full pass, fixed at RTL freeze
export CELL_AREA := 1680753
export ASPECT := 3.5
export HALO := 30
export CORRIDOR_MIN := 250

# RULES
export MIN_LAYER := Metal2
export MAX_LAYER := TopMetal1
export CLOCK_TRUNK_LAYERS := Metal4 Metal5

# PLACEMENT
export SCAN_CHAINS := 8
export PLACE_DENSITY := 0.5
export PLACE_TIMING_DRIVEN := 1
export PLACE_ROUTABILITY_DRIVEN := 1
export PORT_BUFFER := sg13g2_buf_4
export SETUP_MARGIN := 0.05
# The output queue's 64 entries are placed bit by bit along the pre_ pins,
# with its read multiplexer among them, and every routing violation of the
# second pass lay in that region. Its cells get this many sites of padding
# left and right, in place of the one site of the padded masters.
export QUEUE_CELLS := u_output.*
export QUEUE_PADDING := 2

# CLOCK TREE
export CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER := sg13g2_buf_16
# With the whole list free, the tree builder put sg13g2_buf_16 at every
# level: in the second pass 4,784 of them (217,000 um2, 13% of the cell
# area), 2,846 in the output queue's 64 gated trees. Trunk buffers are
# buf_8 and leaf buffers, with at most 8 sinks, buf_4.
export CTS_TREE_BUFFER := sg13g2_buf_8
export CTS_LEAF_BUFFER := sg13g2_buf_4
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUFFER_DISTANCE := 100
export HOLD_MARGIN := 0.08
export SRAM_CLOCK_BUFFER := sg13g2_buf_8
export CTS_GATE_TOLERANCE := 0.1

# ROUTING
# Global routing must end without overflow, or the stage fails. With the
# smaller clock tree and the queue's padding, the third pass routed
# globally without overflow at adjustments of 0.5, 0.4 and 0.1 on Metal2,
# Metal3 and above (and at 0.65, 0.5 and 0.15), which leave the detailed
# router more room than the second pass's 0.35, 0.25 and 0.05. Antenna
# diodes go in at global route, so that their nets have guides and the
# detailed route starts with them.
# Timing repair at global route stays off (it did not finish on the first
# pass); timing waits for the ECO on the routed database.
export ANTENNA_CELL := sg13g2_antennanp
export GRT_ADJUST_METAL2 := 0.5
export GRT_ADJUST_METAL3 := 0.4
export GRT_ADJUST_UPPER := 0.1
export GRT_ALLOW_CONGESTION := 0
export GRT_ITERATIONS := 15
export GRT_REPAIR := 0
export GRT_ANTENNA_REPAIR := 1
export GRT_REPAIR_TNS := 0
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Detailed routing runs on 12 threads (the second pass's run on 8 and on 14
# threads gave the same counts). The router stops once no violation is
# left; iteration 40 is the bound. The second pass stopped after iteration
# 5 with 2,027 violations, and the third pass had 6,334 after iteration 2.
export ROUTE_THREADS := 12
export DRT_END_ITERATION := 40
export DRT_ANTENNA_ROUNDS := 1

# ECO
# Three rounds on the routed database, each in a session with one corner
# loaded: electrical limits and setup at the slow corner; then the clock
# balance, electrical limits and setup again at the slow corner; then hold
# at the fast corner. With both corners in one session the second pass's
# hold repair read the slow latency of cfg_clk at the fast corner (-1.366 ns
# at u_regfile.step_reg, which neither corner alone shows).
export ECO_SETUP_MARGIN := 0.15
export ECO_HOLD_MARGIN := 0.03
# Hold at fast mended at slow (eco.tcl): the fast slack aimed at, the
# SDC's hold uncertainty, and the slack under which a hold view lists an
# endpoint.
export ECO_HOLD_FAST_TARGET := 0.04
export ECO_HOLD_UNCERTAINTY := 0.05
export HOLD_VIEW_SLACK := 0.05
export ECO_MAX_BUFFER_PERCENT := 5
export ECO_DRT_END_ITERATION := 40
export ECO_ROUTE := 1
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
export ECO_DRIVE_BUFFER := sg13g2_buf_4
# Input ports that get a delay cell in the hold round (eco.tcl, step
# ports), and the setup slack below which a port keeps none.
export ECO_DELAY_PORTS := axi_* rst_n
export ECO_DELAY_CELL := sg13g2_dlygate4sd3_1
export ECO_DELAY_SETUP_FLOOR := 1.5
# Clock balance: every register within ECO_SKEW_TARGET of the latest
# arrival at slow, under the plan's limit of 0.6 ns. One sg13g2_buf_4 in
# series ahead of a trunk buffer of run full-3e's tree added 0.134 ns at
# slow.
export CLOCK_PORT := clk
export ECO_SKEW_TARGET := 0.45
export ECO_SKEW_GUARD := 0.03
export ECO_SKEW_STEP := 0.13
export ECO_SKEW_NET_SPAN := 150
export ECO_SKEW_BUFFER := sg13g2_buf_4
export ECO_SKEW_PASSES := 2

# FINAL VIEWS
# The final views come from the ECO's last round, the hold round.
export FINAL_SOURCE := 5_5_eco_hold.odb
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
ORFS_UTIL := $(FLOW_HOME)/util
export GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL := $(addprefix $(ROOT)/,$(RTL))
HEADERS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['inc']))")
HEADERS := $(foreach folder,$(HEADERS),$(wildcard $(ROOT)/$(folder)/*.svh $(ROOT)/$(folder)/*.vh))
COMMON := $(FLOW)/load.tcl $(SDC_FUNC)
BACK := $(COMMON) $(FLOW)/back.tcl $(FLOW)/padding.tcl

.PHONY: synth floorplan rules pdn scan place_global place cts route_global route eco_setup eco_clock eco eco_close final gds clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
rules: $(BUILD)/2_1_rules.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/3_1_scan.odb
place_global: $(BUILD)/3_2_place_global.odb
place: $(BUILD)/3_3_place_detail.odb $(REPORTS)/place.png
cts: $(BUILD)/4_cts.odb
route_global: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_5_eco_hold.odb
eco_setup: $(BUILD)/5_3_eco_setup.odb
eco_close: $(BUILD)/5_6_eco_close.odb
eco_clock: $(BUILD)/5_4_eco_clock.odb
final: $(BUILD)/6_final.odb $(REPORTS)/final.png
gds: $(BUILD)/6_final.gds

# Each stage logs to logs/STAGE.log and adds its run time to logs/times.txt.
define run
	@mkdir -p $(REPORTS) $(LOGS)
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(LOGS)/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
endef

$(BUILD)/1_synth.v: $(RTL) $(HEADERS) $(DESIGN_JSON) $(FLOW)/synth.tcl
	$(call run,$(YOSYS) -c $(FLOW)/synth.tcl,1_synth)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(COMMON)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/floorplan.tcl,2_floorplan)

$(BUILD)/2_1_rules.odb: $(BUILD)/2_floorplan.odb $(FLOW)/rules.tcl $(FLOW)/padding.tcl $(COMMON)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/rules.tcl,2_1_rules)

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_rules.odb $(FLOW)/pdn.tcl $(COMMON)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/pdn.tcl,2_2_pdn)

$(BUILD)/3_1_scan.odb: $(BUILD)/2_2_pdn.odb $(FLOW)/scan.tcl $(COMMON)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/scan.tcl,3_1_scan)

$(BUILD)/3_2_place_global.odb: $(BUILD)/3_1_scan.odb $(FLOW)/place_global.tcl $(FLOW)/padding.tcl $(COMMON)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/place_global.tcl,3_2_place_global)

$(BUILD)/3_3_place_detail.odb: $(BUILD)/3_2_place_global.odb $(FLOW)/place_detail.tcl $(FLOW)/padding.tcl $(COMMON)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/place_detail.tcl,3_3_place_detail)

$(REPORTS)/place.png: $(BUILD)/3_3_place_detail.odb $(FLOW)/picture.py
	$(call run,$(PYTHON) $(FLOW)/picture.py $(BUILD)/3_3_place_detail.def $@,picture)

$(BUILD)/4_1_tree.odb: $(BUILD)/3_3_place_detail.odb $(FLOW)/cts.tcl $(BACK)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/cts.tcl,4_1_tree)

$(BUILD)/4_2_setup.odb: $(BUILD)/4_1_tree.odb $(FLOW)/cts_repair.tcl $(BACK)
	$(call run,REPAIR_STEP=setup REPAIR_SOURCE=4_1_tree.odb REPAIR_TARGET=4_2_setup.odb \
		$(OPENROAD) -no_init -exit $(FLOW)/cts_repair.tcl,4_2_setup)

$(BUILD)/4_3_hold.odb: $(BUILD)/4_2_setup.odb $(FLOW)/cts_repair.tcl $(BACK)
	$(call run,REPAIR_STEP=hold REPAIR_SOURCE=4_2_setup.odb REPAIR_TARGET=4_3_hold.odb \
		$(OPENROAD) -no_init -exit $(FLOW)/cts_repair.tcl,4_3_hold)

$(BUILD)/4_cts.odb: $(BUILD)/4_3_hold.odb $(FLOW)/cts_repair.tcl $(BACK)
	$(call run,REPAIR_STEP=final REPAIR_SOURCE=4_3_hold.odb REPAIR_TARGET=4_cts.odb \
		$(OPENROAD) -no_init -exit $(FLOW)/cts_repair.tcl,4_4_final)

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(FLOW)/route_global.tcl $(BACK)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/route_global.tcl,5_1_grt)

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(FLOW)/route_detail.tcl $(BACK)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/route_detail.tcl,5_2_route)

$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.odb $(FLOW)/extract.tcl $(BACK)
	$(call run,EXTRACT_SOURCE=5_2_route.odb EXTRACT_SPEF=5_2_route.spef \
		$(OPENROAD) -no_init -exit $(FLOW)/extract.tcl,5_2_extract)

# Each ECO round reads the database's wires extracted at its corner's
# capacitance scale (1.12 at slow, 0.88 at fast), as sign-off takes them:
# $(call extract,stage,scale,log) writes the target's SPEF from the stage's
# database.
extract = $(call run,EXTRACT_SOURCE=$(1).odb EXTRACT_SPEF=$(notdir $@) EXTRACT_CAP_SCALE=$(2) \
	$(OPENROAD) -no_init -exit $(FLOW)/extract.tcl,$(3))

$(BUILD)/5_2_route_slow.spef: $(BUILD)/5_2_route.odb $(FLOW)/extract.tcl $(BACK)
	$(call extract,5_2_route,1.12,5_2_extract_slow)

$(BUILD)/5_3_eco_setup.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_slow.spef $(FLOW)/eco.tcl $(BACK)
	$(call run,ECO_STEP=setup ECO_CORNERS=slow ECO_CAP_SCALE=1.12 ECO_ANTENNA_ROUNDS=1 ECO_SOURCE=5_2_route.odb \
		ECO_SOURCE_SPEF=5_2_route_slow.spef ECO_TARGET=5_3_eco_setup.odb \
		$(OPENROAD) -no_init -exit $(FLOW)/eco.tcl,5_3_eco_setup)

$(BUILD)/5_3_eco_setup_slow.spef: $(BUILD)/5_3_eco_setup.odb $(FLOW)/extract.tcl $(BACK)
	$(call extract,5_3_eco_setup,1.12,5_3_extract_slow)

$(BUILD)/5_4_eco_clock.odb: $(BUILD)/5_3_eco_setup.odb $(BUILD)/5_3_eco_setup_slow.spef $(FLOW)/eco.tcl $(FLOW)/balance.tcl $(BACK)
	$(call run,ECO_STEP="clock setup" ECO_CORNERS=slow ECO_CAP_SCALE=1.12 ECO_ANTENNA_ROUNDS=1 ECO_SOURCE=5_3_eco_setup.odb \
		ECO_SOURCE_SPEF=5_3_eco_setup_slow.spef ECO_TARGET=5_4_eco_clock.odb \
		$(OPENROAD) -no_init -exit $(FLOW)/eco.tcl,5_4_eco_clock)

$(BUILD)/5_4_eco_clock_slow.spef: $(BUILD)/5_4_eco_clock.odb $(FLOW)/extract.tcl $(BACK)
	$(call extract,5_4_eco_clock,1.12,5_4_extract_slow)

$(BUILD)/5_4_eco_clock_fast.spef: $(BUILD)/5_4_eco_clock.odb $(FLOW)/extract.tcl $(BACK)
	$(call extract,5_4_eco_clock,0.88,5_4_extract_fast)

# Hold views at fast, one per mode, for the hold round and the closing
# round (hold_view.tcl).
hold_view = $(call run,HOLD_VIEW_SOURCE=$(1).odb HOLD_VIEW_SPEF=$(1)_fast.spef HOLD_VIEW_MODE=$(2) \
	HOLD_VIEW_TSV=$(notdir $@) $(OPENROAD) -no_init -exit $(FLOW)/hold_view.tcl,$(basename $(notdir $@)))

$(BUILD)/5_4_hold_fast_%.tsv: $(BUILD)/5_4_eco_clock.odb $(BUILD)/5_4_eco_clock_fast.spef $(FLOW)/hold_view.tcl $(BACK) $(SDC_SHIFT)
	$(call hold_view,5_4_eco_clock,$*)

$(BUILD)/5_5_hold_fast_%.tsv: $(BUILD)/5_5_eco_hold.odb $(BUILD)/5_5_eco_hold_fast.spef $(FLOW)/hold_view.tcl $(BACK) $(SDC_SHIFT)
	$(call hold_view,5_5_eco_hold,$*)

# The hold round: electrical limits, setup and hold at slow, hold at fast
# through the hold views, and delay cells at the input ports, with one
# detailed route. Run full-4 missed hold after the clock round by up to
# 0.134 ns at slow and 0.127 ns at fast (110 endpoints at fast, at bank 2's
# A_DIN and at scan inputs). A round at fast of its own needs a second
# detailed route of about an hour; with both corners in one session
# cfg_clk takes the slow latency at fast (742 endpoints under 0.03 ns at
# fast against 246 with fast alone, on full-4's layout); and a plain hold
# margin of 0.35 ns at slow, enough for fast, put 1,773 hold buffers on
# 2,327 endpoints. The setup margin is 0.2 ns: the clock round's repair
# ended at +0.140 ns on its estimate and read -0.291 ns once routed, on new
# nets of the output queue's read multiplexer; a slow round at 0.4 ns
# (3,101 nets to route again) had not converged after 13 iterations of its
# detailed route.
$(BUILD)/5_5_eco_hold.odb: $(BUILD)/5_4_eco_clock.odb $(BUILD)/5_4_eco_clock_slow.spef \
		$(BUILD)/5_4_hold_fast_func.tsv $(BUILD)/5_4_hold_fast_shift.tsv $(FLOW)/eco.tcl $(BACK)
	$(call run,ECO_STEP="setup hold ports" ECO_SETUP_MARGIN=0.2 ECO_CORNERS=slow \
		ECO_HOLD_VIEWS="5_4_hold_fast_func.tsv 5_4_hold_fast_shift.tsv" \
		ECO_CAP_SCALE=1.12 ECO_ANTENNA_ROUNDS=1 ECO_SOURCE=5_4_eco_clock.odb \
		ECO_SOURCE_SPEF=5_4_eco_clock_slow.spef ECO_TARGET=5_5_eco_hold.odb \
		$(OPENROAD) -no_init -exit $(FLOW)/eco.tcl,5_5_eco_hold)

$(BUILD)/5_5_eco_hold_slow.spef: $(BUILD)/5_5_eco_hold.odb $(FLOW)/extract.tcl $(BACK)
	$(call extract,5_5_eco_hold,1.12,5_5_extract_slow)

$(BUILD)/5_5_eco_hold_fast.spef: $(BUILD)/5_5_eco_hold.odb $(FLOW)/extract.tcl $(BACK)
	$(call extract,5_5_eco_hold,0.88,5_5_extract_fast)

# The closing round, after the hold round's route (run full-5: setup
# -0.116 ns at slow on new nets of the queue's read multiplexer and the
# rotator, which the legaliser had moved up to 124 um from where the repair
# put them; 2 nets over the antenna ratio, one of them at bank 2's
# A_DIN[48], which the diodes of three rounds have not mended): buffers at
# macro inputs over the antenna ratio, then setup and hold twice, the
# second pass on the first's legal places, and two antenna rounds.
$(BUILD)/5_6_eco_close.odb: $(BUILD)/5_5_eco_hold.odb $(BUILD)/5_5_eco_hold_slow.spef \
		$(BUILD)/5_5_hold_fast_func.tsv $(BUILD)/5_5_hold_fast_shift.tsv $(FLOW)/eco.tcl $(BACK)
	$(call run,ECO_STEP="antenna setup hold" ECO_PASSES=2 ECO_SETUP_MARGIN=0.2 ECO_CORNERS=slow \
		ECO_HOLD_VIEWS="5_5_hold_fast_func.tsv 5_5_hold_fast_shift.tsv" \
		ECO_CAP_SCALE=1.12 ECO_ANTENNA_ROUNDS=2 ECO_SOURCE=5_5_eco_hold.odb \
		ECO_SOURCE_SPEF=5_5_eco_hold_slow.spef ECO_TARGET=5_6_eco_close.odb \
		$(OPENROAD) -no_init -exit $(FLOW)/eco.tcl,5_6_eco_close)

$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_SOURCE) $(FLOW)/final.tcl $(FLOW)/final_fast.tcl $(BACK)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/final.tcl,6_final)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/final_fast.tcl,6_final_fast)

$(REPORTS)/final.png: $(BUILD)/6_final.odb $(FLOW)/picture.py
	$(call run,$(PYTHON) $(FLOW)/picture.py $(BUILD)/6_final.def $@,final_picture)

# The klayout technology finds the LEFs from the DEF's folder, so the DEF is
# streamed where it was written.
$(BUILD)/klayout.lyt: $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
	$(PYTHON_EXE) $(ORFS_UTIL)/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
		--reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	$(call run,klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(SC_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(ORFS_UTIL)/def2stream.py,6_gds)

clean:
	rm -rf $(BUILD)
