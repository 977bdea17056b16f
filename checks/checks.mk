# ============================================================================
# checks.mk  Flat timing, clock levels, Vt share and top floorplan
# ============================================================================

.PHONY: flat-timing flat-timing-bad clock-levels clock-levels-bad vt-share vt-share-bad \
        check-top-floorplan check-top-floorplan-bad

# Speed grade of the flat sessions, as the suffix of its mode files and
# sign-off runs (_950). Empty is the specification's 850 MHz.
FLAT_GRADE   ?=
FLAT_CORE_PERIOD     := 1176
FLAT_CORE_PERIOD_950 := 1052
flat_core_period      = $(or $(FLAT_CORE_PERIOD$(FLAT_GRADE)),$(error no core period for grade '$(FLAT_GRADE)'))

CHECKS_DIR   ?= build/checks
FLAT_DIR      = $(CHECKS_DIR)/flat$(FLAT_GRADE)
FLAT_MODES   ?= func shift capture bist
FLAT_CORNERS ?= SS FF
FLAT_PARTITIONS := u_slice0 u_slice1 u_slice2 u_slice3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The partition from the newest full sign-off run that has written its
# parasitics, the top from its routed sign-off run once there is one, else
# from its placed database. A grade is judged on its routed runs alone, so
# a grade's run without parasitics fails the sessions on a missing input.
FLAT_SLICE_RUN     ?= $(firstword $(patsubst %/parasitics/FF.spef,%,$(wildcard build/signoff/ctp_slice$(FLAT_GRADE)/parasitics/FF.spef \
                        build/signoff-full/ctp_slice$(FLAT_GRADE)/parasitics/FF.spef)) build/signoff/ctp_slice$(FLAT_GRADE))
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_RUN)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_RUN)/parasitics/FF.spef

FLAT_TOP_RUN ?= build/signoff/ctp_top$(FLAT_GRADE)
ifneq ($(wildcard $(FLAT_TOP_RUN)/parasitics/FF.spef)$(FLAT_GRADE),)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_TOP_TREE    ?= 1
FLAT_TOP_DEF     ?= $(FLAT_TOP_RUN)/layout/final.def
else
FLAT_TOP_STAGE   ?= 7_detail
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/ctp_top_placed.v
FLAT_TOP_SPEF_SS ?= $(FLAT_DIR)/ctp_top_placed.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_DIR)/ctp_top_placed.spef
FLAT_TOP_TREE    ?= $(if $(filter 2_% 3_% 4_% 5_% 6_% 7_%,$(FLAT_TOP_STAGE)),0,1)
FLAT_TOP_DEF     ?= $(TOP)/$(FLAT_TOP_STAGE).def
endif

# Slew set at each partition's root buffer while the top has no tree
FLAT_ROOT_SLEW ?= 30

FLAT_LIBS_SS = $(LIB_FILES) $(call macro_libs,$(SLICE_MACROS) $(TOP_MACROS))
FLAT_LIBS_FF = $(LIB_FILES_fast) $(call macro_libs,$(SLICE_MACROS) $(TOP_MACROS))

FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
           FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_TOP_TREE=$(FLAT_TOP_TREE) FLAT_ROOT_SLEW=$(FLAT_ROOT_SLEW)

# ----------------------------------------------------------------------------
# Flat sessions, one for each mode and corner
# ----------------------------------------------------------------------------

# Netlist and estimated parasitics of the placed top, from one database
$(FLAT_DIR)/ctp_top_placed.spef: $(TOP)/$(FLAT_TOP_STAGE).odb checks/placed_parasitics.tcl
	@mkdir -p $(dir $@)
	@env $(TOP_ENV) FLAT_TOP_ODB=$< FLAT_TOP_SPEF_OUT=$@ FLAT_TOP_NETLIST_OUT=$(FLAT_DIR)/ctp_top_placed.v \
	  $(PNR_RUN) checks/placed_parasitics.tcl > $(FLAT_DIR)/placed_parasitics.log 2>&1 || \
	  { tail -5 $(FLAT_DIR)/placed_parasitics.log; exit 1; }

FLAT_SCRIPT ?= checks/flat_timing.tcl
FLAT_INPUTS  = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF_SS) $(FLAT_SLICE_SPEF_FF) \
               $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF) $(TOP_SDCS) $(FLAT_SCRIPT)

# $(1) mode, $(2) corner, $(3) output folder, $(4) constraint file or empty
flat_session = env $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=$(4) FLAT_GRADE=$(FLAT_GRADE) \
                 FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
                 FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
                 $(PNR_RUN) $(FLAT_SCRIPT) > $(3).log 2>&1

