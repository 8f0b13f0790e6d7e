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

# Hold repair aims 2 ps past the base's 5 ps margin, as the grade's and the compact derivative's do. The base
# lost 4.5 ps between the router's extraction and sign-off in release runs 11 and 15.
export HOLD_MARGIN = 7

# Hand-off views
GRADE_DESCRIPTION = the memory derivative of revision 1, at 1.0 GHz with two 256x64 SRAMs in each bank

# Checks of this derivative beside every layout's
LAYOUT_CHECKS = abstract-compare abstract-compare-bad check-floorplan-bad bank-halves bank-halves-bad
