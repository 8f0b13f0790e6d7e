# Snowbell-RFA compact derivative: revision 1's function at 1.0 GHz, in an outline an eighth smaller than the
# base's, at 64% utilization, with the base's ports on the same edges in the same order.
# Read after flow/config.mk, and only for this derivative; the settings here stand apart from the base's.
# The specification, section Compact derivative, derives each figure.

# Periods in ps, as the base's
export LINE_PERIOD_PS = 1000
export CLIENT_PERIOD_PS = 1250

# Outline: the base's cell, tap and bank area of 22,660 um2 at 64% is 35,406 um2 of core. At 1.6:1 in whole
# rows of 0.270 um and sites of 0.054 um that is 551 rows of 4,408 sites, 238.032 x 148.770 um; the die
# margins of 2.16 um north and south and 3.456 um east and west give a die of 244.944 x 153.090 um.
export CORE_UTILIZATION = 64
export CORE_WIDTH = 238.032
export CORE_HEIGHT = 148.770

# Bank row: the base's order and 10 um pin channels, with the east strip sized for the client FIFO and the
# client output registers and the rest of the width west of the row. At the base's row position the row
# would be moved west to keep the base's east margin, and the east strip of about 14.8 um would hold little
# more than the FIFO.
# East strip: 1,410 um2 of FIFO and output cells, 15% more for their share of repair, hold and tree cells
# and 3% taps, at the placement density of 0.62 over the 148.77 um height: 1,671 / 0.62 / 148.77 = 18.1 um,
# and 23 um with room for the client tree and the spares. The row then starts 39.7 um east of the west core
# edge, where the compactor and the line input need about 13 um and the hunter takes the band above the
# first bank pairs.
export BANK_EAST_MARGIN = 23
export BANK_ROW_X = 39.5

# Hold repair aims 2 ps past the base's 5 ps margin, as the grade's does. The base lost 4.5 ps between the
# router's extraction and sign-off in release runs 11 and 15, so 7 ps is to leave about +2.5 ps at sign-off.
export HOLD_MARGIN = 7

# Clock trees: leaf clusters of at most 56 sinks, the base's limit until run 31. The limit binds only in the
# ingress tree, where 5,687 sinks take 107 leaves in five levels; in the banks, decport and deframer trees the
# leaves' slew aim closes a leaf at 23 to 27 sinks first, so their leaves and levels follow from the sink density
# alone.
export CTS_CLUSTER_SIZE = 56

# Hand-off views
GRADE_DESCRIPTION = the compact derivative of revision 1, at 1.0 GHz in a die of 244.944 x 153.090 um

# Checks of this derivative beside every layout's: each port's edge, layer and bit order against the base's,
# and the floorplan check's failing copies on its own outline
LAYOUT_CHECKS = port-order port-order-bad check-floorplan-bad
