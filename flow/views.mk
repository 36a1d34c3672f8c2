# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_CAP_SCALE_slow := 1.12
VIEW_CAP_SCALE_fast := 0.88
# Room left free of obstruction on each side of a reserved track's wire in
# the abstract. It is the kit's Metal4 spacing to a shape 0.39 um wide or
# more over a parallel run of 1 um, as each strip of obstruction between
# two tracks is.
export LEF_TRACK_CLEARANCE := 0.24
# Beside an obstruction whose run along the track is under
# LEF_TRACK_SHORT_RUN um, or that is LEF_TRACK_WIDE_WIDTH um wide or less,
# the kit's spacing is its minimum of 0.21 um; the abstract obstructs block
# shapes inside a strip so (view_lef.py).
LEF_TRACK_SHORT_CLEARANCE := 0.21
LEF_TRACK_SHORT_RUN := 1.0
LEF_TRACK_WIDE_WIDTH := 0.39
# Every setup, hold and clock-to-output figure of a Liberty view must be
# within this many ns of the block's own timing at its corner.
LIBERTY_TOLERANCE := 0.01
VIEW_TIMEOUT := 3600

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v _power.v _slow.spef _fast.spef \
	_func.sdc _shift.sdc _slow.lib _fast.lib) $(VIEWS)/rules.txt $(VIEWS)/reserved_tracks.txt
VIEW_CHECKS := $(addprefix $(VIEW_LOGS)/,check_lef.done check_liberty_slow.done check_liberty_fast.done)

.PHONY: views views_check

views: $(VIEW_FILES) views_check
views_check: $(VIEW_CHECKS)

# As run, with the log under $(VIEW_LOGS)
define view_run
	@mkdir -p $(VIEW_LOGS)
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(VIEW_LOGS)/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(VIEW_LOGS)/times.txt
	@$(call built)
endef

VIEW_STAMPS := $(VIEWS)/stamps

# GDS AND RESERVED TRACKS
$(VIEW_STAMPS)/gds: FORCE | $(BUILD)/6_final.gds
	$(call stamp,$(BUILD)/6_final.gds)
$(VIEWS)/$(TOP).gds: $(VIEW_STAMPS)/gds
	cp $(BUILD)/6_final.gds $@
	@$(call built)

$(VIEW_STAMPS)/reserved_tracks: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(REPORTS)/reserved_tracks.txt)
$(VIEWS)/reserved_tracks.txt: $(VIEW_STAMPS)/reserved_tracks
	cp $(REPORTS)/reserved_tracks.txt $@
	@$(call built)

# ABSTRACT
$(VIEW_STAMPS)/lef: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb $(REPORTS)/reserved_tracks.txt $(FLOW)/view_lef.py $(ROOT)/scripts/layout_shapes.py)
$(VIEWS)/$(TOP).lef: $(VIEW_STAMPS)/lef
	$(call view_run,$(OPENROAD) -no_splash -exit -python $(FLOW)/view_lef.py,view_lef)

# NETLISTS
$(VIEW_STAMPS)/netlist: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb $(FLOW)/view_netlist.tcl $(COMMON))
$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v &: $(VIEW_STAMPS)/netlist
	$(call view_run,$(OPENROAD) -no_init -exit $(FLOW)/view_netlist.tcl,view_netlist)

# PARASITICS
view_extract = EXTRACT_SOURCE=6_final.odb EXTRACT_SPEF=views/$(TOP)_$(1).spef EXTRACT_CAP_SCALE=$(VIEW_CAP_SCALE_$(1)) \
	$(OPENROAD) -no_init -exit $(FLOW)/extract.tcl

$(VIEW_STAMPS)/spef_%: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb $(FLOW)/extract.tcl $(BACK),$(call view_extract,$*))
$(VIEWS)/$(TOP)_%.spef: $(VIEW_STAMPS)/spef_%
	$(call view_run,$(call view_extract,$*),view_spef_$*)

# CONSTRAINTS
$(VIEW_STAMPS)/sdc_%: FORCE | $(VIEWS)/$(TOP)_slow.spef
	$(call stamp,$(BUILD)/6_final.odb $(VIEWS)/$(TOP)_slow.spef $(FLOW)/view_sdc.tcl $(BACK) $(SDC_SHIFT),VIEW_MODE=$*)
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_STAMPS)/sdc_%
	$(call view_run,VIEW_MODE=$* $(OPENROAD) -no_init -exit $(FLOW)/view_sdc.tcl,view_sdc_$*)

