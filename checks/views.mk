# ============================================================================
# views.mk  Checks of the hand-off views and run excerpts
# ============================================================================

.PHONY: check-views check-views-bad run-excerpt-bad

VIEWS_OUT    ?= build/checks/views
VIEWS_LEVELS := ctp_slice ctp_top
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift capture bist

# Hand-off constraints of both speed grades, by the suffix of their names
VIEWS_GRADES     := 850 950
VIEWS_SUFFIX_850 :=
VIEWS_SUFFIX_950 := _950

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

VIEWS_DIR_ctp_slice ?= $(SLICE)
VIEWS_DIR_ctp_top   ?= $(TOP)

define views_inputs
VIEWS_LEF_$(1)     ?= $$(VIEWS_DIR_$(1))/$(1).lef
VIEWS_DEF_$(1)     ?= $$(VIEWS_DIR_$(1))/final.def
VIEWS_NETLIST_$(1) ?= $$(VIEWS_DIR_$(1))/final.v
VIEWS_SPEF_$(1)    ?= $$(VIEWS_DIR_$(1))/$(1)_slow.spef
VIEWS_SDCS_$(1)    ?= $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),\
                        $$(VIEWS_DIR_$(1))/handoff/$(1)_$(mode)$(VIEWS_SUFFIX_$(grade)).sdc))
$(foreach corner,$(VIEWS_CORNERS),
VIEWS_LIB_$(1)_$(corner) ?= $$(VIEWS_DIR_$(1))/$(1)_$(corner).lib
VIEWS_SPEF_$(1)_$(corner) ?= $$(VIEWS_DIR_$(1))/$(1)_$(corner).spef)
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_inputs,$(level))))

# Cells whose pins give each net its drivers and loads
VIEWS_CELL_LEFS_ctp_slice = $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))
VIEWS_CELL_LEFS_ctp_top   = $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(VIEWS_LEF_ctp_slice)

# The kit's corner that each view must name
VIEWS_KIT_LIB_slow    = $(firstword $(filter %.lib,$(LIB_FILES)))
VIEWS_KIT_LIB_typical = $(firstword $(filter %.lib,$(LIB_FILES_typical)))
VIEWS_KIT_LIB_fast    = $(firstword $(filter %.lib,$(LIB_FILES_fast)))

views_files = $(VIEWS_LEF_$(1)) $(VIEWS_DEF_$(1)) $(VIEWS_NETLIST_$(1)) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIB_$(1)_$(corner)) $(VIEWS_KIT_LIB_$(corner)) $(VIEWS_SPEF_$(1)_$(corner))) \
              $(VIEWS_CELL_LEFS_$(1))

# $(1) level, $(2) LEF, $(3) folder of the three Liberty views or empty, $(4) SPEF
views_lef     = lef --lef $(2) --def $(VIEWS_DEF_$(1))
views_liberty = liberty --level $(1) --netlist $(VIEWS_NETLIST_$(1)) --def $(VIEWS_DEF_$(1)) \
                $(foreach corner,$(VIEWS_CORNERS),--kit-lib $(corner)=$(VIEWS_KIT_LIB_$(corner)) \
                  --lib $(corner)=$(if $(3),$(3)/$(1)_$(corner).lib,$(VIEWS_LIB_$(1)_$(corner))))
views_spef    = spef --spef $(4) --netlist $(VIEWS_NETLIST_$(1)) --cell-lef $(VIEWS_CELL_LEFS_$(1))
views_sdc     = sdc --level $(1) --def $(VIEWS_DEF_$(1)) --sdc $(2)

# ----------------------------------------------------------------------------
# Views of both levels
# ----------------------------------------------------------------------------

# Each level's LEF, Liberty and the SPEF of each corner are read against its
# own DEF and netlist, and the SDC of each mode and grade against its DEF's
# ports. A missing SDC is a fault of the SDC check. Every check runs, and
# the target fails if any of them fails.
check-views:
	@mkdir -p $(VIEWS_OUT)
	@missing=""; \
	for file in $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level))); do \
	  test -s $$file || missing="$$missing $$file"; \
	done; \
	test -z "$$missing" || { echo "check-views: missing inputs:$$missing"; exit 1; }
	@failed=""; \
	$(foreach level,$(VIEWS_LEVELS), \
	  python3 checks/check_views.py $(call views_lef,$(level),$(VIEWS_LEF_$(level))) \
	    > $(VIEWS_OUT)/$(level)_lef.log || failed="$$failed $(level)/lef"; \
	  python3 checks/check_views.py $(call views_liberty,$(level),,) \
	    > $(VIEWS_OUT)/$(level)_liberty.log || failed="$$failed $(level)/liberty"; \
	  $(foreach corner,$(VIEWS_CORNERS), \
	    python3 checks/check_views.py $(call views_spef,$(level),,,$(VIEWS_SPEF_$(level)_$(corner))) \
	      > $(VIEWS_OUT)/$(level)_spef_$(corner).log || failed="$$failed $(level)/spef_$(corner)";) \
	  python3 checks/check_views.py $(call views_sdc,$(level),$(VIEWS_SDCS_$(level))) \
	    > $(VIEWS_OUT)/$(level)_sdc.log || failed="$$failed $(level)/sdc"; \
	  sed 's/^/$(level) /' $(VIEWS_OUT)/$(level)_lef.log $(VIEWS_OUT)/$(level)_liberty.log \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(level)_spef_$(corner).log) $(VIEWS_OUT)/$(level)_sdc.log;) \
	test -z "$$failed" || { echo "check-views: failed:$$failed"; exit 1; }; \
	echo "check-views: LEF, Liberty, SPEF and the SDC of $(words $(VIEWS_MODES)) modes at $(words $(VIEWS_GRADES)) grades" \
	     "of $(VIEWS_LEVELS) agree with their databases"

