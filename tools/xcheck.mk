# ============================================================================
# xcheck.mk  Four-state simulation of the top's control outputs
# ============================================================================

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad

SIM_RUN        ?= poppy sim
XCHECK_DIR     ?= build/checks/xcheck
XCHECK_BENCH   := tests/xcheck/ctp_xcheck_tb.sv
XCHECK_RTL      = $(TOP_RTL)
XCHECK_MACROS  := $(sort $(wildcard tb/macros/*.sv))
XCHECK_SEED    ?= 1
XCHECK_OUTPUTS := 8
XCHECK_THREADS ?=

# Netlists of the top and of the partition, for example
# XCHECK_NETLIST="build/flow/ctp_top/synth/ctp_top.v build/flow/ctp_slice/synth/ctp_slice.v"
XCHECK_NETLIST ?=

# The bad case swaps in a bridge whose ready flop has no reset.
XCHECK_BAD     := tests/cases/xcheck_bad/ctp_apb_bridge.sv
XCHECK_BAD_RTL  = $(filter-out %/$(notdir $(XCHECK_BAD)),$(XCHECK_RTL)) $(XCHECK_BAD)

CELL_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
GATE_MODEL     := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RVT_MODELS     := $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v))
XCHECK_MORE_MODELS ?=
NETLIST_MODELS  = $(RVT_MODELS) $(XCHECK_MORE_MODELS)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1) run name, $(2) sources, $(3) library files, $(4) more options.
# The run log must end in the summary line of the bench.
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(2) $(addprefix -v ,$(3)) $(4) > $(XCHECK_DIR)/$(1).f
	@code=0; $(SIM_RUN) -f $(XCHECK_DIR)/$(1).f --top ctp_xcheck_tb --seed $(XCHECK_SEED) \
	  $(if $(XCHECK_THREADS),--threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)) \
	  > $(XCHECK_DIR)/$(1).log 2>&1 || code=$$?; \
	  grep -E "^FAIL " $(XCHECK_DIR)/$(1).log || true; \
	  summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(XCHECK_DIR)/$(1).log | tail -1 || true); \
	  echo "$(1): $${summary:-no summary line} (exit $$code)"; \
	  echo "$$summary" > $(XCHECK_DIR)/$(1).summary; \
	  [ $$code -eq 0 ] && [ "$$summary" = "$(XCHECK_OUTPUTS) passed, 0 failed" ] || \
	    { echo "$(1): failed, see $(XCHECK_DIR)/$(1).log"; exit 1; }
endef

xcheck: xcheck-rtl $(if $(XCHECK_NETLIST),xcheck-netlist)

xcheck-rtl:
	$(call xcheck_run,rtl,$(XCHECK_RTL) $(XCHECK_MACROS) $(XCHECK_BENCH),$(GATE_MODEL))

# The kit has models of the RVT cells only. The LVT and SLVT cells behave
# alike, so renamed copies are written beside the run.
xcheck-netlist:
	@mkdir -p $(XCHECK_DIR)/cells
	@for vt in L SL; do \
	  for model in $(NETLIST_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	$(call xcheck_run,netlist,$(XCHECK_NETLIST) $(XCHECK_MACROS) $(XCHECK_BENCH),\
	  $(NETLIST_MODELS) $(foreach vt,L SL,$(patsubst $(CELL_MODELS)/%.v,$(XCHECK_DIR)/cells/%_$(vt).v,$(NETLIST_MODELS))),-nospecify)

# The check must find the unknown apb_pready of the bad case.
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck-rtl \
	  XCHECK_RTL="$(XCHECK_BAD_RTL)" XCHECK_DIR=$(XCHECK_DIR)/bad > /dev/null 2>&1
	@grep -q "^FAIL apb_pready " $(XCHECK_DIR)/bad/rtl.log
	@echo "xcheck-bad: $$(cat $(XCHECK_DIR)/bad/rtl.summary), the unknown apb_pready was found, as it must be"
