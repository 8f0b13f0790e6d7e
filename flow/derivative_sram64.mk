# Snowbell-RFA memory derivative: revision 1's function at 1.0 GHz in the base's outline and pins, with each
# bank built from two 256x64 SRAMs.
# Read after flow/config.mk, and only for this derivative; the settings here stand apart from the base's.
# The specification, section Memory derivative, derives each figure.

# Periods in ps, as the base's
export LINE_PERIOD_PS = 1000
export CLIENT_PERIOD_PS = 1250

# Bank wrapper with two SRAMs, patched onto revision 1's sources
DERIVATIVE_PATCHES = eco/sram64/rtl.patch
export MACRO_NAME = fakeram_256x64
export DERATED_SRAM = fakeram_256x64

# Stacked halves: each SRAM's M4 obstruction covers its whole outline, so the kit's M4 spacing for metal wider
# than 0.024 um, 0.072 um, must stand between them. With the upper half flipped, its pins fall on the M4 tracks
# at 0.024 um and then every 0.048 um above the lower half, so the gap is 0.072 um and the upper half stands
# at 44.232 um. At 0.024 um the router marked eight M4 spacing faults, one between the halves of each bank.
export BANK_HALF_GAP = 0.072

# Spare clusters: a cluster's cells legalize over about four rows around its site, 1.08 um, and the framer's
# cluster, at its unit's cell 0.4 um above the spine band, put two cells into the band in run 21. Sites stand
# 1 um clear of the keep-out.
export SPARE_SITE_MARGIN = 1

# Hold repair aims 2 ps past the base's 5 ps margin, as the grade's and the compact derivative's do. The base
# lost 4.5 ps between the router's extraction and sign-off in release runs 11 and 15.
export HOLD_MARGIN = 7

# The derivative lost 10.9 ps there in its first routed layout (run 20): the decoder port's registers, fed
# from a spine that the router's extraction puts at a tenth of its capacitance, took their clock 27 ps later
# against the bank registers than the router saw. Hold is repaired once more on the routed design, with the
# routes extracted as sign-off extracts them, to 3 ps, so that about +2 ps or more is left at sign-off.
export HOLD_ECO_MARGIN = 3

# Clock trees: leaf clusters of at most 56 sinks, the base's limit until run 31, with which this layout meets its
# insertion and skew targets (run 30)
export CTS_CLUSTER_SIZE = 56

# Hand-off views
GRADE_DESCRIPTION = the memory derivative of revision 1, at 1.0 GHz with two 256x64 SRAMs in each bank

# One abstract for revision 1, the 1.1 GHz grade and this derivative, from the three layouts' own
ABSTRACT_COMMON_INPUTS = build/flow/eco1/views/$(DESIGN_NAME).lef build/grade1100/views/$(DESIGN_NAME).lef \
  $(BUILD)/views/$(DESIGN_NAME).lef

# Checks of this derivative beside every layout's
LAYOUT_CHECKS = abstract-compare abstract-compare-bad abstract-common abstract-common-bad check-floorplan-bad \
  bank-halves bank-halves-bad
