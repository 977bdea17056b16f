# ============================================================================
# tools.mk  Commands that run each step of the flow
# ============================================================================

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = gatesyn $(SYNTH_SCRIPT)

# Floorplan to placement. The stage scripts set the thread count.
PNR_RUN       = laypnr -exit -no_splash

# The top's own settings in the layout tool's commands, read at its floorplan
TOP_TOOL_SETTINGS := tools/top_layout.tcl
