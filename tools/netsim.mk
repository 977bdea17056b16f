# ============================================================================
# netsim.mk  Scan shift and BIST simulations of the final netlists
# ============================================================================

.PHONY: netsim netsim-bad scan-slice scan-top bist-netlist bist-netlist-macros scan-slice-bad scan-top-bad \
        bist-netlist-bad disable-netlist-runs disable-netlist-runs-bad

NETSIM_RUN     ?= poppy sim
NETSIM_THREADS ?= 3
NETSIM_OPTIONS ?= --timescale 1ns/1ps --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) -nospecify
NETSIM_DIR     ?= build/netsim

# The partition's routed netlist, and the top's routed netlist once it is
# built, else its placed one (same ports and chains)
NETSIM_SLICE_NETLIST ?= $(SLICE)/final.v
NETSIM_TOP_NETLIST   ?= $(firstword $(wildcard $(TOP)/final.v) $(TOP)/7_detail.v)
NETSIM_SLICE_CHAINS  ?= $(SLICE)/reports/scan_chains.rpt
NETSIM_TOP_CHAINS    ?= $(TOP)/reports/scan_chains.rpt
NETSIM_MACROS        := $(sort $(wildcard tb/macros/*.sv))

# One tag array of partition 2 (way 1), fail bit 9 x 2 + 5 + 1
BIST_FAULT_MACRO := fakeram7_64x28
BIST_FAULT_PATH  := u_slice2.u_tag_cache.g_tag[1].
BIST_FAULT_BIT   := 24

# Every macro of a partition and of the top, as model:instance path:fail bit,
# the bit counted from 9p in partition p
BIST_SLICE_MACROS := fakeram_256x64:u_counter_table.:0 \
                     fakeram_256x64:u_tag_cache.g_bank[0].:1 fakeram_256x64:u_tag_cache.g_bank[1].:2 \
                     fakeram_256x64:u_tag_cache.g_bank[2].:3 fakeram_256x64:u_tag_cache.g_bank[3].:4 \
                     fakeram7_64x28:u_tag_cache.g_tag[0].:5  fakeram7_64x28:u_tag_cache.g_tag[1].:6 \
                     fakeram7_64x28:u_tag_cache.g_tag[2].:7  fakeram7_64x28:u_tag_cache.g_tag[3].:8
BIST_TOP_MACROS   := fakeram7_256x32:u_walker.u_filter.:36 fakeregfile_128x64:u_walker.u_fill_buffer.:37

# Bad cases
SCAN_BAD_CUT_CHAIN   := 3
SCAN_BAD_OPEN_GATE   := 6
SCAN_BAD_CHAINS      := $(NETSIM_DIR)/scan_chains_bad.rpt
SCAN_BAD_TOP_FAILS   := 5 13 21 29
netsim_comma         := ,

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has models of the RVT cells only, so renamed copies stand in for
# the LVT and SLVT cells. Filler cells have empty models.
NETSIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
NETSIM_RVT      := $(sort $(wildcard $(NETSIM_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(NETSIM_CELL_DIR)/empty.v
NETSIM_COPIES   := $(foreach vt,L SL,$(patsubst $(NETSIM_CELL_DIR)/%.v,$(NETSIM_DIR)/cells/%_$(vt).v,$(NETSIM_RVT)))
NETSIM_CELLS     = $(NETSIM_RVT) $(NETSIM_COPIES)

$(NETSIM_DIR)/cells/%_L.v: $(NETSIM_CELL_DIR)/%.v
	@mkdir -p $(dir $@)
	@sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" $< > $@

$(NETSIM_DIR)/cells/%_SL.v: $(NETSIM_CELL_DIR)/%.v
	@mkdir -p $(dir $@)
	@sed "s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g" $< > $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) bench top, $(3) sources, $(4) options and plusargs.
# The status is 0 only when the simulator exits 0 and the bench's last
# summary line says PASS. The summary and the run time are kept beside the
# log.
define netsim_sim
	mkdir -p $(NETSIM_DIR)/$(1); \
	for file in $(filter %.v,$(3)); do \
	  [ -f $$file ] || { echo "$$file is missing (make netlists)"; exit 1; }; \
	done; \
	printf '%s\n' $(3) $(addprefix -v ,$(NETSIM_CELLS)) > $(NETSIM_DIR)/$(1)/run.f; \
	start=$$(date +%s.%N); code=0; \
	$(NETSIM_RUN) -f $(NETSIM_DIR)/$(1)/run.f --top $(2) $(NETSIM_OPTIONS) $(4) \
	  > $(NETSIM_DIR)/$(1)/run.log 2>&1 || code=$$?; \
	echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(NETSIM_DIR)/$(1)/seconds; \
	grep -E "^(SCAN|BIST) (PASS|FAIL) |^BENCH (PASS|FAIL)" $(NETSIM_DIR)/$(1)/run.log | tail -1 \
	  > $(NETSIM_DIR)/$(1)/summary || true; \
	[ $$code -eq 0 ] && grep -qE "^(SCAN|BIST|BENCH) PASS" $(NETSIM_DIR)/$(1)/summary
endef

# $(1) run folder: the summary's figures and the run time
netsim_figures = $$(sed -E 's/^(SCAN|BIST|BENCH) (PASS|FAIL) ?//' $(NETSIM_DIR)/$(1)/summary), $$(cat $(NETSIM_DIR)/$(1)/seconds) s

# $(1) run folder, $(2) chain reports for the generator, $(3) scan ports
define chain_table
	mkdir -p $(NETSIM_DIR)/$(1); \
	python3 scripts/scan_chain_include.py $(addprefix --report ,$(2)) --ports $(3) \
	  --out $(NETSIM_DIR)/$(1)/scan_chains.svh
endef

SCAN_SLICE_SOURCES = $(NETSIM_SLICE_NETLIST) $(NETSIM_MACROS) tb/netlist/ctp_scan_tb.sv
SCAN_TOP_SOURCES   = $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(NETSIM_MACROS) tb/netlist/ctp_scan_tb.sv
SCAN_TOP_REPORTS   = $(NETSIM_TOP_CHAINS) $(NETSIM_SLICE_CHAINS):0,8,16,24
BIST_SOURCES       = $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(NETSIM_MACROS)
BIST_BENCH_SOURCES ?= tb/ctp_ref_model.sv tb/ctp_tb.sv

netsim: scan-slice scan-top bist-netlist
netsim-bad: scan-slice-bad scan-top-bad bist-netlist-bad

scan-slice: $(NETSIM_COPIES)
	@$(call chain_table,scan_slice,$(NETSIM_SLICE_CHAINS),8)
	@if $(call netsim_sim,scan_slice,ctp_scan_tb,$(SCAN_SLICE_SOURCES),+incdir+$(NETSIM_DIR)/scan_slice); then \
	  echo "scan-slice: PASS $(call netsim_figures,scan_slice)"; \
	else \
	  grep -E "^FAIL " $(NETSIM_DIR)/scan_slice/run.log | head -8 || true; \
	  echo "scan-slice: FAIL, see $(NETSIM_DIR)/scan_slice/run.log"; exit 1; \
	fi

scan-top: $(NETSIM_COPIES)
	@$(call chain_table,scan_top,$(SCAN_TOP_REPORTS),40)
	@if $(call netsim_sim,scan_top,ctp_scan_tb,$(SCAN_TOP_SOURCES),+incdir+$(NETSIM_DIR)/scan_top +define+SCAN_LEVEL_TOP); then \
	  echo "scan-top: PASS $(call netsim_figures,scan_top) ($(notdir $(NETSIM_TOP_NETLIST)))"; \
	else \
	  grep -E "^FAIL " $(NETSIM_DIR)/scan_top/run.log | head -8 || true; \
	  echo "scan-top: FAIL, see $(NETSIM_DIR)/scan_top/run.log"; exit 1; \
	fi

# March C- without traffic, then with one stuck bit in one macro, then the
# top-level bench's BIST run, with traffic, on the same netlists
bist-netlist: $(NETSIM_COPIES)
	@failed=""; \
	$(call netsim_sim,bist,ctp_bist_tb,$(BIST_SOURCES) tb/netlist/ctp_bist_tb.sv,) || failed="$$failed bist"; \
	$(call netsim_sim,bist_fault,ctp_bist_tb,$(BIST_SOURCES) tb/netlist/ctp_bist_tb.sv,\
	  +macro_fault=$(BIST_FAULT_MACRO) '+macro_fault_path=$(BIST_FAULT_PATH)' +expect_fail_bit=$(BIST_FAULT_BIT)) \
	  || failed="$$failed bist_fault"; \
	$(call netsim_sim,bist_bench,ctp_tb,$(BIST_SOURCES) $(BIST_BENCH_SOURCES),+test=bist +seed=1) \
	  || failed="$$failed bist_bench"; \
	for run in $$failed; do grep -E "^FAIL " $(NETSIM_DIR)/$$run/run.log | head -5; done; \
	result=$$([ -z "$$failed" ] && echo PASS || echo FAIL); \
	echo "bist-netlist: $$result all pass: $(call netsim_figures,bist); fault bit $(BIST_FAULT_BIT):" \
	     "$(call netsim_figures,bist_fault); bench run with traffic:" \
	     "$$(grep -oE 'reopened at \+[0-9]+ cycles' $(NETSIM_DIR)/bist_bench/run.log | head -1)," \
	     "$$(grep -oE '^FIGURE cycles [0-9]+' $(NETSIM_DIR)/bist_bench/run.log | cut -d' ' -f3) cycles simulated," \
	     "$$(cat $(NETSIM_DIR)/bist_bench/seconds) s"; \
	[ -z "$$failed" ] || { echo "bist-netlist: failed runs:$$failed, logs in $(NETSIM_DIR)"; exit 1; }

# One run for each of the 38 macros with a stuck bit in it alone, about
# 90 s in all
bist-netlist-macros: $(NETSIM_COPIES)
	@passed=0; failed=""; \
	for entry in $(foreach p,0 1 2 3,$(foreach macro,$(BIST_SLICE_MACROS),'$(p):$(macro)')) \
	             $(foreach macro,$(BIST_TOP_MACROS),'top:$(macro)'); do \
	  IFS=: read place macro path bit <<< "$$entry"; \
	  if [ $$place != top ]; then path=u_slice$$place.$$path; bit=$$((9 * place + bit)); fi; \
	  if $(call netsim_sim,bist_macros/$$bit,ctp_bist_tb,$(BIST_SOURCES) tb/netlist/ctp_bist_tb.sv,\
	       +macro_fault=$$macro "+macro_fault_path=$$path" +expect_fail_bit=$$bit); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$bit"; grep -E "^FAIL " $(NETSIM_DIR)/bist_macros/$$bit/run.log | head -3; \
	  fi; \
	done; \
	echo "bist-netlist-macros: $$([ -z "$$failed" ] && echo PASS || echo FAIL) $$passed of 38 macros read" \
	     "exactly their own fail bit over APB and the TAP$${failed:+, wrong for bits$$failed}"; \
	[ -z "$$failed" ]

# ----------------------------------------------------------------------------
# Bad cases: each target passes only when the bench rejects its input
# ----------------------------------------------------------------------------

# $(1) run folder: the chains named by the bench's FAIL lines
failed_chains = $$(grep -oE "^FAIL chain [0-9]+" $(NETSIM_DIR)/$(1)/run.log | awk '{ print $$3 }' | sort -nu | xargs)

# A copy of the partition with one scan link tied to 0 and one output gate
# held open
scan-slice-bad: $(NETSIM_COPIES)
	@mkdir -p $(NETSIM_DIR)/scan_slice_bad
	@python3 scripts/cut_scan_link.py --netlist $(NETSIM_SLICE_NETLIST) --module ctp_slice \
	  --cut-chain $(SCAN_BAD_CUT_CHAIN) --open-gate $(SCAN_BAD_OPEN_GATE) \
	  --out $(NETSIM_DIR)/scan_slice_bad/ctp_slice.v > $(NETSIM_DIR)/scan_slice_bad/edit.log
	@$(call chain_table,scan_slice_bad,$(NETSIM_SLICE_CHAINS),8)
	@if $(call netsim_sim,scan_slice_bad,ctp_scan_tb,$(NETSIM_DIR)/scan_slice_bad/ctp_slice.v $(NETSIM_MACROS) \
	      tb/netlist/ctp_scan_tb.sv,+incdir+$(NETSIM_DIR)/scan_slice_bad); then \
	  echo "scan-slice-bad: FAIL, the bench passed a netlist with a cut chain"; exit 1; \
	fi; \
	chains="$(call failed_chains,scan_slice_bad)"; \
	grep -qE "^FAIL chain $(SCAN_BAD_CUT_CHAIN): walking one came out after -1 edges" $(NETSIM_DIR)/scan_slice_bad/run.log && \
	grep -qE "^FAIL chain $(SCAN_BAD_OPEN_GATE): scan_out 1 with scan_en low" $(NETSIM_DIR)/scan_slice_bad/run.log && \
	[ "$$chains" = "$(SCAN_BAD_CUT_CHAIN) $(SCAN_BAD_OPEN_GATE)" ] || \
	  { echo "scan-slice-bad: FAIL, chains rejected: '$$chains', expected '$(SCAN_BAD_CUT_CHAIN) $(SCAN_BAD_OPEN_GATE)'"; exit 1; }; \
	echo "scan-slice-bad: PASS, rejected chain $(SCAN_BAD_CUT_CHAIN) (link cut, walking one lost," \
	     "$$(grep -oE "^chain $(SCAN_BAD_CUT_CHAIN): .* [0-9]+ mismatches" $(NETSIM_DIR)/scan_slice_bad/run.log | grep -oE "[0-9]+ mismatches"))" \
	     "and chain $(SCAN_BAD_OPEN_GATE) (scan_out 1 with scan_en low), $$(cat $(NETSIM_DIR)/scan_slice_bad/seconds) s"

# The top with a partition chain report that gives chain 5 one flop too few
# The partition's own report with chain 5 one flop short, made afresh from
# the report of each stitch
$(SCAN_BAD_CHAINS): $(NETSIM_SLICE_CHAINS) tests/cases/scan_chains_bad/make_bad.py
	@mkdir -p $(dir $@)
	@python3 tests/cases/scan_chains_bad/make_bad.py $< $@

scan-top-bad: $(NETSIM_COPIES) $(SCAN_BAD_CHAINS)
	@$(call chain_table,scan_top_bad,$(NETSIM_TOP_CHAINS) $(SCAN_BAD_CHAINS):0$(netsim_comma)8$(netsim_comma)16$(netsim_comma)24,40)
	@if $(call netsim_sim,scan_top_bad,ctp_scan_tb,$(SCAN_TOP_SOURCES),+incdir+$(NETSIM_DIR)/scan_top_bad +define+SCAN_LEVEL_TOP); then \
	  echo "scan-top-bad: FAIL, the bench passed a wrong chain length"; exit 1; \
	fi; \
	chains="$(call failed_chains,scan_top_bad)"; \
	length_fails=$$(grep -E "^FAIL chain [0-9]+: walking one came out after [0-9]+ edges, report says" \
	  $(NETSIM_DIR)/scan_top_bad/run.log); \
	[ "$$chains" = "$(SCAN_BAD_TOP_FAILS)" ] && [ $$(echo "$$length_fails" | wc -l) -eq 4 ] || \
	  { echo "scan-top-bad: FAIL, chains rejected: '$$chains', expected '$(SCAN_BAD_TOP_FAILS)'"; exit 1; }; \
	echo "scan-top-bad: PASS, rejected chains $$chains ($$(echo "$$length_fails" | head -1 | \
	  sed -E 's/.*after ([0-9]+) edges, report says ([0-9]+)/\1 flops against a report of \2/'))," \
	  "$$(cat $(NETSIM_DIR)/scan_top_bad/seconds) s"

# The stuck bit of bist-netlist, with the bench told to expect all pass
bist-netlist-bad: $(NETSIM_COPIES)
	@if $(call netsim_sim,bist_bad,ctp_bist_tb,$(BIST_SOURCES) tb/netlist/ctp_bist_tb.sv,\
	      +macro_fault=$(BIST_FAULT_MACRO) '+macro_fault_path=$(BIST_FAULT_PATH)'); then \
	  echo "bist-netlist-bad: FAIL, the bench passed a run with a stuck bit"; exit 1; \
	fi; \
	grep -qE "^FAIL BIST_FAIL over APB" $(NETSIM_DIR)/bist_bad/run.log && \
	  grep -qE "^FAIL BIST_STATUS over the TAP" $(NETSIM_DIR)/bist_bad/run.log || \
	  { echo "bist-netlist-bad: FAIL, the stuck bit was not seen over both APB and the TAP"; exit 1; }; \
	echo "bist-netlist-bad: PASS, rejected fail bits $$(grep -oE "fail bits [0-9a-f]+" $(NETSIM_DIR)/bist_bad/run.log | tail -1 | cut -d' ' -f3)" \
	     "over APB and the TAP against all pass, $$(cat $(NETSIM_DIR)/bist_bad/seconds) s"

# ----------------------------------------------------------------------------
# Per-slice prefetch disables on the final netlists
# ----------------------------------------------------------------------------

# The four bench runs of the per-slice disables and the DR-16 writes stand
# outside the design description's twelve, so the sign-off command runs them
# on RTL alone. They run here on the final netlists at the period that the
# layout is closed at.
DISABLE_RUNS          := +test=slice_disable +test=control_fields +test=disable_during_send +test=dr16
DISABLE_PERIOD_NS     ?= 1.052
DISABLE_TOP_NETLIST   ?= $(TOP)/final.v
DISABLE_SLICE_NETLIST ?= $(SLICE)/final.v
DISABLE_BENCH         ?= tb/ctp_ref_model.sv tb/ctp_tb.sv
DISABLE_BAD_DIR        = $(NETSIM_DIR)/disable_bad

# $(1) top netlist
disable_sources = $(1) $(DISABLE_SLICE_NETLIST) $(NETSIM_MACROS) $(DISABLE_BENCH)

disable-netlist-runs: $(NETSIM_COPIES)
	@passed=0; failed=""; \
	for plusargs in $(DISABLE_RUNS); do \
	  name=disable/$${plusargs#+test=}; \
	  if $(call netsim_sim,$$name,ctp_tb,$(call disable_sources,$(DISABLE_TOP_NETLIST)),$$plusargs +period_ns=$(DISABLE_PERIOD_NS)); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $${plusargs#+test=}"; { grep -E "^(ERROR|FAIL) " $(NETSIM_DIR)/$$name/run.log | head -3 || true; }; \
	  fi; \
	  echo "$$plusargs: $$(cat $(NETSIM_DIR)/$$name/summary)," \
	       "$$(grep -oE '^FIGURE cycles [0-9]+' $(NETSIM_DIR)/$$name/run.log | cut -d' ' -f3) cycles, $$(cat $(NETSIM_DIR)/$$name/seconds) s"; \
	done; \
	echo "disable-netlist-runs: $$passed of $(words $(DISABLE_RUNS)) runs pass on $(DISABLE_TOP_NETLIST) and" \
	     "$(DISABLE_SLICE_NETLIST) at $(DISABLE_PERIOD_NS) ns$${failed:+, failed:$$failed}"; \
	[ -z "$$failed" ]

# A copy of the final top whose slice 1 enable lags CONTROL[0] by a cycle.
# The DR-16 run must fail on it with prefetches from slice 1 alone.
disable-netlist-runs-bad: $(NETSIM_COPIES)
	@mkdir -p $(DISABLE_BAD_DIR)
	@python3 tests/cases/disable_netlist_bad/lagging_enable.py --netlist $(DISABLE_TOP_NETLIST) --slice u_slice1 \
	  --out $(DISABLE_BAD_DIR)/ctp_top.v > $(DISABLE_BAD_DIR)/plant.log 2>&1 || \
	  { cat $(DISABLE_BAD_DIR)/plant.log; echo "disable-netlist-runs-bad: FAIL, the fault could not be planted"; exit 1; }
	@if $(call netsim_sim,disable_bad/dr16,ctp_tb,$(call disable_sources,$(DISABLE_BAD_DIR)/ctp_top.v),+test=dr16 +period_ns=$(DISABLE_PERIOD_NS)); then \
	  echo "disable-netlist-runs-bad: FAIL, the DR-16 run passed an enable that lags CONTROL[0]"; exit 1; \
	fi; \
	log=$(NETSIM_DIR)/disable_bad/dr16/run.log; \
	grep -qE "^ERROR .*DR-16: slice 1 sent [1-9][0-9]* line prefetches after CONTROL" $$log || \
	  { echo "disable-netlist-runs-bad: FAIL, the run did not fail on a prefetch from slice 1"; \
	    grep -E "^(ERROR|FAIL) " $$log | head -3; exit 1; }; \
	! grep -qE "^ERROR .*DR-16: slice [023] " $$log || \
	  { echo "disable-netlist-runs-bad: FAIL, the run blamed another slice"; grep -E "^ERROR .*DR-16" $$log | head -3; exit 1; }; \
	echo "disable-netlist-runs-bad: PASS, the DR-16 run rejected the lagging enable of slice 1" \
	     "($$(grep -cE '^ERROR .*DR-16' $$log) DR-16 errors, first: $$(grep -m1 -oE 'DR-16: slice 1 sent .*' $$log))," \
	     "$$(cat $(NETSIM_DIR)/disable_bad/dr16/seconds) s"
