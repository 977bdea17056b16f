# ============================================================================
# Makefile  Synthesis and layout of the partition and the top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include flow/platform.mk

BUILD     ?= build/flow
STAMP     := python3 scripts/stamp.py
FLOW_ENV   = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_REPORTS=$(BUILD)/$(1)/reports \
             LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(2)" \
             TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(3)" \
             RC_SCRIPT=$(RC_SCRIPT) TRACKS_SCRIPT=$(TRACKS_SCRIPT) \
             FAST_LIB_FILES="$(LIB_FILES_fast)" RC_RULES=$(RC_RULES)

# A stage reruns when the digest of its inputs differs from its stamp:
# $(1) stamp, $(2) outputs, $(3) inputs, $(4) command
define stage
	@mkdir -p $(dir $(1))
	@$(STAMP) check $(1) --out $(2) --text '$(4)' -- $(3) || \
	  { echo "== $(1)"; $(4) && $(STAMP) write $(1) --out $(2) --text '$(4)' -- $(3) || \
	    { echo "$(1) failed, see $(basename $(1)).log"; tail -5 $(basename $(1)).log; exit 1; }; }
endef

.PHONY: all slice slice-placed top ci ci-all ci-flow ci-flow-bad check-floorplan check-floorplan-bad pictures slice-layout-picture bench-top bench-slice early-slice early-top \
        grade-configs early-slice-950 FORCE
all: slice top

# ============================================================================
# Partition
# ============================================================================

