# ============================================================================
# eco1.mk  ECO 1 sources, synthesis, layout, bench runs and bad case
# ============================================================================

# The released RTL, bench and design description stay as they are. ECO 1
# (release 1.2) is a patch applied to a copy of them in build/eco1/src, which
# its own sign-off configuration reads.

.PHONY: eco1 eco1-src eco1-bench eco1-dr16-bad bench-eco1

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCH   := eco/eco1.patch
ECO1_SOURCES := $(sort $(wildcard rtl/*/*.sv)) tb/ctp_ref_model.sv tb/ctp_tb.sv designs/ctp_top.json
ECO1_COPIES  := $(addprefix $(ECO1_SRC)/,$(ECO1_SOURCES))

# Runs of release 1.2 beyond the twelve of the design description
ECO1_RUNS    := +test=slice_disable +test=control_fields +test=disable_during_send +test=dr16

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# $(1) patch, $(2) folder it applies to, $(3) log. A hunk that is rejected,
# or that lands only at an offset, fails: either means that the released
# sources have moved under the patch.
eco1_apply = patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(2) -i $(abspath $(1)) > $(3) 2>&1 && \
             ! grep -E "^Hunk .*(offset|FAILED)" $(3)

ECO1_BUILD = rm -rf $(ECO1_DIR)/src.stamp $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp --parents $(ECO1_SOURCES) $(ECO1_SRC) && \
             $(call eco1_apply,$(ECO1_PATCH),$(ECO1_SRC),$(ECO1_DIR)/src.log)

$(ECO1_DIR)/src.stamp: FORCE
	$(call stage,$@,$(ECO1_COPIES),$(ECO1_SOURCES) $(ECO1_PATCH) eco/eco1.mk,$(ECO1_BUILD))

eco1-src: $(ECO1_DIR)/src.stamp

# Sources, lock, design, bench, mutants and coverage of the ECO
bench-eco1: $(ECO1_DIR)/src.stamp
	$(SIGNOFF) signoff/ctp_top_eco1.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/eco1

# ----------------------------------------------------------------------------
# Synthesis of release 1.2
# ----------------------------------------------------------------------------

# The top's synthesis script and settings on the patched copy. It is the
# reference of the ECO's equivalence check, and no layout is built from it.
ECO1_RTL     = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

$(ECO1_DIR)/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@list=$@.$$$$; printf '%s\n' $(ECO1_RTL) > $$list; cmp -s $$list $@ && rm $$list || mv $$list $@

$(ECO1_DIR)/1_synth.stamp: $(ECO1_DIR)/src.stamp $(ECO1_DIR)/rtl.f $(SLICE)/14_abstract.stamp FORCE
	$(call stage,$@,$(ECO1_DIR)/synth/ctp_top.v,$(ECO1_RTL) $(ECO1_DIR)/rtl.f $(SYNTH_TOP_SDC) $(TOP_SDCS) $(SLICE_VIEWS) $(SYNTH_SCRIPT) flow/platform.mk,\
	  env SYNTH_TOP=ctp_top SYNTH_FILES=$(ECO1_DIR)/rtl.f SYNTH_SDC=$(SYNTH_TOP_SDC) SYNTH_OUT=$(ECO1_DIR)/synth SYNTH_BLACKBOXES=ctp_slice \
	      LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(TOP_LIBS)" \
	      LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)" \
	      $(SYNTH_RUN) > $(ECO1_DIR)/1_synth.log 2>&1)

# ----------------------------------------------------------------------------
# Layout of release 1.2
# ----------------------------------------------------------------------------

# The ECO script edits release 1.1's routed and filled top with spare cells
# and reroutes the nets it touches.
ECO1_NAME   := ctp_top_eco1
ECO1_LAYOUT := $(ECO1_DIR)/$(ECO1_NAME)
ECO1_FLOW   := eco/eco1.tcl eco/eco1_settings.tcl $(TOP_FLOW) $(TOP_SDCS) $(SLICE_VIEWS)
ECO1_ENV     = $(TOP_ENV) FLOW_RESULTS=$(ECO1_DIR) FLOW_REPORTS=$(ECO1_DIR)/reports \
               ECO_START=$(TOP)/final.odb ECO_NAME=$(ECO1_NAME)

$(ECO1_DIR)/2_layout.stamp: $(TOP)/12_fill.stamp FORCE
	$(call stage,$@,$(ECO1_LAYOUT).odb $(ECO1_LAYOUT).def $(ECO1_LAYOUT).v,$(TOP)/final.odb $(ECO1_FLOW),\
	  env $(ECO1_ENV) $(PNR_RUN) eco/eco1.tcl > $(ECO1_DIR)/2_layout.log 2>&1)

# The partitions' cells come from their own GDS, as in the top's stream.
$(ECO1_DIR)/3_gds.stamp: $(ECO1_DIR)/2_layout.stamp $(SLICE)/13_gds.stamp FORCE
	$(call stage,$@,$(ECO1_LAYOUT).gds,$(ECO1_LAYOUT).def $(SLICE)/final.gds flow/stream_gds.py $(LAYER_MAP) $(CELL_GDS),\
	  $(STREAM_RUN) -rd def_file=$(ECO1_LAYOUT).def -rd gds_file=$(ECO1_LAYOUT).gds \
	    -rd "cell_gds=$(CELL_GDS) $(SLICE)/final.gds" \
	    -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)" > $(ECO1_DIR)/3_gds.log 2>&1)

# Setup and hold of release 1.1 and of the ECO in every sign-off mode, one
# session for each mode and corner
eco1_corner_libs = $(if $(filter fast,$(1)),LIB_FILES="$(LIB_FILES_fast)" \
                   MACRO_LIB_FILES="$(call macro_libs,$(TOP_MACROS)) $(SLICE)/ctp_slice_fast.lib")
eco1_timing_pass = env $(ECO1_ENV) $(call eco1_corner_libs,$(3)) ECO_TIMING_DB=$(1) ECO_TIMING_TAG=$(4) \
                   MODE_NAME=$(2) ECO_CORNER=$(3) $(PNR_RUN) eco/eco1_timing.tcl >> $(ECO1_DIR)/4_timing.log 2>&1
ECO1_TIMING_RUN  = rm -f $(ECO1_DIR)/4_timing.log $(ECO1_DIR)/reports/timing_*.txt && \
                   $(foreach mode,$(MODES),$(foreach corner,slow fast, \
                     $(call eco1_timing_pass,$(TOP)/final.odb,$(mode),$(corner),release_1.1) && \
                     $(call eco1_timing_pass,$(ECO1_LAYOUT).odb,$(mode),$(corner),release_1.2) &&)) \
                   cat $(ECO1_DIR)/reports/timing_*.txt > $(ECO1_DIR)/reports/timing.txt

$(ECO1_DIR)/4_timing.stamp: $(ECO1_DIR)/2_layout.stamp FORCE
	$(call stage,$@,$(ECO1_DIR)/reports/timing.txt,$(TOP)/final.odb $(ECO1_LAYOUT).odb eco/eco1_timing.tcl $(ECO1_FLOW),\
	  $(ECO1_TIMING_RUN))
	@cat $(ECO1_DIR)/reports/timing.txt

eco1: $(ECO1_DIR)/1_synth.stamp $(ECO1_DIR)/3_gds.stamp $(ECO1_DIR)/4_timing.stamp

# ----------------------------------------------------------------------------
# Bench in the simulator
# ----------------------------------------------------------------------------

# $(1) root of a patched copy
eco1_sim_sources = $(NETSIM_MACROS) $(addprefix $(1)/,$(filter %.sv,$(ECO1_SOURCES)))

# Every run of the ECO bench on the patched RTL, each in its own folder
eco1-bench: $(ECO1_DIR)/src.stamp $(NETSIM_COPIES)
	@passed=0; failed=""; \
	runs=$$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO1_SRC)/designs/ctp_top.json; printf '%s\n' $(ECO1_RUNS)); \
	while read -r plusargs; do \
	  name=eco1/$$(echo $$plusargs | tr -d + | tr ' ' ,); \
	  if $(call netsim_sim,$$name,ctp_tb,$(call eco1_sim_sources,$(ECO1_SRC)),$$plusargs); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$name"; grep -E "^ERROR" $(NETSIM_DIR)/$$name/run.log | head -3; \
	  fi; \
	  echo "$$plusargs: $$(cat $(NETSIM_DIR)/$$name/summary), $$(grep -oE '^FIGURE cycles [0-9]+' $(NETSIM_DIR)/$$name/run.log | cut -d' ' -f3) cycles, $$(cat $(NETSIM_DIR)/$$name/seconds) s"; \
	done <<< "$$runs"; \
	echo "eco1-bench: $$passed passed, $$(echo $$failed | wc -w) failed$${failed:+:$$failed}"; \
	[ -z "$$failed" ]

# ----------------------------------------------------------------------------
# DR-16 bad case
# ----------------------------------------------------------------------------

# A copy whose slice enables lag CONTROL[0] by a cycle. The DR-16 run must
# fail on it with a prefetch from slice 1.
ECO1_BAD_DIR   := $(ECO1_DIR)/dr16_bad
ECO1_BAD_PATCH := tests/cases/eco1_dr16_bad/lagging_enable.patch

eco1-dr16-bad: $(ECO1_DIR)/src.stamp $(NETSIM_COPIES)
	@rm -rf $(ECO1_BAD_DIR)
	@mkdir -p $(ECO1_BAD_DIR)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_BAD_DIR)/
	@$(call eco1_apply,$(ECO1_BAD_PATCH),$(ECO1_BAD_DIR),$(ECO1_BAD_DIR)/patch.log) || \
	  { echo "eco1-dr16-bad: the fault could not be planted"; cat $(ECO1_BAD_DIR)/patch.log; exit 1; }
	@if $(call netsim_sim,eco1/dr16_bad,ctp_tb,$(call eco1_sim_sources,$(ECO1_BAD_DIR)),+test=dr16); then \
	  echo "eco1-dr16-bad: FAIL, the DR-16 run passed an enable that lags CONTROL[0]"; exit 1; \
	fi; \
	grep -qE "^ERROR .*DR-16: slice 1 sent [1-9][0-9]* line prefetches after CONTROL" $(NETSIM_DIR)/eco1/dr16_bad/run.log || \
	  { echo "eco1-dr16-bad: FAIL, the run did not fail on a prefetch from slice 1"; \
	    grep -E "^ERROR" $(NETSIM_DIR)/eco1/dr16_bad/run.log | head -3; exit 1; }; \
	echo "eco1-dr16-bad: PASS, the DR-16 run rejected the lagging enable" \
	     "($$(grep -cE '^ERROR .*DR-16' $(NETSIM_DIR)/eco1/dr16_bad/run.log) DR-16 errors, first:" \
	     "$$(grep -m1 -oE 'DR-16: slice [0-9] sent .*' $(NETSIM_DIR)/eco1/dr16_bad/run.log)), $$(cat $(NETSIM_DIR)/eco1/dr16_bad/seconds) s"

# ----------------------------------------------------------------------------
# Own checks of release 1.2
# ----------------------------------------------------------------------------

# The own checks of the release 1.1 top, on the ECO's netlist, layout and
# sign-off run with the release 1.1 partition, each in its own folder. The
# four-state check runs on the netlists here, and the bench runs of release
# 1.2 that the sign-off command runs on RTL alone run on them too.
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks
ECO1_NETSIM_DIR := $(ECO1_DIR)/netsim
ECO1_RUN        := build/signoff/$(ECO1_NAME)
ECO1_SLICE_RUN  := build/signoff/ctp_slice
ECO1_BENCH      := $(ECO1_SRC)/tb/ctp_ref_model.sv $(ECO1_SRC)/tb/ctp_tb.sv
ECO1_CHECK_LIST := scan-top bist-netlist xcheck-netlist eco1-netlist-runs \
                   flat-timing clock-levels vt-share drc-black-boxes

# Each step runs on two threads, so that it fits beside sign-off runs. The
# flat timing script fixes its own thread count, so the sessions read a copy
# with two. The routed netlists hold filler cells, which need empty models in
# the four-state check.
ECO1_THREADS     := 2
ECO1_FLAT_SCRIPT := $(ECO1_CHECKS_DIR)/flat_timing.tcl

ECO1_CHECK_VARS = NETSIM_DIR=$(ECO1_NETSIM_DIR) NETSIM_THREADS=$(ECO1_THREADS) \
                  NETSIM_TOP_NETLIST=$(ECO1_LAYOUT).v NETSIM_SLICE_NETLIST=$(SLICE)/final.v \
                  BIST_BENCH_SOURCES="$(ECO1_BENCH)" \
                  XCHECK_DIR=$(ECO1_CHECKS_DIR)/xcheck XCHECK_THREADS=$(ECO1_THREADS) \
                  XCHECK_NETLIST="$(ECO1_LAYOUT).v $(SLICE)/final.v" XCHECK_MORE_MODELS=$(NETSIM_CELL_DIR)/empty.v \
                  CHECKS_DIR=$(ECO1_CHECKS_DIR) FLAT_SCRIPT=$(ECO1_FLAT_SCRIPT) \
                  FLAT_TOP_RUN=$(ECO1_RUN) FLAT_SLICE_RUN=$(ECO1_SLICE_RUN) \
                  DRC_TOP_DIR=$(ECO1_RUN)/drc DRC_TOP_DEF=$(ECO1_LAYOUT).def

# Inputs that each check needs. A missing one fails the check before it
# starts, since flat timing would otherwise fall back to the placed top of
# release 1.1. The DRC folder is whole only once the sign-off run has
# written its report.
ECO1_NETLISTS      = $(ECO1_LAYOUT).v $(SLICE)/final.v
ECO1_FLAT_INPUTS   = $(ECO1_RUN)/layout/final.v $(ECO1_RUN)/parasitics/SS.spef $(ECO1_RUN)/parasitics/FF.spef \
                     $(ECO1_SLICE_RUN)/layout/final.v $(ECO1_SLICE_RUN)/parasitics/SS.spef \
                     $(ECO1_SLICE_RUN)/parasitics/FF.spef $(ECO1_FLAT_SCRIPT)
ECO1_INPUTS_scan-top          = $(ECO1_NETLISTS) $(TOP)/reports/scan_chains.rpt $(SLICE)/reports/scan_chains.rpt
ECO1_INPUTS_bist-netlist      = $(ECO1_NETLISTS) $(ECO1_BENCH)
ECO1_INPUTS_xcheck-netlist    = $(ECO1_NETLISTS)
ECO1_INPUTS_eco1-netlist-runs = $(ECO1_NETLISTS) $(ECO1_BENCH)
ECO1_INPUTS_flat-timing       = $(ECO1_FLAT_INPUTS)
ECO1_INPUTS_clock-levels      = $(ECO1_FLAT_INPUTS)
ECO1_INPUTS_vt-share          = $(ECO1_RUN)/layout/final.v $(ECO1_SLICE_RUN)/layout/final.v
ECO1_INPUTS_drc-black-boxes   = $(ECO1_RUN)/report.json $(ECO1_RUN)/drc $(ECO1_LAYOUT).def $(SLICE)/final.def

# The line of a check's log that stands for it in the closing list
ECO1_SUMMARY_drc-black-boxes := windows, .* outside

.PHONY: eco1-checks eco1-netlist-runs

$(ECO1_FLAT_SCRIPT): checks/flat_timing.tcl
	@mkdir -p $(dir $@)
	@sed -E 's/^set_thread_count [0-9]+$$/set_thread_count $(ECO1_THREADS)/' $< > $@
	@grep -qx "set_thread_count $(ECO1_THREADS)" $@ || { echo "$@: no thread count to set"; rm -f $@; exit 1; }

# $(1) check: runs it alone and appends its result line to the list
define eco1_check
	log=$(ECO1_CHECKS_DIR)/logs/$(1).log; start=$$(date +%s); missing=""; \
	for input in $(ECO1_INPUTS_$(1)); do [ -e $$input ] || missing="$$missing $$input"; done; \
	if [ -n "$$missing" ]; then \
	  echo "$(1): cannot run, missing$$missing" > $$log; code=missing; \
	else \
	  code=0; $(MAKE) --no-print-directory -j1 $(1) $(ECO1_CHECK_VARS) > $$log 2>&1 || code=$$?; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	lines=$$(grep -vE "^make(\[[0-9]+\])?: " $$log || true); \
	summary=$$(grep -E '$(or $(ECO1_SUMMARY_$(1)),.)' <<< "$$lines" | tail -1 || true); \
	[ -n "$$summary" ] || summary=$$(tail -1 <<< "$$lines"); \
	if [ "$$code" = 0 ]; then result=PASS; passed=$$((passed + 1)); \
	else result=FAIL; failed=$$((failed + 1)); failures="$$failures $(1)"; fi; \
	printf '%-18s %s %5d s  %s\n' $(1) $$result $$seconds "$$summary" | tee -a $(ECO1_CHECKS_DIR)/results.txt;
endef

eco1-checks: $(ECO1_FLAT_SCRIPT)
	@mkdir -p $(ECO1_CHECKS_DIR)/logs
	@rm -f $(ECO1_CHECKS_DIR)/results.txt
	@passed=0; failed=0; failures=""; \
	$(foreach check,$(ECO1_CHECK_LIST),$(call eco1_check,$(check))) \
	[ -z "$$failures" ] || echo "failed checks:$$failures, logs in $(ECO1_CHECKS_DIR)/logs"; \
	echo "$$passed passed, $$failed failed" | tee -a $(ECO1_CHECKS_DIR)/results.txt; \
	[ $$failed -eq 0 ]

# The runs of release 1.2 beyond the design description's twelve, on the
# ECO's netlist with the release 1.1 partition
ECO1_NETLIST_SOURCES = $(ECO1_LAYOUT).v $(NETSIM_SLICE_NETLIST) $(NETSIM_MACROS) $(ECO1_BENCH)

eco1-netlist-runs: $(NETSIM_COPIES)
	@passed=0; failed=""; \
	for plusargs in $(ECO1_RUNS); do \
	  name=eco1_netlist/$${plusargs#+test=}; \
	  if $(call netsim_sim,$$name,ctp_tb,$(ECO1_NETLIST_SOURCES),$$plusargs); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $${plusargs#+test=}"; { grep -E "^(ERROR|FAIL) " $(NETSIM_DIR)/$$name/run.log | head -3 || true; }; \
	  fi; \
	  echo "$$plusargs: $$(cat $(NETSIM_DIR)/$$name/summary)," \
	       "$$(grep -oE '^FIGURE cycles [0-9]+' $(NETSIM_DIR)/$$name/run.log | cut -d' ' -f3) cycles, $$(cat $(NETSIM_DIR)/$$name/seconds) s"; \
	done; \
	echo "eco1-netlist-runs: $$passed of $(words $(ECO1_RUNS)) runs pass on $(notdir $(ECO1_LAYOUT).v)$${failed:+, failed:$$failed}"; \
	[ -z "$$failed" ]
