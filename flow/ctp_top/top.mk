# ============================================================================
# top.mk  Synthesis and placement of the top
# ============================================================================

TOP           ?= $(BUILD)/ctp_top
TOP_RTL       ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_SDCS      := $(sort $(wildcard constraints/ctp_top/*.sdc))
TOP_SDC       ?= $(firstword $(wildcard constraints/ctp_top/flow.sdc) build/flow/ctp_top.func.sdc)
SYNTH_TOP_SDC ?= $(firstword $(wildcard constraints/ctp_top/func$(FLOW_GRADE).sdc) build/flow/ctp_top.func.sdc)
SLICE_VIEWS   := $(SLICE)/ctp_slice.lef $(SLICE_CORNER_VIEWS)
TOP_LIBS       = $(call macro_libs,$(TOP_MACROS)) $(SLICE)/ctp_slice_slow.lib
TOP_LEFS       = $(call macro_lefs,$(TOP_MACROS)) $(SLICE)/ctp_slice.lef
TOP_TOOL_SETTINGS ?=
TOP_ENV        = $(call FLOW_ENV,ctp_top,$(TOP_LIBS),$(TOP_LEFS)) \
                 FAST_MACRO_LIB_FILES="$(call macro_libs,$(TOP_MACROS)) $(SLICE)/ctp_slice_fast.lib" \
                 FLOW_RESULTS=$(TOP) FLOW_REPORTS=$(TOP)/reports \
                 FLOW_SDC=$(TOP_SDC) FLOW_NETLIST=$(TOP)/synth/ctp_top.v \
                 FLOW_TOOL_SETTINGS=$(TOP_TOOL_SETTINGS)
TOP_FLOW      := flow/common.tcl flow/ctp_top/settings.tcl
TOP_PICTURE   ?= doc/top_placement.png

.PHONY: top top-placed top-route top-picture top-ir top-layout-picture report-modes-routed top-cells top-cells-bad

top: $(TOP)/14_abstract.stamp
top-placed: $(TOP)/7_detail.stamp

$(TOP)/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@list=$@.$$$$; printf '%s\n' $(TOP_RTL) > $$list; cmp -s $$list $@ && rm $$list || mv $$list $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partitions stay black boxes, timed by the view of the placed partition.
$(TOP)/1_synth.stamp: $(TOP)/rtl.f $(SLICE)/14_abstract.stamp FORCE
	$(call stage,$@,$(TOP)/synth/ctp_top.v,$(TOP_RTL) $(TOP)/rtl.f $(SYNTH_TOP_SDC) $(TOP_SDCS) $(SLICE_VIEWS) $(SYNTH_SCRIPT) flow/platform.mk,\
	  env SYNTH_TOP=ctp_top SYNTH_FILES=$(TOP)/rtl.f SYNTH_SDC=$(SYNTH_TOP_SDC) SYNTH_OUT=$(TOP)/synth SYNTH_BLACKBOXES=ctp_slice \
	      LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(TOP_LIBS)" \
	      LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)" \
	      $(SYNTH_RUN) > $(TOP)/1_synth.log 2>&1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) stage, $(2) inputs, $(3) script, $(4) outputs beside the database
top_stage = $(call stage,$(TOP)/$(1).stamp,$(TOP)/$(1).odb $(TOP)/$(1).def $(4),$(2) $(TOP_FLOW) $(TOP_SDC) $(TOP_SDCS) $(SLICE_VIEWS),\
              env $(TOP_ENV) $(PNR_RUN) $(3) > $(TOP)/$(1).log 2>&1)

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.stamp FORCE
	$(call top_stage,2_floorplan,$(TOP)/synth/ctp_top.v flow/ctp_top/floorplan.tcl $(TOP_TOOL_SETTINGS),flow/ctp_top/floorplan.tcl)

$(TOP)/3_power.stamp: $(TOP)/2_floorplan.stamp FORCE
	$(call top_stage,3_power,$(TOP)/2_floorplan.odb flow/ctp_top/power.tcl,flow/ctp_top/power.tcl,$(TOP)/power_sources.toml)

$(TOP)/4_scan_swap.stamp: $(TOP)/3_power.stamp FORCE
	$(call top_stage,4_scan_swap,$(TOP)/3_power.odb flow/scan_swap.tcl,flow/scan_swap.tcl)

$(TOP)/5_global.stamp: $(TOP)/4_scan_swap.stamp FORCE
	$(call top_stage,5_global,$(TOP)/4_scan_swap.odb flow/place_global.tcl,flow/place_global.tcl)

$(TOP)/6_scan_stitch.stamp: $(TOP)/5_global.stamp FORCE
	$(call top_stage,6_scan_stitch,$(TOP)/5_global.odb flow/scan_stitch.tcl,flow/scan_stitch.tcl)

$(TOP)/6_spares.stamp: $(TOP)/6_scan_stitch.stamp FORCE
	$(call top_stage,6_spares,$(TOP)/6_scan_stitch.odb flow/spares.tcl,flow/spares.tcl)

$(TOP)/7_detail.stamp: $(TOP)/6_spares.stamp FORCE
	$(call top_stage,7_detail,$(TOP)/6_spares.odb flow/place_detail.tcl,flow/place_detail.tcl)

$(TOP)/8_clock.stamp: $(TOP)/7_detail.stamp FORCE
	$(call top_stage,8_clock,$(TOP)/7_detail.odb flow/ctp_top/clock_tree.tcl,flow/ctp_top/clock_tree.tcl)

$(TOP)/9_route_global.stamp: $(TOP)/8_clock.stamp FORCE
	$(call top_stage,9_route_global,$(TOP)/8_clock.odb flow/route_global.tcl,flow/route_global.tcl)

$(TOP)/10_route_detail.stamp: $(TOP)/9_route_global.stamp FORCE
	$(call top_stage,10_route_detail,$(TOP)/9_route_global.odb flow/route_detail.tcl,flow/route_detail.tcl)

$(TOP)/11_route_eco.stamp: $(TOP)/10_route_detail.stamp FORCE
	$(call top_stage,11_route_eco,$(TOP)/10_route_detail.odb flow/route_eco.tcl,flow/route_eco.tcl)

# The routed ECO runs again with each sign-off mode's constraints, one
# corner at a time, as sign-off times them. With both corners in a session
# the port budgets count from one register for both, and the modes differ:
# shift times APB against the core clock, and BIST holds walker clock gates
# off, which moves the mean clock arrival that the port budgets count from.
TOP_ECO_PASSES := func_fast func_slow shift_fast shift_slow bist_fast bist_slow
top_eco_mode    = $(word 1,$(subst _, ,$(1)))
top_eco_corner  = $(word 2,$(subst _, ,$(1)))
top_eco_libs    = $(if $(filter fast,$(call top_eco_corner,$(1))),LIB_FILES="$(LIB_FILES_fast)" \
                  MACRO_LIB_FILES="$(call macro_libs,$(TOP_MACROS)) $(SLICE)/ctp_slice_fast.lib")

define top_eco_rule
$(TOP)/11_eco_$(2).stamp: $(TOP)/$(1).stamp FORCE
	$$(call stage,$$@,$(TOP)/11_eco_$(2).odb,$(TOP)/$(1).odb flow/route_eco.tcl $$(TOP_FLOW) $$(TOP_SDCS) $$(SLICE_VIEWS),\
	  env $$(TOP_ENV) MODE_SDC=constraints/ctp_top/$(call top_eco_mode,$(2))$(FLOW_GRADE).sdc ECO_FROM=$(1) ECO_TO=11_eco_$(2) \
	    ECO_CORNERS=single $(call top_eco_libs,$(2)) $$(PNR_RUN) flow/route_eco.tcl > $(TOP)/11_eco_$(2).log 2>&1)
endef
# Each pass reads the database of the one before it.
top_eco_chain := 11_route_eco $(addprefix 11_eco_,$(TOP_ECO_PASSES))
$(foreach index,$(shell seq 1 $(words $(TOP_ECO_PASSES))),\
  $(eval $(call top_eco_rule,$(word $(index),$(top_eco_chain)),$(word $(index),$(TOP_ECO_PASSES)))))

TOP_ECO_PASS_LAST := 11_eco_$(lastword $(TOP_ECO_PASSES))

# Last ECO: hold buffers that take setup at the slow corner are traded
# against the hold that the fast corner leaves, and thin hold is padded,
# from the slacks of every sign-off mode at both corners (flow/hold_trim.tcl
# says how). The slow sessions run first, so that the fast ones report the
# hold paths of the endpoints that they picked.
TRIM_SESSIONS := func_slow capture_slow bist_slow shift_slow func_fast capture_fast bist_fast shift_fast
TRIM_DIR      := $(TOP)/trim
TRIM_SETTINGS := TRIM_SETUP_TARGET=25 TRIM_HOLD_FLOOR=10 TRIM_HOLD_KEEP=30 TRIM_WIRE_PS=2 \
                 TRIM_PAD_SETUP_KEEP=100 TRIM_PAD_CELL=BUFx2_ASAP7_75t_R
trim_session   = env $(TOP_ENV) $(TRIM_SETTINGS) TRIM_PHASE=measure TRIM_FROM=$(TOP_ECO_PASS_LAST) TRIM_DIR=$(TRIM_DIR) \
                   TRIM_SESSION=$(1) TRIM_WATCH="$(2)" MODE_SDC=constraints/ctp_top/$(call top_eco_mode,$(1))$(FLOW_GRADE).sdc \
                   $(call top_eco_libs,$(1)) $(PNR_RUN) flow/hold_trim.tcl >> $(TOP)/11_eco_trim.log 2>&1
trim_watch     = $(foreach session,$(wordlist 1,$(1),$(TRIM_SESSIONS)),$(TRIM_DIR)/watch_$(session).tsv)

$(TOP)/11_eco_trim.stamp: $(TOP)/$(TOP_ECO_PASS_LAST).stamp FORCE
	$(call stage,$@,$(TOP)/11_eco_trim.odb $(TRIM_DIR)/trim.rpt,$(TOP)/$(TOP_ECO_PASS_LAST).odb flow/hold_trim.tcl $(TOP_FLOW) $(TOP_SDCS) $(SLICE_VIEWS),\
	  rm -rf $(TRIM_DIR) && : > $(TOP)/11_eco_trim.log && \
	  $(foreach index,$(shell seq 1 $(words $(TRIM_SESSIONS))),\
	    $(call trim_session,$(word $(index),$(TRIM_SESSIONS)),$(call trim_watch,$(shell expr $(index) - 1))) && ) \
	  env $(TOP_ENV) $(TRIM_SETTINGS) TRIM_PHASE=apply TRIM_FROM=$(TOP_ECO_PASS_LAST) TRIM_TO=11_eco_trim TRIM_DIR=$(TRIM_DIR) \
	    TRIM_SESSIONS="$(TRIM_SESSIONS)" MODE_SDC=constraints/ctp_top/func$(FLOW_GRADE).sdc \
	    $(PNR_RUN) flow/hold_trim.tcl >> $(TOP)/11_eco_trim.log 2>&1)

TOP_ECO_LAST := 11_eco_trim

$(TOP)/12_fill.stamp: $(TOP)/$(TOP_ECO_LAST).stamp FORCE
	$(call stage,$@,$(TOP)/12_fill.odb $(TOP)/final.odb $(TOP)/final.def,$(TOP)/$(TOP_ECO_LAST).odb flow/fill.tcl $(TOP_FLOW) $(TOP_SDCS) $(SLICE_VIEWS),\
	  env $(TOP_ENV) FILL_FROM=$(TOP_ECO_LAST) $(PNR_RUN) flow/fill.tcl > $(TOP)/12_fill.log 2>&1)

# The partitions' cells come from their own GDS.
$(TOP)/13_gds.stamp: $(TOP)/12_fill.stamp $(SLICE)/13_gds.stamp FORCE
	$(call stage,$@,$(TOP)/final.gds,$(TOP)/final.def $(SLICE)/final.gds flow/stream_gds.py $(LAYER_MAP) $(CELL_GDS),\
	  $(STREAM_RUN) -rd def_file=$(TOP)/final.def -rd gds_file=$(TOP)/final.gds \
	    -rd "cell_gds=$(CELL_GDS) $(SLICE)/final.gds" \
	    -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)" > $(TOP)/13_gds.log 2>&1)

# Views of the routed top for chip integration, one session for each corner
TOP_CORNER_VIEWS := $(foreach corner,slow typical fast,$(TOP)/ctp_top_$(corner).lib)
TOP_CORNER_SPEFS := $(foreach corner,slow typical fast,$(TOP)/ctp_top_$(corner).spef)
VIEWS_TOP_SDC    ?= $(firstword $(wildcard constraints/ctp_top/views.sdc) $(TOP_SDC))

$(TOP)/14_abstract.stamp: $(TOP)/13_gds.stamp FORCE
	$(call stage,$@,$(TOP)/ctp_top.lef $(TOP_CORNER_SPEFS) $(TOP_CORNER_VIEWS),$(TOP)/final.odb flow/abstract.tcl $(TOP_FLOW) $(TOP_SDCS) $(SLICE_VIEWS),\
	  env $(TOP_ENV) VIEWS_SDC=$(VIEWS_TOP_SDC) FLOW_CORNER=slow $(PNR_RUN) flow/abstract.tcl > $(TOP)/14_abstract.log 2>&1 && \
	  env $(TOP_ENV) VIEWS_SDC=$(VIEWS_TOP_SDC) FLOW_CORNER=typical LIB_FILES="$(LIB_FILES_typical)" \
	    MACRO_LIB_FILES="$(call macro_libs,$(TOP_MACROS)) $(SLICE)/ctp_slice_typical.lib" \
	    $(PNR_RUN) flow/abstract.tcl >> $(TOP)/14_abstract.log 2>&1 && \
	  env $(TOP_ENV) VIEWS_SDC=$(VIEWS_TOP_SDC) FLOW_CORNER=fast LIB_FILES="$(LIB_FILES_fast)" \
	    MACRO_LIB_FILES="$(call macro_libs,$(TOP_MACROS)) $(SLICE)/ctp_slice_fast.lib" \
	    $(PNR_RUN) flow/abstract.tcl >> $(TOP)/14_abstract.log 2>&1)

# ----------------------------------------------------------------------------
# Checks on the placed top
# ----------------------------------------------------------------------------

# Global routing of the placed top, for its overflow along the strip. The
# routed database is not kept.
top-route: $(TOP)/route_estimate.stamp

$(TOP)/route_estimate.stamp: $(TOP)/7_detail.stamp FORCE
	$(call stage,$@,$(TOP)/reports/route_estimate.rpt,$(TOP)/7_detail.odb flow/ctp_top/route_estimate.tcl $(TOP_FLOW) $(TOP_SDCS) $(SLICE_VIEWS),\
	  env $(TOP_ENV) FLOW_SDC=$(SYNTH_TOP_SDC) $(PNR_RUN) flow/ctp_top/route_estimate.tcl > $(TOP)/route_estimate.log 2>&1)

top-picture: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP)/7_detail.stamp flow/ctp_top/picture.tcl
	@env $(TOP_ENV) PICTURE_DEF=$(TOP)/7_detail.def PICTURE_PNG=$(abspath $(TOP))/top_placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/ctp_top/picture.tcl > $(TOP)/top_picture.log 2>&1
	@cp $(TOP)/top_placement.png $@

# Static drop from the bumps, an estimate ahead of sign-off's
top-ir: $(TOP)/ir_estimate.stamp

$(TOP)/ir_estimate.stamp: $(TOP)/7_detail.stamp FORCE
	$(call stage,$@,$(TOP)/reports/ir_power.rpt,$(TOP)/7_detail.odb flow/ctp_top/ir_estimate.tcl $(TOP_FLOW) $(TOP_SDCS) $(SLICE_VIEWS),\
	  env $(TOP_ENV) FLOW_SDC=$(SYNTH_TOP_SDC) $(PNR_RUN) flow/ctp_top/ir_estimate.tcl > $(TOP)/ir_estimate.log 2>&1)

# A script of one's own on the databases, with the stage environment
run-top:
	env $(TOP_ENV) $(PNR_RUN) $(SCRIPT)

run-slice:
	env $(SLICE_ENV) $(PNR_RUN) $(SCRIPT)

# Bump feed points for sign-off, committed beside its configuration
signoff/ctp_top.power.toml: $(TOP)/3_power.stamp
	cp $(TOP)/power_sources.toml $@

# Picture of the routed top for the README
TOP_LAYOUT_PICTURE ?= doc/top_layout.png

top-layout-picture: $(TOP)/12_fill.stamp flow/layout_picture.tcl
	@env $(TOP_ENV) PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(abspath $(TOP))/top_layout.png PICTURE_WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/layout_picture.tcl > $(TOP)/top_layout_picture.log 2>&1
	@cp $(TOP)/top_layout.png $(TOP_LAYOUT_PICTURE)

# Routed timing in each sign-off mode at both corners, one session each
report-modes-routed: $(SLICE)/12_fill.stamp $(TOP)/12_fill.stamp
	@for mode in $(MODES); do for corner in slow fast; do \
	  libs="$(LIB_FILES)"; macros="$(call macro_libs,$(TOP_MACROS)) $(SLICE)/ctp_slice_slow.lib"; \
	  if [ $$corner = fast ]; then libs="$(LIB_FILES_fast)"; macros="$(call macro_libs,$(TOP_MACROS)) $(SLICE)/ctp_slice_fast.lib"; fi; \
	  env $(SLICE_ENV) LIB_FILES="$$libs" MACRO_LIB_FILES="$(call macro_libs,$(SLICE_MACROS))" MODE_ROUTED=1 \
	    MODE_STAGE=final MODE_NAME=$$mode FLOW_REPORTS=$(SLICE)/reports/$$corner $(PNR_RUN) flow/report_modes.tcl \
	    > $(SLICE)/report_modes_$${mode}_$$corner.log 2>&1 || { tail -20 $(SLICE)/report_modes_$${mode}_$$corner.log; exit 1; }; \
	  env $(TOP_ENV) LIB_FILES="$$libs" MACRO_LIB_FILES="$$macros" MODE_ROUTED=1 \
	    MODE_STAGE=final MODE_NAME=$$mode FLOW_REPORTS=$(TOP)/reports/$$corner $(PNR_RUN) flow/report_modes.tcl \
	    > $(TOP)/report_modes_$${mode}_$$corner.log 2>&1 || { tail -20 $(TOP)/report_modes_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for level in $(SLICE) $(TOP); do for corner in slow fast; do \
	  echo "$$(basename $$level) $$corner: mode, setup WNS, setup TNS, hold WNS, hold TNS (ps)"; \
	  cat $(addprefix $$level/reports/$$corner/modes_final_,$(addsuffix .txt,$(MODES))); \
	done; done

# Cells of the built top by class, and what each stage added, removed and
# resized, from the stages' DEFs
TOP_CELL_STAGES := 2_floorplan 5_global 6_scan_stitch 6_spares 7_detail 8_clock 9_route_global 10_route_detail \
                   11_route_eco $(TOP_ECO_PASS_LAST) $(TOP_ECO_LAST) 12_fill

top-cells:
	@python3 scripts/cell_classes.py --reference $(TOP)/4_scan_swap.def $(TOP)/final.def > $(TOP)/reports/cell_classes.rpt
	@echo >> $(TOP)/reports/cell_classes.rpt
	@python3 scripts/cell_classes.py $(foreach stage,$(TOP_CELL_STAGES),$(stage)=$(TOP)/$(stage).def) >> $(TOP)/reports/cell_classes.rpt
	@cat $(TOP)/reports/cell_classes.rpt

# A DEF cut short must stop the count, and so must a stage that removes or
# resizes a spare cell.
top-cells-bad:
	@mkdir -p $(TOP)
	@! python3 scripts/cell_classes.py tests/cases/cell_classes_bad/cut_short.def > $(TOP)/cell_classes_bad.log 2>&1
	@grep -q "declares 4 components and holds 3" $(TOP)/cell_classes_bad.log
	@echo "top-cells-bad: $$(cat $(TOP)/cell_classes_bad.log), as it must be"
	@! python3 scripts/cell_classes.py placed=tests/cases/cell_classes_bad/spares_placed.def \
	  changed=tests/cases/cell_classes_bad/spares_changed.def > $(TOP)/cell_classes_spares_bad.log 2>&1
	@grep -q "spare_walker_inv_0 removed" $(TOP)/cell_classes_spares_bad.log
	@grep -q "spare_walker_nand2_0 resized" $(TOP)/cell_classes_spares_bad.log
	@echo "top-cells-bad: a removed and a resized spare stop the count, as they must"
