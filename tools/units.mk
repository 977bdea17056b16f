# ============================================================================
# units.mk  Unit benches of the RTL in the simulator
# ============================================================================

# Each bench in tb/unit passes when the simulator exits with 0, the log holds
# no error message and the bench's closing line is there. Any other outcome,
# a missing closing line included, fails the bench.

.PHONY: units units-bad

UNITS_DIR     ?= build/checks/units
UNIT_SEED     ?= 1
UNIT_MACROS   := $(sort $(wildcard tb/macros/*.sv))
UNIT_RTL      ?= $(TOP_RTL) $(UNIT_MACROS)
UNIT_BENCHES  := control counter_table march ranker slice walker

# The line that closes a passing run of each bench, as an extended regular
# expression for the whole line
unit_pass_control       := BENCH PASS
unit_pass_counter_table := PASS ctp_counter_table_tb
unit_pass_march         := PASS ctp_march_tb
unit_pass_ranker        := PASS ctp_ranker_tb
unit_pass_slice         := 1 passed, 0 failed
unit_pass_walker        := walker: [0-9]+ passed, 0 failed

# The clock gate cell of the kit is read from its model.
unit-%:
	@mkdir -p $(UNITS_DIR)
	@[ -n "$(unit_pass_$*)" ] || { echo "unit $*: no closing line is set for this bench"; exit 1; }
	@printf '%s\n' $(UNIT_RTL) -v $(GATE_MODEL) tb/unit/ctp_$*_tb.sv > $(UNITS_DIR)/$*.f
	@code=0; $(SIM_RUN) -f $(UNITS_DIR)/$*.f --top ctp_$*_tb --seed $(UNIT_SEED) \
	  > $(UNITS_DIR)/$*.log 2>&1 || code=$$?; \
	  errors=$$(grep -c "^ERROR" $(UNITS_DIR)/$*.log || true); \
	  closing=$$(grep -E -x "$(unit_pass_$*)" $(UNITS_DIR)/$*.log | tail -1 || true); \
	  if [ $$code -eq 0 ] && [ "$$errors" -eq 0 ] && [ -n "$$closing" ]; then \
	    echo "unit $*: passed ($$closing)"; \
	  else \
	    grep "^ERROR" $(UNITS_DIR)/$*.log | head -5; \
	    echo "unit $*: FAILED, exit $$code, $$errors error messages, closing line $${closing:-missing}; see $(UNITS_DIR)/$*.log"; \
	    exit 1; \
	  fi

units:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-$$bench || failed="$$failed $$bench"; \
	done; \
	if [ -z "$$failed" ]; then echo "units: $(words $(UNIT_BENCHES)) of $(words $(UNIT_BENCHES)) benches passed"; \
	else echo "units: failed:$$failed"; exit 1; fi

# The bad case plants a fault in a copy of the counter table: its aging
# interval ends one cycle late. The counter table bench must fail on its
# aging rate check.
UNITS_BAD_DIR := $(UNITS_DIR)/bad
UNITS_BAD_RTL := $(UNITS_BAD_DIR)/ctp_counter_table.sv

units-bad:
	@rm -rf $(UNITS_BAD_DIR)
	@mkdir -p $(UNITS_BAD_DIR)
	@sed 's/age_timer_next >= cfg_age_interval/age_timer_next > cfg_age_interval/' \
	  rtl/slice/ctp_counter_table.sv > $(UNITS_BAD_RTL)
	@! cmp -s rtl/slice/ctp_counter_table.sv $(UNITS_BAD_RTL) || \
	  { echo "units-bad: the fault could not be planted"; exit 1; }
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-counter_table \
	  UNIT_RTL="$(filter-out %/ctp_counter_table.sv,$(TOP_RTL)) $(UNITS_BAD_RTL) $(UNIT_MACROS)" \
	  UNITS_DIR=$(UNITS_BAD_DIR) > $(UNITS_BAD_DIR)/make.log 2>&1
	@grep -q "^ERROR: .*aging rate:" $(UNITS_BAD_DIR)/counter_table.log || \
	  { echo "units-bad: the bench did not fail on its aging rate check"; tail -5 $(UNITS_BAD_DIR)/make.log; exit 1; }
	@echo "units-bad: $$(grep -c '^ERROR: .*aging rate:' $(UNITS_BAD_DIR)/counter_table.log) aging rate errors on the planted fault, as there must be"
