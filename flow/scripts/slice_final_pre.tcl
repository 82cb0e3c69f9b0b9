# ============================================================================
# slice_final_pre.tcl : resistance of M8 and M9 for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# a layer without one, even where the slice draws nothing on it. The values
# are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
