# ============================================================================
# eco1.mk  ECO 1 sources, bench runs and the DR-16 bad case
# ============================================================================

# The released RTL, bench and design description stay as they are. ECO 1
# (release 1.2) is a patch applied to a copy of them in build/eco1/src, which
# its own sign-off configuration reads.

.PHONY: eco1-src eco1-bench eco1-dr16-bad bench-eco1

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