SLICE       := $(BUILD)/ctp_slice
SLICE_RTL   ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDCS  := $(sort $(wildcard constraints/ctp_slice/*.sdc))
SLICE_SDC   ?= $(firstword $(wildcard constraints/ctp_slice/flow.sdc) build/flow/ctp_slice.func.sdc)
# The layout is closed at the 950 MHz grade and signed off at both grades.
FLOW_GRADE  := _950
SYNTH_SLICE_SDC ?= $(firstword $(wildcard constraints/ctp_slice/func$(FLOW_GRADE).sdc) build/flow/ctp_slice.func.sdc)
VIEWS_SLICE_SDC ?= $(firstword $(wildcard constraints/ctp_slice/views.sdc) $(SLICE_SDC))
SLICE_ENV    = $(call FLOW_ENV,ctp_slice,$(call macro_libs,$(SLICE_MACROS)),$(call macro_lefs,$(SLICE_MACROS))) FLOW_SDC=$(SLICE_SDC) VIEWS_SDC=$(VIEWS_SLICE_SDC) \
               FLOW_NETLIST=$(SLICE)/synth/ctp_slice.v
SLICE_FLOW  := flow/common.tcl flow/ctp_slice/settings.tcl

slice: $(SLICE)/14_abstract.stamp
slice-placed: $(SLICE)/7_detail.stamp

$(SLICE)/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@list=$@.$$$$; printf '%s\n' $(SLICE_RTL) > $$list; cmp -s $$list $@ && rm $$list || mv $$list $@

$(SLICE)/1_synth.stamp: $(SLICE)/rtl.f FORCE
	$(call stage,$@,$(SLICE)/synth/ctp_slice.v,$(SLICE_RTL) $(SLICE)/rtl.f $(SYNTH_SLICE_SDC) $(SLICE_SDCS) $(SYNTH_SCRIPT) flow/platform.mk,\
	  env SYNTH_TOP=ctp_slice SYNTH_FILES=$(SLICE)/rtl.f SYNTH_SDC=$(SYNTH_SLICE_SDC) SYNTH_OUT=$(SLICE)/synth \
	      LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(call macro_libs,$(SLICE_MACROS))" \
	      LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))" \
	      $(SYNTH_RUN) > $(SLICE)/1_synth.log 2>&1)

slice_stage = $(call stage,$(SLICE)/$(1).stamp,$(SLICE)/$(1).odb,$(2) $(SLICE_FLOW) $(SLICE_SDC) $(SLICE_SDCS),\
                env $(SLICE_ENV) $(PNR_RUN) $(3) > $(SLICE)/$(1).log 2>&1)

$(SLICE)/2_floorplan.stamp: $(SLICE)/1_synth.stamp FORCE
	$(call slice_stage,2_floorplan,$(SLICE)/synth/ctp_slice.v flow/ctp_slice/floorplan.tcl,flow/ctp_slice/floorplan.tcl)

$(SLICE)/3_power.stamp: $(SLICE)/2_floorplan.stamp FORCE
	$(call slice_stage,3_power,$(SLICE)/2_floorplan.odb flow/ctp_slice/power.tcl,flow/ctp_slice/power.tcl)

$(SLICE)/4_scan_swap.stamp: $(SLICE)/3_power.stamp FORCE
	$(call slice_stage,4_scan_swap,$(SLICE)/3_power.odb flow/scan_swap.tcl,flow/scan_swap.tcl)

$(SLICE)/5_global.stamp: $(SLICE)/4_scan_swap.stamp FORCE
	$(call slice_stage,5_global,$(SLICE)/4_scan_swap.odb flow/place_global.tcl,flow/place_global.tcl)

$(SLICE)/6_scan_stitch.stamp: $(SLICE)/5_global.stamp FORCE
	$(call slice_stage,6_scan_stitch,$(SLICE)/5_global.odb flow/scan_stitch.tcl,flow/scan_stitch.tcl)

$(SLICE)/6_spares.stamp: $(SLICE)/6_scan_stitch.stamp FORCE
	$(call slice_stage,6_spares,$(SLICE)/6_scan_stitch.odb flow/spares.tcl,flow/spares.tcl)

$(SLICE)/7_detail.stamp: $(SLICE)/6_spares.stamp FORCE
	$(call slice_stage,7_detail,$(SLICE)/6_spares.odb flow/place_detail.tcl,flow/place_detail.tcl)

$(SLICE)/8_clock.stamp: $(SLICE)/7_detail.stamp FORCE
	$(call slice_stage,8_clock,$(SLICE)/7_detail.odb flow/clock_tree.tcl,flow/clock_tree.tcl)

$(SLICE)/9_route_global.stamp: $(SLICE)/8_clock.stamp FORCE
	$(call slice_stage,9_route_global,$(SLICE)/8_clock.odb flow/route_global.tcl,flow/route_global.tcl)

$(SLICE)/10_route_detail.stamp: $(SLICE)/9_route_global.stamp FORCE
	$(call slice_stage,10_route_detail,$(SLICE)/9_route_global.odb flow/route_detail.tcl,flow/route_detail.tcl)

$(SLICE)/11_route_eco.stamp: $(SLICE)/10_route_detail.stamp FORCE
	$(call slice_stage,11_route_eco,$(SLICE)/10_route_detail.odb flow/route_eco.tcl,flow/route_eco.tcl)

$(SLICE)/12_fill.stamp: $(SLICE)/11_route_eco.stamp FORCE
	$(call stage,$@,$(SLICE)/12_fill.odb $(SLICE)/final.odb $(SLICE)/final.def,$(SLICE)/11_route_eco.odb flow/fill.tcl $(SLICE_FLOW) $(SLICE_SDC) $(SLICE_SDCS),\
	  env $(SLICE_ENV) $(PNR_RUN) flow/fill.tcl > $(SLICE)/12_fill.log 2>&1)

# The fake SRAMs and register files have no layout in the kit, so their
# cells stay empty.
STREAM_RUN = klayout -zz -r flow/stream_gds.py -rd layer_map=$(LAYER_MAP) -rd "cell_gds=$(CELL_GDS)" -rd "empty_cells=fakeram* fakeregfile*"

$(SLICE)/13_gds.stamp: $(SLICE)/12_fill.stamp FORCE
	$(call stage,$@,$(SLICE)/final.gds,$(SLICE)/final.def flow/stream_gds.py $(LAYER_MAP) $(CELL_GDS),\
	  $(STREAM_RUN) -rd def_file=$(SLICE)/final.def -rd gds_file=$(SLICE)/final.gds \
	    -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))" > $(SLICE)/13_gds.log 2>&1)

# Views of the routed partition for the top, one session for each corner
SLICE_CORNER_VIEWS := $(foreach corner,slow typical fast,$(SLICE)/ctp_slice_$(corner).lib)
SLICE_CORNER_SPEFS := $(foreach corner,slow typical fast,$(SLICE)/ctp_slice_$(corner).spef)

$(SLICE)/14_abstract.stamp: $(SLICE)/13_gds.stamp FORCE
	$(call stage,$@,$(SLICE)/ctp_slice.lef $(SLICE_CORNER_SPEFS) $(SLICE_CORNER_VIEWS),$(SLICE)/final.odb flow/abstract.tcl $(SLICE_FLOW) $(SLICE_SDC) $(SLICE_SDCS),\
	  env $(SLICE_ENV) FLOW_CORNER=slow $(PNR_RUN) flow/abstract.tcl > $(SLICE)/14_abstract.log 2>&1 && \
	  env $(SLICE_ENV) FLOW_CORNER=typical LIB_FILES="$(LIB_FILES_typical)" $(PNR_RUN) flow/abstract.tcl >> $(SLICE)/14_abstract.log 2>&1 && \
	  env $(SLICE_ENV) FLOW_CORNER=fast LIB_FILES="$(LIB_FILES_fast)" $(PNR_RUN) flow/abstract.tcl >> $(SLICE)/14_abstract.log 2>&1)

FORCE:

# ============================================================================
# Top
# ============================================================================

include flow/ctp_top/top.mk

# ============================================================================
# Checks
# ============================================================================

# Final netlists for the netlist simulations and flat timing
.PHONY: netlists
netlists: $(SLICE)/final.v $(TOP)/final.v $(TOP)/7_detail.v

$(SLICE)/final.v: $(SLICE)/12_fill.stamp FORCE
	$(call stage,$(SLICE)/netlist_final.stamp,$@,$(SLICE)/final.odb flow/write_netlist.tcl,\
	  env $(SLICE_ENV) FLOW_NETLIST_STAGE=final $(PNR_RUN) flow/write_netlist.tcl > $(SLICE)/netlist_final.log 2>&1)

$(TOP)/final.v: $(TOP)/12_fill.stamp FORCE
	$(call stage,$(TOP)/netlist_final.stamp,$@,$(TOP)/final.odb flow/write_netlist.tcl,\
	  env $(TOP_ENV) FLOW_NETLIST_STAGE=final $(PNR_RUN) flow/write_netlist.tcl > $(TOP)/netlist_final.log 2>&1)

$(TOP)/7_detail.v: $(TOP)/7_detail.stamp FORCE
	$(call stage,$(TOP)/netlist_7_detail.stamp,$@,$(TOP)/7_detail.odb flow/write_netlist.tcl,\
	  env $(TOP_ENV) FLOW_NETLIST_STAGE=7_detail $(PNR_RUN) flow/write_netlist.tcl > $(TOP)/netlist_7_detail.log 2>&1)

ci: ci-flow ci-flow-bad check-floorplan check-floorplan-bad

include tools/equiv.mk
include tools/xcheck.mk
include tools/units.mk
include model/model.mk
include checks/checks.mk
include checks/views.mk

# Placed timing in each sign-off mode, with that mode's own constraints
MODES := func shift capture bist

report-modes: $(SLICE)/7_detail.stamp $(TOP)/7_detail.stamp
	@for mode in $(MODES); do \
	  env $(SLICE_ENV) MODE_STAGE=7_detail MODE_NAME=$$mode MODE_GRADE=$(FLOW_GRADE) $(PNR_RUN) flow/report_modes.tcl \
	    > $(SLICE)/report_modes_$$mode.log 2>&1 || { tail -20 $(SLICE)/report_modes_$$mode.log; exit 1; }; \
	  env $(TOP_ENV) MODE_STAGE=7_detail MODE_NAME=$$mode MODE_GRADE=$(FLOW_GRADE) $(PNR_RUN) flow/report_modes.tcl \
	    > $(TOP)/report_modes_$$mode.log 2>&1 || { tail -20 $(TOP)/report_modes_$$mode.log; exit 1; }; \
	done
	@for level in $(SLICE) $(TOP); do \
	  echo "$$(basename $$level): mode, setup WNS, setup TNS, hold WNS, hold TNS (ps)"; \
	  cat $(addprefix $$level/reports/modes_7_detail_,$(addsuffix .txt,$(MODES))); \
	done

# ----------------------------------------------------------------------------
# Sign-off runs for CI
# ----------------------------------------------------------------------------

SIGNOFF      = signoff run -j $(SIGNOFF_CORES)
SIGNOFF_CORES ?= 8
CI_OUT       := build/ci

# Sources alone: lock, design and bench, then the mutants and coverage
bench-top:
	$(SIGNOFF) signoff/ctp_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top

bench-slice:
	$(SIGNOFF) signoff/ctp_slice.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/slice

# Constraints and taps before routing
early-slice: $(SLICE)/5_global.stamp
	$(SIGNOFF) signoff/ctp_slice.toml --early $(SLICE)/5_global.def

early-top: $(TOP)/1_synth.stamp
	$(SIGNOFF) signoff/ctp_top.toml --early $(TOP)/synth/ctp_top.v

# The 950 MHz grade: its configurations and the placed partition against
# the grade's limits
grade-configs:
	$(SIGNOFF) signoff/ctp_slice_950.toml --only lock,design --out $(CI_OUT)/slice_950
	$(SIGNOFF) signoff/ctp_top_950.toml --only lock,design --out $(CI_OUT)/top_950

early-slice-950: $(SLICE)/5_global.stamp
	$(SIGNOFF) signoff/ctp_slice_950.toml --early $(SLICE)/5_global.def

# ----------------------------------------------------------------------------
# CI steps side by side
# ----------------------------------------------------------------------------

# Every step runs, and the closing line counts them.
CI_STEPS := bench-top bench-slice ci-flow ci-flow-bad check-floorplan check-floorplan-bad \
            equiv-slice early-slice early-top grade-configs early-slice-950 xcheck xcheck-bad units units-bad
CI_LOGS  := $(CI_OUT)/steps
CI_JOBS  := 6

# Cores of each sign-off run. The bench checks spend their first minutes
# building the simulator (four cores each), while the early checks run
# beside them, so the 20 cores given out use the 15 only once both benches
# run their mutants. The top's bench ends last and gets the larger share.
bench-top:                             SIGNOFF_CORES = 10
bench-slice:                           SIGNOFF_CORES = 6
early-slice early-top early-slice-950: SIGNOFF_CORES = 2
grade-configs:                         SIGNOFF_CORES = 2

# Steps that reuse a flow stage wait for the step that builds it, so that no
# stage is built by two steps at once.
$(CI_LOGS)/ci-flow-bad.rc $(CI_LOGS)/check-floorplan.rc $(CI_LOGS)/early-slice.rc $(CI_LOGS)/early-slice-950.rc: $(CI_LOGS)/ci-flow.rc
$(CI_LOGS)/equiv-slice.rc: $(CI_LOGS)/check-floorplan.rc
$(CI_LOGS)/early-top.rc:   $(CI_LOGS)/equiv-slice.rc
$(CI_LOGS)/xcheck-bad.rc:  $(CI_LOGS)/xcheck.rc
$(CI_LOGS)/units-bad.rc:   $(CI_LOGS)/units.rc

# Each step runs alone inside, as it would by hand, and leaves its log and a
# line of exit code and seconds.
$(CI_LOGS)/%.rc:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); code=0; \
	  $(MAKE) --no-print-directory -j1 $* > $(CI_LOGS)/$*.log 2>&1 || code=$$?; \
	  echo "$$code $$(( $$(date +%s) - start ))" > $@; \
	  echo "---- $*: exit $$code after $$(( $$(date +%s) - start )) s"

ci-all:
	@rm -rf $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix $(CI_LOGS)/,$(addsuffix .rc,$(CI_STEPS))) || true; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "no log of $$step"; \
	  code=missing; seconds=0; \
	  [ -f $(CI_LOGS)/$$step.rc ] && read code seconds < $(CI_LOGS)/$$step.rc; \
	  echo "---- $$step: exit $$code after $$seconds s"; \
	  if [ "$$code" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-flow: $(SLICE)/5_global.stamp
	@env $(SLICE_ENV) $(PNR_RUN) flow/ci_check.tcl > $(SLICE)/ci_check.log 2>&1 || \
	  { grep "CHECK FAIL" $(SLICE)/ci_check.log; tail -3 $(SLICE)/ci_check.log; exit 1; }
	@tail -1 $(SLICE)/ci_check.log

# The check must reject constraints that name a port the partition lacks.
ci-flow-bad: $(SLICE)/5_global.stamp
	@! env $(SLICE_ENV) FLOW_SDC=tests/cases/constraints_bad/flow.sdc FLOW_REPORTS=$(SLICE)/reports_bad \
	  $(PNR_RUN) flow/ci_check.tcl > $(SLICE)/ci_check_bad.log 2>&1
	@grep "CHECK FAIL" $(SLICE)/ci_check_bad.log
	@echo "the CI check rejected the bad constraints, as it must"

FLOORPLAN_LEFS = $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))

check-floorplan: $(SLICE)/7_detail.stamp
	@python3 scripts/check_floorplan.py --def $(SLICE)/7_detail.def --lef $(FLOORPLAN_LEFS) \
	  --settings flow/ctp_slice/settings.tcl --chains $(SLICE)/reports/scan_chains.rpt

# The checker must reject a floorplan that breaks its rules.
check-floorplan-bad:
	@! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --lef $(FLOORPLAN_LEFS) \
	  --settings flow/ctp_slice/settings.tcl --chains tests/cases/floorplan_bad/scan_chains.rpt
	@echo "floorplan check rejected the bad case, as it must"

include tools/netsim.mk

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, LEF, Liberty of each corner, netlist, parasitics and one SDC a mode
# of each level at each grade, gathered in build/handoff.
HANDOFF := build/handoff

.PHONY: handoff
handoff: $(SLICE)/14_abstract.stamp $(TOP)/14_abstract.stamp $(SLICE)/final.v $(TOP)/final.v
	@mkdir -p $(SLICE)/handoff $(TOP)/handoff
	@for grade in '' $(FLOW_GRADE); do \
	  for mode in $(MODES); do \
	    env $(SLICE_ENV) MODE_NAME=$$mode MODE_GRADE=$$grade $(PNR_RUN) flow/write_sdc.tcl > $(SLICE)/handoff_$$mode$$grade.log 2>&1 || \
	      { tail -5 $(SLICE)/handoff_$$mode$$grade.log; exit 1; }; \
	    env $(TOP_ENV) MODE_NAME=$$mode MODE_GRADE=$$grade $(PNR_RUN) flow/write_sdc.tcl > $(TOP)/handoff_$$mode$$grade.log 2>&1 || \
	      { tail -5 $(TOP)/handoff_$$mode$$grade.log; exit 1; }; \
	  done; \
	done
	@for level in ctp_slice ctp_top; do \
	  dir=$(BUILD)/$$level; mkdir -p $(HANDOFF)/$$level; \
	  cp $$dir/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$dir/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$dir/$$level.lef $$dir/$${level}_slow.spef $$dir/$${level}_typical.spef $$dir/$${level}_fast.spef \
	     $$dir/$${level}_slow.lib $$dir/$${level}_typical.lib $$dir/$${level}_fast.lib \
	     $$dir/handoff/*.sdc $(HANDOFF)/$$level/; \
	done
	@ls $(HANDOFF)/*

# ============================================================================
# Sign-off of every level
# ============================================================================

# Both levels are rebuilt from the sources and the one layout is judged by
# the sign-off command in full at both grades: the 950 MHz grade that it is
# closed at, and the specification's 850 MHz. The two grades' runs go side
# by side, each top after its own partition. The project's own checks then
# run on the final netlists, each beside its case that must fail. Only
# SIGNOFF PASS counts as passed.
SIGNOFF_LEVELS := signoff-slice-950 signoff-top-950 signoff-slice signoff-top
OWN_CHECKS     := scan-slice scan-top bist-netlist xcheck check-floorplan check-top-floorplan \
                  flat-timing clock-levels flat-timing-950 clock-levels-950 vt-share \
                  drc-black-boxes drc-black-boxes-950 check-views units disable-netlist-runs
OWN_CHECKS_BAD := $(addsuffix -bad,$(filter-out drc-black-boxes-950,$(OWN_CHECKS)))
SIGNOFF_OUT    := build/signoff
SIGNOFF_STEPS  := $(SIGNOFF_OUT)/steps

.PHONY: signoff signoff-build signoff-levels $(SIGNOFF_LEVELS) flat-timing-950 clock-levels-950 \
        flat-timing-950-bad clock-levels-950-bad drc-black-boxes-950

signoff-build: slice top netlists handoff

# $(1) configuration. SIGNOFF_RECORD=--record writes a new layout's figures
# to runs/signoff.csv in place of comparing them.
SIGNOFF_RECORD ?=
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@$(SIGNOFF) signoff/$(1).toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1 || true
	@tail -1 $(SIGNOFF_OUT)/$(1).log
	@tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q "^SIGNOFF PASS"
endef

signoff-slice-950: $(SLICE)/14_abstract.stamp
	$(call signoff_level,ctp_slice_950)

signoff-top-950: $(TOP)/14_abstract.stamp signoff/ctp_top.power.toml
	$(call signoff_level,ctp_top_950)

signoff-slice: $(SLICE)/14_abstract.stamp
	$(call signoff_level,ctp_slice)

signoff-top: $(TOP)/14_abstract.stamp signoff/ctp_top.power.toml
	$(call signoff_level,ctp_top)

# Each grade's runs share the cores with the other grade's.
$(SIGNOFF_LEVELS): SIGNOFF_CORES = 7

# The grade's flat timing, clock levels and DRC read the grade's runs.
GRADE_950_VARS = FLAT_GRADE=_950 CHECKS_DIR=build/checks/950 \
                 FLAT_TOP_RUN=$(SIGNOFF_OUT)/ctp_top_950 FLAT_SLICE_RUN=$(SIGNOFF_OUT)/ctp_slice_950

flat-timing-950 clock-levels-950 flat-timing-950-bad clock-levels-950-bad:
	@$(MAKE) --no-print-directory $(subst -950,,$@) $(GRADE_950_VARS)

drc-black-boxes-950:
	@$(MAKE) --no-print-directory drc-black-boxes $(GRADE_950_VARS) DRC_TOP_DIR=$(SIGNOFF_OUT)/ctp_top_950/drc

# A step runs alone and leaves its log and a line of exit code and seconds.
$(SIGNOFF_STEPS)/signoff-top-950.rc: $(SIGNOFF_STEPS)/signoff-slice-950.rc
$(SIGNOFF_STEPS)/signoff-top.rc:     $(SIGNOFF_STEPS)/signoff-slice.rc

$(SIGNOFF_STEPS)/%.rc:
	@mkdir -p $(SIGNOFF_STEPS)
	@start=$$(date +%s); code=0; \
	  $(MAKE) --no-print-directory -j1 $* > $(SIGNOFF_STEPS)/$*.log 2>&1 || code=$$?; \
	  echo "$$code $$(( $$(date +%s) - start ))" > $@; \
	  echo "---- $*: exit $$code after $$(( $$(date +%s) - start )) s, $$(tail -1 $(SIGNOFF_STEPS)/$*.log)"

signoff-levels:
	@$(MAKE) --no-print-directory -j 2 $(addprefix $(SIGNOFF_STEPS)/,$(addsuffix .rc,$(SIGNOFF_LEVELS))) || true

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-build && \
	$(MAKE) --no-print-directory signoff-levels; \
	for step in $(OWN_CHECKS) $(OWN_CHECKS_BAD); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_STEPS)/$$step.rc; \
	done; \
	passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_LEVELS) $(OWN_CHECKS) $(OWN_CHECKS_BAD); do \
	  echo "==== $$step"; \
	  cat $(SIGNOFF_STEPS)/$$step.log 2>/dev/null || echo "no log of $$step"; \
	  code=missing; [ -f $(SIGNOFF_STEPS)/$$step.rc ] && read code seconds < $(SIGNOFF_STEPS)/$$step.rc; \
	  if [ "$$code" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "make signoff took $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Pictures
# ============================================================================

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit

pictures: $(SLICE)/7_detail.stamp top-picture
	@env $(SLICE_ENV) PICTURE_DEF=$(SLICE)/7_detail.def PICTURE_PNG=$(abspath $(SLICE))/placed.png \
	  $(PICTURE_RUN) flow/picture.tcl > $(SLICE)/picture.log 2>&1

# Routed partition, M1 to M6, beside the top's picture in doc/
slice-layout-picture: $(SLICE)/12_fill.stamp flow/layout_picture.tcl
	@env $(SLICE_ENV) PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=$(abspath $(SLICE))/slice_layout.png PICTURE_WIDTH=1000 \
	  $(PICTURE_RUN) flow/layout_picture.tcl > $(SLICE)/slice_layout_picture.log 2>&1
	@cp $(SLICE)/slice_layout.png doc/slice_layout.png
