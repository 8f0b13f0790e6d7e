# Snowbell-RFA 1.1 GHz speed grade: revision 1's function in release 1.2's outline and pins.
# Read after flow/config.mk, and only for this grade; the settings here stand apart from the base's.

# Periods in ps, which the constraints read; the design description's copy carries them in ns
export LINE_PERIOD_PS = 909
export CLIENT_PERIOD_PS = 1136
GRADE_LINE_NS = 0.909
GRADE_CLIENT_NS = 1.136

# Clock trees
# Leaf clusters of up to 64 sinks, the tree builder's default. At the base's 56 this placement gave the
# deframer tree four levels and 542.7 ps, which the balancing carried to 374.5 ps of clk_line insertion;
# at 64 it has two levels and the latest tree is 493.0 ps (runs/13).
export CTS_CLUSTER_SIZE = 64

# Repair
# Hold repair aims 2 ps past the base's 5 ps margin. On release 1.2 the repair met 5.2 ps on the router's
# extraction and sign-off read +0.7 ps, 4.5 ps less, so 7 ps here is to leave about 2.5 ps at sign-off.
export HOLD_MARGIN = 7

# Hand-off views
GRADE_DESCRIPTION = the 1.1 GHz speed grade of revision 1, clk_line at 909 ps and clk_cli at 1,136 ps

# Checks of this grade beside every layout's: its abstract against revision 1's, and the abstract common to both
LAYOUT_CHECKS = abstract-compare abstract-compare-bad abstract-common abstract-common-bad
