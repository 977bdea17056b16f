# ============================================================================
# equiv.mk  Equivalence of the placed partition netlist with its RTL
# ============================================================================

.PHONY: equiv-slice

EQUIV_RUN         ?= eqcheck --config
REF_RUN           ?= gatesyn ref

# Unstitched scan inputs are refused as undriven pins, so the netlist is
# taken after stitching. The spare stage that follows it is taken, so that
# the proof also covers the spare cells.
EQUIV_SLICE_STAGE ?= 6_spares
EQUIV_SLICE       ?= $(SLICE)/equiv
EQUIV_WALL_S      ?= 600
EQUIV_THREADS     ?= 4
EQUIV_SLICE_LIBS   = $(LIB_FILES) $(call macro_libs,$(SLICE_MACROS))

# ----------------------------------------------------------------------------
# Netlist of the stage
# ----------------------------------------------------------------------------

$(SLICE)/$(EQUIV_SLICE_STAGE).v: $(SLICE)/$(EQUIV_SLICE_STAGE).stamp flow/write_netlist.tcl
	@env $(SLICE_ENV) FLOW_NETLIST_STAGE=$(EQUIV_SLICE_STAGE) $(PNR_RUN) flow/write_netlist.tcl \
	  > $(SLICE)/write_netlist.log 2>&1 || { tail -5 $(SLICE)/write_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The tool refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
equiv-slice: $(SLICE)/$(EQUIV_SLICE_STAGE).v $(SLICE)/1_synth.stamp
	@rm -rf $(EQUIV_SLICE)
	@mkdir -p $(EQUIV_SLICE)/in
	@$(REF_RUN) --top ctp_slice $(addprefix --lib ,$(EQUIV_SLICE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_SLICE)/in/ref.findings -o $(EQUIV_SLICE)/in/ref.v $(SLICE_RTL) \
	  > $(EQUIV_SLICE)/ref.log 2>&1 || { tail -5 $(EQUIV_SLICE)/ref.log; exit 1; }
	@python3 scripts/drop_ports.py $(SLICE)/$(EQUIV_SLICE_STAGE).v $(EQUIV_SLICE)/in/net.v scan_out
	@cp -r $(SLICE)/synth/stages $(EQUIV_SLICE)/in/stages
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_SLICE_LIBS),'$(lib)'))|" \
	     -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	     tools/equiv_slice.yaml.in > $(EQUIV_SLICE)/job.yaml
	@cd "$$(realpath $(EQUIV_SLICE))"; start=$$(date +%s); code=0; \
	  $(EQUIV_RUN) job.yaml > equiv.out 2>&1 || code=$$?; \
	  echo "equivalence of $(EQUIV_SLICE_STAGE): exit $$code after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	  grep -E "Verdict|REJECTED|NOT VERIFIED|[Dd]ifference" equiv.out | head -5 || true; \
	  case $$code in \
	    0) echo "equivalence: pass" ;; \
	    2) echo "equivalence: no answer within $(EQUIV_WALL_S) s, which fails"; exit 1 ;; \
	    *) echo "equivalence: fail, see $(EQUIV_SLICE)/equiv.out"; exit 1 ;; \
	  esac

space := $(subst ,, )
comma := ,