# TIMING MODELS
$(VIEW_STAMPS)/liberty_%: FORCE | $(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_func.sdc
	$(call stamp,$(BUILD)/6_final.odb $(VIEWS)/$(TOP)_$*.spef $(VIEWS)/$(TOP)_func.sdc $(FLOW)/view_liberty.tcl $(BACK),VIEW_CORNER=$*)
$(VIEWS)/$(TOP)_%.lib: $(VIEW_STAMPS)/liberty_%
	$(call view_run,VIEW_CORNER=$* $(OPENROAD) -no_init -exit $(FLOW)/view_liberty.tcl,view_liberty_$*)

# RULE REPORTS
# The report stands as a view whatever its verdict, since open items of the
# layout fail it. Only a report without its three sections stops the build.
$(VIEW_STAMPS)/rules: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb $(REPORTS)/reserved_tracks.txt $(REPORTS)/padded_masters.txt \
		$(ROOT)/scripts/check_rules.py $(ROOT)/scripts/odb_session.py $(FLOW)/padding.tcl)
$(VIEWS)/rules.txt: $(VIEW_STAMPS)/rules
	$(call view_run,($(PYTHON) $(ROOT)/scripts/check_rules.py --odb $(BUILD)/6_final.odb \
		--reserved $(REPORTS)/reserved_tracks.txt --padded $(REPORTS)/padded_masters.txt --report $@ || true),view_rules)
	grep -q "^CLOCK TRUNK" $@ && grep -q "^RESERVED METAL4 TRACKS" $@ && grep -q "^PADDING" $@

# OWN CHECKS OF THE VIEWS
# The reports are not targets, so that a failed check keeps its report.
$(VIEW_STAMPS)/check_lef: FORCE | $(VIEWS)/$(TOP).lef
	$(call stamp,$(VIEWS)/$(TOP).lef $(BUILD)/6_final.odb $(REPORTS)/reserved_tracks.txt \
		$(ROOT)/scripts/check_lef.py $(ROOT)/scripts/layout_shapes.py $(ROOT)/scripts/odb_session.py,\
		$(LEF_TRACK_CLEARANCE) $(LEF_TRACK_SHORT_CLEARANCE) $(LEF_TRACK_SHORT_RUN) $(LEF_TRACK_WIDE_WIDTH))
$(VIEW_LOGS)/check_lef.done: $(VIEW_STAMPS)/check_lef
	$(call view_run,$(PYTHON) $(ROOT)/scripts/check_lef.py --lef $(VIEWS)/$(TOP).lef --odb $(BUILD)/6_final.odb \
		--reserved $(REPORTS)/reserved_tracks.txt --clearance $(LEF_TRACK_CLEARANCE) \
		--short-clearance $(LEF_TRACK_SHORT_CLEARANCE) --short-run $(LEF_TRACK_SHORT_RUN) --wide-width $(LEF_TRACK_WIDE_WIDTH) \
		--report $(VIEWS)/check_lef.txt --timeout $(VIEW_TIMEOUT),check_lef)
	touch $@

liberty_check = $(PYTHON) $(ROOT)/scripts/check_liberty.py --corner $(1) --liberty $(VIEWS)/$(TOP)_$(1).lib \
	--netlist $(VIEWS)/$(TOP).v --spef $(VIEWS)/$(TOP)_$(1).spef --sdc $(VIEWS)/$(TOP)_func.sdc \
	--tolerance $(LIBERTY_TOLERANCE) --threads $(THREADS) --report $(VIEWS)/check_liberty_$(1).txt --timeout $(VIEW_TIMEOUT)

$(VIEW_STAMPS)/check_liberty_%: FORCE | $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).v
	$(call stamp,$(VIEWS)/$(TOP)_$*.lib $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_$*.spef $(VIEWS)/$(TOP)_func.sdc \
		$(ROOT)/scripts/check_liberty.py $(ROOT)/scripts/check_liberty.tcl $(ROOT)/scripts/odb_session.py,$* $(LIBERTY_TOLERANCE))
$(VIEW_LOGS)/check_liberty_%.done: $(VIEW_STAMPS)/check_liberty_%
	$(call view_run,$(call liberty_check,$*),check_liberty_$*)
	touch $@

# INTEGRATION TABLES
# make -C flow integration_tables RUN=name
.PHONY: integration_tables
integration_tables: | $(BUILD)/6_final.odb
	@test -n "$(RUN)" || { echo "name the run that built the layout: RUN=name"; exit 1; }
	$(PYTHON) $(ROOT)/scripts/pin_table.py --run $(RUN) --odb $(BUILD)/6_final.odb
	$(PYTHON) $(ROOT)/scripts/clock_table.py --run $(RUN) --odb $(BUILD)/6_final.odb \
		--spef $(BUILD)/6_final_%.spef --threads $(THREADS)
