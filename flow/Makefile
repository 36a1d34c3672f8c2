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
export TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_TYP_LIB := $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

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
# A clock cell whose trunk pin lies within this many um of a reserved
# track's centre moves clear of it after each legalisation (trunk.tcl).
# Run full-8's trunk-first route left every trunk pin reaching 0.3 um or
# less from a centre in a violation, and none reaching 0.5 um or more.
export TRUNK_PIN_KEEPOUT := 0.45

# PLACEMENT
export SCAN_CHAINS := 8
# SRAM output capture flops, at their pins, in this many rows
export PORT_REGISTER_ROWS := 2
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
# Setup after the tree is repaired with a margin for what the routed wires
# take: run full-3's tree ended at +0.051 ns on placement wires and read
# -0.632 ns once extracted at 1.12 times the kit's capacitance, of which
# about 0.3 ns came from the clock balance that the ECO mends.
export CTS_SETUP_MARGIN := 0.35
# Repair from the tree on holds data nets to this transition at slow, in
# place of the kit's 2.5 ns: in run full-5 an sg13g2_o21ai_1 of the rotator
# drove 68 fF at 1.04 ns on a missed path.
export REPAIR_MAX_TRANSITION := 0.75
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
# The clock trunk is routed first and alone on CLOCK_TRUNK_LAYERS
# (trunk.tcl), for this many iterations: with set_routing_layers -clock the
# global router kept the trunk on them, but the detailed router, which
# has one layer range for every net, left 5,831 trunk shapes on Metal2 and
# Metal3 in run full-3's route. Alone, the trunk routed with none in four
# iterations; 260 violations were left, on nets whose pin lies under a
# reserved Metal4 track, and those go to the full route.
export DRT_TRUNK_END_ITERATION := 4
export DRT_ANTENNA_ROUNDS := 1

# ECO
# One round on the routed database, in a session with the slow corner
# alone. With both corners in one session the second pass's hold repair
# read the slow latency of cfg_clk at the fast corner (-1.366 ns at
# u_regfile.step_reg, which neither corner alone shows). Run full-5's hold
# round repaired setup to +0.188 ns at a margin of 0.2 ns on its estimate
# and read -0.116 ns once routed.
export ECO_SETUP_MARGIN := 0.2
export ECO_HOLD_MARGIN := 0.03
# Hold at fast mended at slow (eco.tcl): the fast slack aimed at, the
# SDC's hold uncertainty, and the slack under which a hold view lists an
# endpoint. The views are taken before the clock balance, which delays
# early branches by up to two buffers (0.26 ns at slow), so they reach
# that far.
export ECO_HOLD_FAST_TARGET := 0.04
export ECO_HOLD_UNCERTAINTY := 0.05
export HOLD_VIEW_SLACK := 0.3
export ECO_MAX_BUFFER_PERCENT := 5
export ECO_DRT_END_ITERATION := 40
export ECO_ROUTE := 1
export ECO_ANTENNA_ROUNDS := 2
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
export ECO_DRIVE_BUFFER := sg13g2_buf_4
export ECO_DONT_USE := sg13g2_buf_1
# Input ports that get a delay cell in the hold round (eco.tcl, step
# ports), and the setup slack below which a port keeps none.
export ECO_DELAY_PORTS := axi_* rst_n
export ECO_DELAY_CELL := sg13g2_dlygate4sd3_1
export ECO_DELAY_SETUP_FLOOR := 1.5
# Clock balance: every register within ECO_SKEW_TARGET of the latest
# arrival at slow, under the plan's limit of 0.6 ns. One sg13g2_buf_4 in
# series ahead of a trunk buffer of run full-3e's tree added 0.134 ns at
# slow. At a target of 0.45 ns run full-5 missed setup in the rotator with
# the capture clock 0.33 ns ahead of the launch clock.
export CLOCK_PORT := clk
export ECO_SKEW_TARGET := 0.35
export ECO_SKEW_GUARD := 0.03
export ECO_SKEW_STEP := 0.13
export ECO_SKEW_NET_SPAN := 150
export ECO_SKEW_BUFFER := sg13g2_buf_4
export ECO_SKEW_PASSES := 2
# A branch takes a delay only while the paths that its registers launch keep
# ECO_SKEW_SETUP_FLOOR ns of setup slack, the setup repair's own margin, and
# a register more than ECO_SKEW_LIMIT before the latest arrival is delayed
# anyway. The limit leaves 0.1 ns of the plan's 0.6 ns for the route.
export ECO_SKEW_SETUP_FLOOR := 0.2
export ECO_SKEW_LIMIT := 0.5

