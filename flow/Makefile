FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(FLOW)/..)

THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# PATHS
export ROOT THREADS
export BUILD := $(ROOT)/build/flow
export REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
export DESIGN_JSON := $(ROOT)/design.json
export SDC_FUNC := $(ROOT)/constraints/qru_func.sdc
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

# SYNTHESIS
# Scan flops come in with the flow, and the clock gates only from the RTL.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
export DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 10

# FLOORPLAN
export UTILISATION := 0.52
export GROWTH := 1.33
export ASPECT := 3.5
export HALO := 30
export CORRIDOR_MIN := 250

# RULES
export MIN_LAYER := Metal2
export MAX_LAYER := TopMetal1
export CLOCK_TRUNK_LAYERS := Metal4 Metal5

# PLACEMENT
export SCAN_CHAINS := 8
export PLACE_DENSITY := 0.6
export PLACE_TIMING_DRIVEN := 1
export PORT_BUFFER := sg13g2_buf_4
export SETUP_MARGIN := 0.05

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL := $(addprefix $(ROOT)/,$(RTL))
HEADERS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['inc']))")
HEADERS := $(foreach folder,$(HEADERS),$(wildcard $(ROOT)/$(folder)/*.svh $(ROOT)/$(folder)/*.vh))
COMMON := $(FLOW)/load.tcl $(SDC_FUNC)

.PHONY: synth floorplan rules pdn scan place_global place clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
rules: $(BUILD)/2_1_rules.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/3_1_scan.odb
place_global: $(BUILD)/3_2_place_global.odb
place: $(BUILD)/3_3_place_detail.odb $(REPORTS)/place.png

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

clean:
	rm -rf $(BUILD)