# A session reruns when the digest of its inputs changes. One that finds a
# fault still writes its reports, and only a crash or a missing input stops
# here.
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

define flat_rule
$(FLAT_DIR)/$(1)_$(2).stamp: $(filter $(FLAT_DIR)/ctp_top_placed.spef,$(FLAT_TOP_SPEF_SS)) FORCE
	$$(call stage,$$@,$(FLAT_DIR)/$(1)_$(2)/summary.txt,$$(FLAT_INPUTS) $$(FLAT_LIBS_$(2)),\
	  rm -f $(FLAT_DIR)/$(1)_$(2)/summary.txt; $$(call flat_session,$(1),$(2),$(FLAT_DIR)/$(1)_$(2),) || true; \
	  test -s $(FLAT_DIR)/$(1)_$(2)/summary.txt)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

$(FLAT_DIR)/sessions.stamp: $(addprefix $(FLAT_DIR)/,$(addsuffix .stamp,$(FLAT_SESSIONS)))
	@echo "grade '$(FLAT_GRADE)', top $(FLAT_TOP_NETLIST), partition $(FLAT_SLICE_NETLIST), top tree $(FLAT_TOP_TREE)" > $@

flat-timing: $(FLAT_DIR)/sessions.stamp
	@echo "mode     cor setup WNS   setup TNS  hold WNS    hold TNS  bnd setup  bnd hold  open exempt verdict (ps)"
	@cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)
	@cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt) | \
	  awk '{ n++; if ($$11 == "pass") p++; if ($$3 < ws) ws = $$3; if ($$5 < wh) wh = $$5; u += $$9; h += $$10 } \
	       END { printf "flat timing: %d of %d sessions pass, worst setup %.1f ps, worst hold %.1f ps, %d unconstrained ends, %d exempt (clock held or input unread)\n", p, n, ws, wh, u, h; \
	             exit (p == n ? 0 : 1) }'

# A fabric budget of 1100 ps, against the specification's 590, must fail
# setup, and at the grade one of 1000 ps against its 528.
flat-timing-bad: $(filter $(FLAT_DIR)/ctp_top_placed.spef,$(FLAT_TOP_SPEF_SS))
	@mkdir -p $(FLAT_DIR)/bad
	@! $(call flat_session,func,SS,$(FLAT_DIR)/bad/func_SS,tests/cases/flat_timing_bad/fabric$(FLAT_GRADE).sdc)
	@grep -q "^FAULT: setup WNS" $(FLAT_DIR)/bad/func_SS.log
	@echo "flat-timing-bad: $$(grep '^FAULT: setup WNS' $(FLAT_DIR)/bad/func_SS.log | cut -c8-), the tightened fabric budget was rejected, as it must be"

# ----------------------------------------------------------------------------
# Clock arrival across the levels
# ----------------------------------------------------------------------------

clock-levels: $(FLAT_DIR)/sessions.stamp
	@python3 checks/clock_levels.py --period $(flat_core_period) $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS))

# A partition clocked 90 ps after the top's link registers must fail. The
# grade's case is clocked 55 ps late, which only the grade's period rejects.
CLOCK_LEVELS_BAD      := tests/cases/clock_levels_bad/func_SS
CLOCK_LEVELS_BAD_950  := tests/cases/clock_levels_bad/grade_950/func_SS
CLOCK_LEVELS_BAD_LOG   = $(CHECKS_DIR)/clock_levels_bad$(FLAT_GRADE).log

clock-levels-bad:
	@mkdir -p $(CHECKS_DIR)
	@! python3 checks/clock_levels.py --period $(flat_core_period) $(CLOCK_LEVELS_BAD$(FLAT_GRADE)) > $(CLOCK_LEVELS_BAD_LOG)
	@grep -q "^FAIL: .*u_slice2" $(CLOCK_LEVELS_BAD_LOG)
	@echo "clock-levels-bad: $$(grep -m1 '^FAIL' $(CLOCK_LEVELS_BAD_LOG) | cut -c7-), as it must be"

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------

vt-share: $(filter $(FLAT_DIR)/ctp_top_placed.spef,$(FLAT_TOP_SPEF_SS))
	@python3 checks/vt_share.py --top $(FLAT_TOP_NETLIST) --partition $(FLAT_SLICE_NETLIST) --copies 4