# ----------------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------------

# Each case breaks one view of the partition, and the check must reject it
# for the fault that was planted.
VIEWS_BAD_LEVEL ?= ctp_slice
VIEWS_BAD_CASES := lef_shifted lef_layer lef_direction lef_no_supply lef_size \
                   lib_fast_is_slow lib_typical_is_slow lib_bus_width \
                   spef_missing_net spef_unknown_net spef_missing_port \
                   sdc_850_as_950 sdc_l2_output_850

check-views-bad:
	@mkdir -p $(VIEWS_OUT)/bad
	@level=$(VIEWS_BAD_LEVEL); found=""; \
	for case in $(VIEWS_BAD_CASES); do \
	  bad=$(VIEWS_OUT)/bad/$$case; rm -rf $$bad; \
	  case $$case in \
	    sdc_*) python3 tests/cases/views_bad/make_bad_sdc.py $$case $$bad --level $$level \
	             --sdc $(filter %_func.sdc %_func_950.sdc,$(VIEWS_SDCS_$(VIEWS_BAD_LEVEL))) || exit 1;; \
	    *)     python3 tests/cases/views_bad/make_bad.py $$case $$bad --level $$level \
	             --lef $(VIEWS_LEF_$(VIEWS_BAD_LEVEL)) --spef $(VIEWS_SPEF_$(VIEWS_BAD_LEVEL)) \
	             $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_LIB_$(VIEWS_BAD_LEVEL)_$(corner))) || exit 1;; \
	  esac; \
	  case $$case in \
	    lef_*)  args="$(call views_lef,$(VIEWS_BAD_LEVEL),$$bad/$(VIEWS_BAD_LEVEL).lef)";; \
	    lib_*)  args="$(call views_liberty,$(VIEWS_BAD_LEVEL),,$$bad)";; \
	    spef_*) args="$(call views_spef,$(VIEWS_BAD_LEVEL),,,$$bad/$(VIEWS_BAD_LEVEL).spef)";; \
	    sdc_*)  args="$(call views_sdc,$(VIEWS_BAD_LEVEL),$$(ls $$bad/*.sdc))";; \
	  esac; \
	  ! python3 checks/check_views.py $$args > $$bad.log || { echo "$$case was not rejected"; exit 1; }; \
	  expect="$$(cat $$bad/expect.txt)"; \
	  grep -qF -- "$$expect" $$bad.log || \
	    { echo "$$case was rejected for another reason"; grep FAIL $$bad.log; exit 1; }; \
	  found="$$found $$case"; \
	  grep -m1 -F -- "$$expect" $$bad.log | sed "s/^FAIL: /  $$case: /"; \
	  rm -f $$bad/$(VIEWS_BAD_LEVEL).spef; \
	done; \
	echo "check-views-bad: rejected$$found, as it must be"

# ----------------------------------------------------------------------------
# Run excerpts
# ----------------------------------------------------------------------------

# A copy of a finished run with one report cut or left out must make the
# excerpt fail and name that report.
RUN_EXCERPT_RUN   ?= build/signoff/ctp_slice
RUN_EXCERPT_CASES := truncated missing_mode worst_cut

run-excerpt-bad:
	@mkdir -p $(VIEWS_OUT)/excerpt_bad
	@found=""; \
	for case in $(RUN_EXCERPT_CASES); do \
	  bad=$(VIEWS_OUT)/excerpt_bad/$$case; \
	  python3 tests/cases/run_excerpt_bad/make_bad.py $$case $(RUN_EXCERPT_RUN) $$bad || exit 1; \
	  ! python3 scripts/run_excerpt.py $$bad > $$bad.out 2> $$bad.log || { echo "$$case was not rejected"; exit 1; }; \
	  test ! -s $$bad.out || { echo "$$case printed an excerpt"; exit 1; }; \
	  grep -qF -- "$$(cat $$bad/expect.txt)" $$bad.log || \
	    { echo "$$case was rejected for another reason"; cat $$bad.log; exit 1; }; \
	  found="$$found $$case"; \
	  sed "s|^run_excerpt: $$bad: |  $$case: |" $$bad.log; \
	done; \
	echo "run-excerpt-bad: rejected$$found, as it must be"
