# ============================================================================
# top_layout.tcl  Layout tool settings of the top
# ============================================================================

# The tool buffers nets against crosstalk on its own, which neither the
# specification nor sign-off asks for. At the top it added about 6,400
# buffers on short strip nets at global routing, so it is turned off.
set_signoff_parts -noise_cures 0