# Useful skew on the chain stage's routed database (eco_skew.tcl): the
# capture clock of a register with an endpoint under ECO_USEFUL_TARGET ns
# at slow gets one ECO_USEFUL_BUFFER (taken as ECO_USEFUL_DELAY ns) when
# the paths that it launches keep ECO_USEFUL_SETUP_FLOOR ns after the
# delay, and its hold slack keeps a margin over the delay at each corner:
# ECO_USEFUL_HOLD_FLOOR at slow, and ECO_USEFUL_FAST_HOLD_FLOOR at fast in
# the chain stage's hold views, where a buffer takes about half its slow
# delay. The target covers the new nets' route.
export ECO_USEFUL_TARGET := 0.03
export ECO_USEFUL_DELAY := 0.15
export ECO_USEFUL_SETUP_FLOOR := 0.2
export ECO_USEFUL_HOLD_FLOOR := 0.25
export ECO_USEFUL_FAST_HOLD_FLOOR := 0.15
export ECO_USEFUL_BUFFER := sg13g2_buf_4

# FINAL VIEWS
export FINAL_SOURCE := 5_5_skew.odb
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
ORFS_UTIL := $(FLOW_HOME)/util
export GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL := $(addprefix $(ROOT)/,$(RTL))
HEADERS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['inc']))")
HEADERS := $(foreach folder,$(HEADERS),$(wildcard $(ROOT)/$(folder)/*.svh $(ROOT)/$(folder)/*.vh))
KIT := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(SLOW_LIB) $(SRAM_SLOW_LIB)
COMMON := $(FLOW)/load.tcl $(SDC_FUNC) $(KIT)
TRUNK_INPUTS := $(FLOW)/trunk.tcl $(REPORTS)/reserved_tracks.txt
BACK := $(COMMON) $(FLOW)/back.tcl $(FLOW)/padding.tcl $(FAST_LIB) $(SRAM_FAST_LIB) $(PLATFORM_DIR)/setRC.tcl

.PHONY: synth floorplan rules pdn scan place_global place cts route_global route eco chains skew final gds clean FORCE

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
eco: $(BUILD)/5_3_eco.odb
chains: $(BUILD)/5_4_chains.odb
skew: $(BUILD)/5_5_skew.odb
final: $(BUILD)/6_final.odb $(REPORTS)/final.png
gds: $(BUILD)/6_final.gds

# Each stage logs to logs/STAGE.log and adds its run time to logs/times.txt.
# Its stamp is kept as the one it was built from, dated as its output.
define run
	@mkdir -p $(REPORTS) $(LOGS)
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(LOGS)/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	@$(call built)
endef
built = cp $< $<.built && { test ! -e $@ || touch -r $@ $<.built; }

# STAGE STAMPS
# A stage depends on the stamp of its inputs: the content of its upstream
# files and scripts, the settings that its scripts read and its command.
# The stamp is written anew only when that changed, so a checkout laid
# anew over a kept build/ redoes nothing. The '+' runs it under make -n too.
STAMPS := $(BUILD)/stamps
stamp = +@$(PYTHON) $(FLOW)/stamp.py $@ --files $(1) --text '$(2)'

FORCE:

# Pattern stamps are kept like the others.
.SECONDARY:

# SYNTHESIS TO PLACEMENT
$(STAMPS)/1_synth: FORCE
	$(call stamp,$(RTL) $(HEADERS) $(DESIGN_JSON) $(FLOW)/synth.tcl $(SLOW_LIB) $(SRAM_SLOW_LIB))
$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(call run,$(YOSYS) -c $(FLOW)/synth.tcl,1_synth)

$(STAMPS)/2_floorplan: FORCE | $(BUILD)/1_synth.v
	$(call stamp,$(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(COMMON))
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/floorplan.tcl,2_floorplan)

$(STAMPS)/2_1_rules: FORCE | $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb $(FLOW)/rules.tcl $(FLOW)/padding.tcl $(COMMON))
$(BUILD)/2_1_rules.odb: $(STAMPS)/2_1_rules
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/rules.tcl,2_1_rules)

$(STAMPS)/2_2_pdn: FORCE | $(BUILD)/2_1_rules.odb
	$(call stamp,$(BUILD)/2_1_rules.odb $(FLOW)/pdn.tcl $(COMMON))
$(BUILD)/2_2_pdn.odb: $(STAMPS)/2_2_pdn
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/pdn.tcl,2_2_pdn)

$(STAMPS)/3_1_scan: FORCE | $(BUILD)/2_2_pdn.odb
	$(call stamp,$(BUILD)/2_2_pdn.odb $(FLOW)/scan.tcl $(COMMON))
$(BUILD)/3_1_scan.odb: $(STAMPS)/3_1_scan
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/scan.tcl,3_1_scan)

$(STAMPS)/3_2_place_global: FORCE | $(BUILD)/3_1_scan.odb
	$(call stamp,$(BUILD)/3_1_scan.odb $(FLOW)/place_global.tcl $(FLOW)/padding.tcl $(PLATFORM_DIR)/setRC.tcl $(COMMON))
$(BUILD)/3_2_place_global.odb: $(STAMPS)/3_2_place_global
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/place_global.tcl,3_2_place_global)

$(STAMPS)/3_3_place_detail: FORCE | $(BUILD)/3_2_place_global.odb
	$(call stamp,$(BUILD)/3_2_place_global.odb $(FLOW)/place_detail.tcl $(FLOW)/padding.tcl $(PLATFORM_DIR)/setRC.tcl $(COMMON))
$(BUILD)/3_3_place_detail.odb: $(STAMPS)/3_3_place_detail
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/place_detail.tcl,3_3_place_detail)

$(STAMPS)/place_picture: FORCE | $(BUILD)/3_3_place_detail.odb
	$(call stamp,$(BUILD)/3_3_place_detail.odb $(FLOW)/picture.py)
$(REPORTS)/place.png: $(STAMPS)/place_picture
	$(call run,$(PYTHON) $(FLOW)/picture.py $(BUILD)/3_3_place_detail.def $@,picture)

# CLOCK TREE
$(STAMPS)/4_1_tree: FORCE | $(BUILD)/3_3_place_detail.odb
	$(call stamp,$(BUILD)/3_3_place_detail.odb $(FLOW)/cts.tcl $(BACK) $(TRUNK_INPUTS))
$(BUILD)/4_1_tree.odb: $(STAMPS)/4_1_tree
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/cts.tcl,4_1_tree)

repair = REPAIR_STEP=$(1) REPAIR_SOURCE=$(2).odb REPAIR_TARGET=$(3).odb $(OPENROAD) -no_init -exit $(FLOW)/cts_repair.tcl

$(STAMPS)/4_2_setup: FORCE | $(BUILD)/4_1_tree.odb
	$(call stamp,$(BUILD)/4_1_tree.odb $(FLOW)/cts_repair.tcl $(BACK) $(TRUNK_INPUTS),$(call repair,setup,4_1_tree,4_2_setup))
$(BUILD)/4_2_setup.odb: $(STAMPS)/4_2_setup
	$(call run,$(call repair,setup,4_1_tree,4_2_setup),4_2_setup)

$(STAMPS)/4_3_hold: FORCE | $(BUILD)/4_2_setup.odb
	$(call stamp,$(BUILD)/4_2_setup.odb $(FLOW)/cts_repair.tcl $(BACK) $(TRUNK_INPUTS),$(call repair,hold,4_2_setup,4_3_hold))
$(BUILD)/4_3_hold.odb: $(STAMPS)/4_3_hold
	$(call run,$(call repair,hold,4_2_setup,4_3_hold),4_3_hold)

$(STAMPS)/4_cts: FORCE | $(BUILD)/4_3_hold.odb
	$(call stamp,$(BUILD)/4_3_hold.odb $(FLOW)/cts_repair.tcl $(BACK) $(TRUNK_INPUTS),$(call repair,final,4_3_hold,4_cts))
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts
	$(call run,$(call repair,final,4_3_hold,4_cts),4_4_final)

# ROUTING
$(STAMPS)/5_1_grt: FORCE | $(BUILD)/4_cts.odb
	$(call stamp,$(BUILD)/4_cts.odb $(FLOW)/route_global.tcl $(BACK) $(TRUNK_INPUTS))
$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/route_global.tcl,5_1_grt)

$(STAMPS)/5_2_trunk: FORCE | $(BUILD)/5_1_grt.odb
	$(call stamp,$(BUILD)/5_1_grt.odb $(FLOW)/route_trunk.tcl $(FLOW)/trunk.tcl $(BACK))
$(BUILD)/5_2_trunk.odb: $(STAMPS)/5_2_trunk
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/route_trunk.tcl,5_2_trunk)

$(STAMPS)/5_2_route: FORCE | $(BUILD)/5_2_trunk.odb
	$(call stamp,$(BUILD)/5_2_trunk.odb $(FLOW)/route_detail.tcl $(BACK))
$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/route_detail.tcl,5_2_route)

# EXTRACTION AND HOLD VIEWS
# The ECO reads the routed wires extracted at each corner's capacitance
# scale (1.12 at slow, 0.88 at fast), as sign-off takes them. A hold view
# lists the endpoints near a hold miss at fast, one mode a session
# (hold_view.tcl).
extract = EXTRACT_SOURCE=$(1).odb EXTRACT_SPEF=$(1)_$(2).spef EXTRACT_CAP_SCALE=$(3) \
	$(OPENROAD) -no_init -exit $(FLOW)/extract.tcl
hold_view = HOLD_VIEW_SOURCE=$(1).odb HOLD_VIEW_SPEF=$(1)_fast.spef HOLD_VIEW_MODE=$(2) \
	HOLD_VIEW_TSV=$(1)_hold_fast_$(2).tsv $(OPENROAD) -no_init -exit $(FLOW)/hold_view.tcl

$(STAMPS)/5_2_route_slow: FORCE | $(BUILD)/5_2_route.odb
	$(call stamp,$(BUILD)/5_2_route.odb $(FLOW)/extract.tcl $(BACK),$(call extract,5_2_route,slow,1.12))
$(BUILD)/5_2_route_slow.spef: $(STAMPS)/5_2_route_slow
	$(call run,$(call extract,5_2_route,slow,1.12),5_2_extract_slow)

$(STAMPS)/5_2_route_fast: FORCE | $(BUILD)/5_2_route.odb
	$(call stamp,$(BUILD)/5_2_route.odb $(FLOW)/extract.tcl $(BACK),$(call extract,5_2_route,fast,0.88))
$(BUILD)/5_2_route_fast.spef: $(STAMPS)/5_2_route_fast
	$(call run,$(call extract,5_2_route,fast,0.88),5_2_extract_fast)

$(STAMPS)/5_2_hold_%: FORCE | $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_fast.spef
	$(call stamp,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route_fast.spef $(FLOW)/hold_view.tcl $(BACK) $(SDC_SHIFT),$(call hold_view,5_2_route,$*))
$(BUILD)/5_2_route_hold_fast_%.tsv: $(STAMPS)/5_2_hold_%
	$(call run,$(call hold_view,5_2_route,$*),5_2_hold_fast_$*)

# ELECTRICAL CLOSURE
# Each stage that routes after a repair (the ECO round, the chain stage and
# the useful-skew stage) ends with electrical.sh on its routed database:
# every pin is checked on the extracted wires at slow, typical and fast in
# both modes against the Liberty's and the SDC's slew, capacitance and
# fanout limits; what is over is repaired and routed again, and checked
# again, for up to ELECTRICAL_ROUNDS rounds, after which the stage fails if
# a pin is still over. Each check runs on ELECTRICAL_THREADS threads, the
# six side by side.
export ELECTRICAL_ROUNDS := 3
export ELECTRICAL_THREADS := 2
ELECTRICAL_INPUTS := $(FLOW)/electrical.sh $(FLOW)/electrical_check.tcl $(FLOW)/extract.tcl \
	$(FLOW)/eco.tcl $(FLOW)/eco_route.tcl $(SDC_SHIFT) $(TYP_LIB) $(SRAM_TYP_LIB)
close_electrical = ELECTRICAL_ROUNDS=$(ELECTRICAL_ROUNDS) ELECTRICAL_THREADS=$(ELECTRICAL_THREADS) \
	bash $(FLOW)/electrical.sh $(1) $(2)

# ECO
# One round on the routed database, at slow with the routed wires
# extracted, and hold at fast through the hold views: the clock balance,
# buffers at macro inputs over the antenna ratio, electrical limits, setup
# and hold, and delay cells at the AXI inputs and rst_n, in two passes,
# the second on the first's legal places; then one incremental route and
# its antenna rounds. Run full-5 took four rounds of this (route, setup,
# clock, hold) over 3.5 hours; the closing round that joined them ended
# at -0.095 ns on its own extraction with no antenna net left.
ECO_SETTINGS := ECO_STEP="clock antenna setup hold ports" ECO_PASSES=2 ECO_CORNERS=slow ECO_CAP_SCALE=1.12 \
	ECO_HOLD_VIEWS="5_2_route_hold_fast_func.tsv 5_2_route_hold_fast_shift.tsv" \
	ECO_SOURCE=5_2_route.odb ECO_SOURCE_SPEF=5_2_route_slow.spef ECO_TARGET=5_3_eco.odb
ECO_COMMAND := ($(ECO_SETTINGS) $(OPENROAD) -no_init -exit $(FLOW)/eco.tcl && \
	$(ECO_SETTINGS) $(OPENROAD) -no_init -exit $(FLOW)/eco_route.tcl && \
	$(call close_electrical,5_3_eco,eco_clock_antenna_setup_hold_ports_slow.spef))
ECO_INPUTS := $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_slow.spef \
	$(BUILD)/5_2_route_hold_fast_func.tsv $(BUILD)/5_2_route_hold_fast_shift.tsv

$(STAMPS)/5_3_eco: FORCE | $(ECO_INPUTS)
	$(call stamp,$(ECO_INPUTS) $(FLOW)/eco.tcl $(FLOW)/eco_route.tcl $(FLOW)/balance.tcl $(FLOW)/trunk.tcl $(BACK) $(ELECTRICAL_INPUTS),$(ECO_COMMAND))
$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco
	$(call run,$(ECO_COMMAND),5_3_eco)

# BUFFER CHAINS
# The rebuffers that the ECO's setup repair left in series on paths that
# miss setup come off on the routed database, what is left goes to sizing
# and to weak drivers, the drivers of slow register clock pins are made
# stronger, and the changed nets are routed again (eco_chains.tcl, then
# eco_route.tcl). Run full-8's worst path carried three of them, 0.33 ns.
export ECO_CHAIN_PATHS := 200
export ECO_CHAIN_LENGTH := 30
export ECO_CHAIN_SETUP_MARGIN := 0.05
# A logic cell on those paths whose output slew is over this is made
# stronger, or buffered where the kit has no stronger one. The margin
# covers the difference between the stage's estimate and its route
# (eco_chains.tcl).
export ECO_WEAK_SLEW := 0.5
export ECO_WEAK_MARGIN := 0.15
# Register clock pins over this slew at slow (about 143 ps at typical,
# against sign-off's 150) get a stronger driver in the same stage.
export ECO_CLOCK_SLEW := 0.19
export ECO_CLOCK_SLEW_BUFFER := sg13g2_buf_16
# Nets whose wires sign-off's DRC faulted (eco_chains.tcl), routed again.
export ECO_REROUTE_NETS := _054089_
CHAIN_SETTINGS := ECO_STEP=chains ECO_CORNERS=slow ECO_CAP_SCALE=1.12 ECO_SOURCE=5_3_eco.odb \
	ECO_SOURCE_SPEF=eco_clock_antenna_setup_hold_ports_slow.spef ECO_TARGET=5_4_chains.odb
CHAIN_COMMAND := ($(CHAIN_SETTINGS) $(OPENROAD) -no_init -exit $(FLOW)/eco_chains.tcl && \
	$(CHAIN_SETTINGS) $(OPENROAD) -no_init -exit $(FLOW)/eco_route.tcl && \
	$(call close_electrical,5_4_chains,eco_chains_slow.spef))

$(STAMPS)/5_4_chains: FORCE | $(BUILD)/5_3_eco.odb
	$(call stamp,$(BUILD)/5_3_eco.odb $(BUILD)/eco_clock_antenna_setup_hold_ports_slow.spef \
		$(FLOW)/eco_chains.tcl $(FLOW)/eco_route.tcl $(FLOW)/trunk.tcl $(BACK) $(ELECTRICAL_INPUTS),$(CHAIN_COMMAND))
$(BUILD)/5_4_chains.odb: $(STAMPS)/5_4_chains
	$(call run,$(CHAIN_COMMAND),5_4_chains)
# The chain stage's route session writes its extraction beside its
# database; the useful-skew stage reads it. Without this rule make stops
# on a build/ that has not yet held it.
$(BUILD)/eco_chains_slow.spef: $(BUILD)/5_4_chains.odb
	@test -f $@ || { echo "$@ was not written by 5_4_chains"; exit 1; }

# USEFUL SKEW
$(STAMPS)/5_4_chains_fast: FORCE | $(BUILD)/5_4_chains.odb
	$(call stamp,$(BUILD)/5_4_chains.odb $(FLOW)/extract.tcl $(BACK),$(call extract,5_4_chains,fast,0.88))
$(BUILD)/5_4_chains_fast.spef: $(STAMPS)/5_4_chains_fast
	$(call run,$(call extract,5_4_chains,fast,0.88),5_4_extract_fast)

$(STAMPS)/5_4_hold_%: FORCE | $(BUILD)/5_4_chains.odb $(BUILD)/5_4_chains_fast.spef
	$(call stamp,$(BUILD)/5_4_chains.odb $(BUILD)/5_4_chains_fast.spef $(FLOW)/hold_view.tcl $(BACK) $(SDC_SHIFT),$(call hold_view,5_4_chains,$*))
$(BUILD)/5_4_chains_hold_fast_%.tsv: $(STAMPS)/5_4_hold_%
	$(call run,$(call hold_view,5_4_chains,$*),5_4_hold_fast_$*)

SKEW_SETTINGS := ECO_STEP=skew ECO_CORNERS=slow ECO_CAP_SCALE=1.12 ECO_SOURCE=5_4_chains.odb \
	ECO_SOURCE_SPEF=eco_chains_slow.spef ECO_TARGET=5_5_skew.odb \
	ECO_HOLD_VIEWS="5_4_chains_hold_fast_func.tsv 5_4_chains_hold_fast_shift.tsv"
SKEW_COMMAND := ($(SKEW_SETTINGS) $(OPENROAD) -no_init -exit $(FLOW)/eco_skew.tcl && \
	$(SKEW_SETTINGS) $(OPENROAD) -no_init -exit $(FLOW)/eco_route.tcl && \
	$(call close_electrical,5_5_skew,eco_skew_slow.spef))
SKEW_INPUTS := $(BUILD)/5_4_chains.odb $(BUILD)/eco_chains_slow.spef \
	$(BUILD)/5_4_chains_hold_fast_func.tsv $(BUILD)/5_4_chains_hold_fast_shift.tsv

$(STAMPS)/5_5_skew: FORCE | $(SKEW_INPUTS)
	$(call stamp,$(SKEW_INPUTS) $(FLOW)/eco_skew.tcl $(FLOW)/eco_route.tcl $(FLOW)/trunk.tcl $(BACK) $(ELECTRICAL_INPUTS),$(SKEW_COMMAND))
$(BUILD)/5_5_skew.odb: $(STAMPS)/5_5_skew
	$(call run,$(SKEW_COMMAND),5_5_skew)

# FINAL VIEWS
$(STAMPS)/6_final: FORCE | $(BUILD)/$(FINAL_SOURCE)
	$(call stamp,$(BUILD)/$(FINAL_SOURCE) $(FLOW)/final.tcl $(FLOW)/final_fast.tcl $(BACK))
$(BUILD)/6_final.odb: $(STAMPS)/6_final
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/final.tcl,6_final)
	$(call run,$(OPENROAD) -no_init -exit $(FLOW)/final_fast.tcl,6_final_fast)

$(STAMPS)/final_picture: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb $(FLOW)/picture.py)
$(REPORTS)/final.png: $(STAMPS)/final_picture
	$(call run,$(PYTHON) $(FLOW)/picture.py $(BUILD)/6_final.def $@,final_picture)

# The klayout technology finds the LEFs from the DEF's folder, so the DEF is
# streamed where it was written.
$(STAMPS)/klayout: FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map)
$(BUILD)/klayout.lyt: $(STAMPS)/klayout
	$(PYTHON_EXE) $(ORFS_UTIL)/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
		--reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	@$(call built)

$(STAMPS)/6_gds: FORCE | $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/klayout.lyt $(SC_GDS) $(SRAM_GDS))
$(BUILD)/6_final.gds: $(STAMPS)/6_gds
	$(call run,klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(SC_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(ORFS_UTIL)/def2stream.py,6_gds)

clean:
	rm -rf $(BUILD)

# HAND-OFF VIEWS
include $(FLOW)/views.mk