vt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@! python3 checks/vt_share.py --top tests/cases/vt_share_bad/slvt_heavy.v > $(CHECKS_DIR)/vt_share_bad.log
	@grep -q "^FAIL: SLVT" $(CHECKS_DIR)/vt_share_bad.log
	@echo "vt-share-bad: $$(grep '^FAIL' $(CHECKS_DIR)/vt_share_bad.log | cut -c7-), as it must be"

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------

TOP_FLOORPLAN_LEFS = $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS) $(TOP_MACROS)) $(SLICE)/ctp_slice.lef
TOP_FLOORPLAN_ARGS = --lef $(TOP_FLOORPLAN_LEFS) --settings flow/ctp_top/settings.tcl \
                     --partition-def $(SLICE)/7_detail.def --partition-settings flow/ctp_slice/settings.tcl

check-top-floorplan:
	@python3 scripts/check_top_floorplan.py --def $(FLAT_TOP_DEF) $(TOP_FLOORPLAN_ARGS)

# Each bad top is made from the placed one by a committed script, and the
# check must name its fault. The scan cases take out a lockup latch between
# two gated branches, move a free flop into another quarter of the strip
# than its chain neighbours, and clock a latch from the branch after it.
TOP_FLOORPLAN_BAD := top_floorplan_bad:wrong_side top_floorplan_bad:wide_channel \
                     scan_lockup_bad:gate_no_latch scan_lockup_bad:quarter_moved scan_lockup_bad:gate_latch_late
check-top-floorplan-bad: $(TOP)/7_detail.def
	@mkdir -p $(CHECKS_DIR)/top_floorplan_bad
	@found=""; \
	for entry in $(TOP_FLOORPLAN_BAD); do \
	  maker=tests/cases/$${entry%%:*}/make_bad.py; case=$${entry#*:}; \
	  bad=$(CHECKS_DIR)/top_floorplan_bad/$$case; \
	  expect="$$(python3 $$maker $$case --expect)"; \
	  python3 $$maker $$case $(TOP)/7_detail.def $$bad.def || exit 1; \
	  ! python3 scripts/check_top_floorplan.py --def $$bad.def $(TOP_FLOORPLAN_ARGS) > $$bad.log || \
	    { echo "$$case was not rejected"; exit 1; }; \
	  grep -q "$$expect" $$bad.log || { echo "$$case was rejected for another reason"; grep FAIL $$bad.log; exit 1; }; \
	  found="$$found, $$case ($$(grep -m1 "$$expect" $$bad.log | cut -c7-))"; \
	done; \
	echo "check-top-floorplan-bad: rejected$${found#,}, as it must be"

# ----------------------------------------------------------------------------
# Top DRC markers inside the partitions' SRAMs
# ----------------------------------------------------------------------------

# Sign-off's DRC of the top takes the fake SRAMs inside a partition's GDS as
# drawn, while the partition's own run takes them as black boxes, and it
# judges M4.S.2 at the top, which it does not judge at the partition, where
# the kit's SRAM views put a signal pin 0.024 um from a supply rail. Every
# marker of the rules below must lie in an SRAM's footprint.
DRC_TOP_DIR        ?= build/signoff/ctp_top/drc
DRC_TOP_DEF        ?= $(TOP)/final.def
DRC_BLACK_BOX_RULES := M4.W.3 M4.S.2
DRC_BLACK_BOX_ARGS  = --top-def $(DRC_TOP_DEF) --partition-def $(SLICE)/final.def \
                      --lef $(call macro_lefs,$(SLICE_MACROS) $(TOP_MACROS)) $(SLICE)/ctp_slice.lef \
                      $(addprefix --rule ,$(DRC_BLACK_BOX_RULES))

.PHONY: drc-black-boxes drc-black-boxes-bad

drc-black-boxes:
	@python3 checks/drc_black_boxes.py --drc $(DRC_TOP_DIR) $(DRC_BLACK_BOX_ARGS)

# A marker in the top's strip must be rejected. The other marker of the case
# stood in a partition's SRAM on an earlier layout.
drc-black-boxes-bad:
	@mkdir -p $(CHECKS_DIR)
	@! python3 checks/drc_black_boxes.py --drc tests/cases/drc_black_boxes_bad $(DRC_BLACK_BOX_ARGS) \
	  > $(CHECKS_DIR)/drc_black_boxes_bad.log
	@grep -q "outside: M4.W.3 at (300.000, 12.048)" $(CHECKS_DIR)/drc_black_boxes_bad.log
	@echo "drc-black-boxes-bad: the marker in the strip at (300.000, 12.048) was rejected, as it must be"
