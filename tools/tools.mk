# ============================================================================
# tools.mk  Commands that run each step of the flow
# ============================================================================

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = gatesyn $(SYNTH_SCRIPT)

# Floorplan to placement. The stage scripts set the thread count.
PNR_RUN       = laypnr -exit -no_splash
