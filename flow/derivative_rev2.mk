# Snowbell-RFA revision 2: revision 1's function at 1.0 GHz in the base's outline and pins, with less power
# and fewer cells.
# Read after flow/config.mk, and only for this layout; the settings here stand apart from the base's.
# The specification, section Revision 2, derives each figure.

# Periods in ps, as the base's
export LINE_PERIOD_PS = 1000
export CLIENT_PERIOD_PS = 1250

# Clock gates on the lightly loaded register groups, patched onto revision 1's sources
DERIVATIVE_PATCHES = eco/rev2/rtl.patch

# The base's locked limits, which revision 2 is held to
LIMITS_FILE = signoff/snowbell_rfa.limits.toml

# Scan shift constraints with the functional ports unclocked, as the reset pins are
SHIFT_SDC = constraints/shift_rev2.sdc

# Setup repair on the routes aims at 35 ps on the router's extraction, which read the hunter's count paths 14 ps
# worse than sign-off's extraction in the first layout, where they kept +41.5 ps against the target of 40 ps. The
# same aim on the tree stage's estimate upsized so many flops that their clock pins added 13 ps of insertion.
export ROUTE_SETUP_MARGIN = 35

# Hold repair aims at 2 ps on the tree stage's estimate and on the router's extraction of the routes, and a last
# stage at 6 ps on the routes extracted as sign-off extracts them, which sets the margin. At 4 ps sign-off read
# +2.1 ps at FF in shift, from scan_in[5] into the first flop of its chain, against the target of +3 ps.
export HOLD_MARGIN = 2
export HOLD_ECO_MARGIN = 6

# Clock trees: leaf clusters of at most 56 sinks, the base's limit until run 31, with which this layout meets its
# insertion and skew targets (run 30)
export CTS_CLUSTER_SIZE = 56

# Hand-off views
GRADE_DESCRIPTION = revision 2, the function of revision 1 at 1.0 GHz with clock gates on its lightly loaded registers

# One abstract for revision 1 and this layout, from the two layouts' own
ABSTRACT_COMMON_INPUTS = build/flow/eco1/views/$(DESIGN_NAME).lef $(BUILD)/views/$(DESIGN_NAME).lef

# Checks of this layout beside every layout's
LAYOUT_CHECKS = abstract-compare abstract-compare-bad abstract-common abstract-common-bad check-floorplan-bad \
  entry-gates entry-gates-bad fourstate-bad activity-report activity-report-bad region-report-bad
