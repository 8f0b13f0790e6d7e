# Snowbell-RFA flow settings

# Patches that change the function of every layout, applied to a copy of the frozen sources: the client
# FIFO's restart after a reset
FUNCTION_PATCHES = eco/fifo_reset/rtl.patch

# Design and kit
export DESIGN_NAME = snowbell_rfa
export DESIGN_TOP = snowbell_rfa
export PLATFORM = asap7
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Slow corner, LVT first so that flops and clock buffers are LVT, bank view last
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
export MACRO_NAME = fakeram_256x128
# SRAM whose typical-only timing the constraints derate
export DERATED_SRAM = fakeram_256x128
export LIB_FILES = $(strip $(SLOW_CELL_LIBS)) $(LIB_DIR)/$(MACRO_NAME).lib

# Fast corner for hold, from the clock tree on; the bank has one view for both
FAST_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
export FAST_LIB_FILES = $(strip $(FAST_CELL_LIBS)) $(LIB_DIR)/$(MACRO_NAME).lib

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Synthesis
# Bar DFFHQx4, which has no scan twin, and scan flops, which the swap after the floorplan brings in.
# Flops and clock gates that synthesis picks are LVT.
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
export SLVT_MAX_PCT = 35

# Floorplan: outline from the synthesized area, 56% utilization, 1.6:1 (height over width 0.625)
export CORE_UTILIZATION = 56
export CORE_UTILIZATION_TOLERANCE = 4
export CORE_ASPECT_RATIO = 0.625
export PLACE_SITE = asap7sc7p5t
# Fixed outline in um, set at RTL freeze (commit ff16b2e) from the routed build of run 02
export CORE_WIDTH = 254.880
export CORE_HEIGHT = 159.300
# Growth from the synthesized netlist to hold repair, in cells of BUFx2 size and in percent of cell area.
# Scan hold buffers follow the flop count, 800 for 2,900 flops on this kit.
export GROWTH_BANK_HOLD_CELLS = 2500
export GROWTH_SCAN_HOLD_PER_FLOP = 0.28
export GROWTH_TREE_CELLS = 800
export GROWTH_CELL_AREA = 0.0875
export GROWTH_REPAIR_PCT = 5
# Keep 2.16 um between die and core, a whole number of rows and of M4 tracks, so that a bank
# flush with the core edge has its pins on track. The side margins follow from the aspect.
export DIE_MARGIN_Y = 2.16

# Bank row, flush with the south core edge
export BANK_ROW_X = 52
export BANK_CHANNEL = 10
export BANK_EAST_MARGIN = 14
export BANK_PAIRS = u_bank0 u_bank3 u_bank4 u_bank7 u_bank1 u_bank2 u_bank5 u_bank6
export MACRO_PLACE_HALO = 1 2
# Gap between the halves of a bank of two stacked SRAMs
export BANK_HALF_GAP = 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_PLACER_V_RETURN = M7
export CLOCK_GATE_RADIUS = 15

# Taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# Power grid
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_TOP_WIDTH = 1.6
export PDN_TOP_PITCH = 21.6
export PDN_M7_WIDTH = 0.544

# Scan swap
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 16

# Scan stitch
export SCAN_CHAIN_MAX = 1110
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# Global routing capacity cuts, as pairs of layer and share; none so far
export ROUTE_LAYER_ADJUSTMENT =

# Fill after routing: plain fillers, since decap cells could break spacing to the wires
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS merge with the platform's layer map; the bank has no layout and stays a black box
export SC_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_ALLOW_EMPTY = $(MACRO_NAME)

# Placement
export PLACE_DENSITY = 0.62

# Spare cells: clusters on a grid of at most 24 um over the standard-cell area and one at each control unit,
# none in the bank row, its pin channels or the spine band above it
export SPARE_PITCH = 24
export SPARE_BANK_CLEARANCE = 1
export SPARE_SPINE_BAND = 6
# Sites of clusters stand this far outside that keep-out, into which the cells of a cluster may legalize
export SPARE_SITE_MARGIN = 0
export SPARE_CONTROL_UNITS = u_framer u_clock_control u_apb_regs u_counters_line u_counters_cli u_cli_fifo
export SPARE_CLOCK_NEIGHBOURS = 25
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_GATES = INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  NOR3x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO22x1_ASAP7_75t_R \
  XOR2x1_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R

# Clock trees: wires estimated on M5, LVT buffers, spines on M6 and M7 to the far regions, the bank clocks hung on
# the bank tree ahead of its registers, and the trees balanced with a reserve that balancing on the routes takes up
export CTS_WIRE_LAYER = M5
export CTS_LINE_MUX = u_mux_line.u_cell
export CTS_OTHER_MUXES = u_mux_cli.u_cell u_mux_apb.u_cell
export CTS_REGIONS = ingress banks decport deframer
export CTS_BUFFERS = BUFx4 BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f
# Leaf clusters of at most 44 sinks. At 56 the base's placement with the FIFO restart gave the deframer tree four
# levels below its spine tap and 355.3 ps of clk_line insertion on sign-off's extraction (run 30); at the tree
# stage 40 and 44 gave the latest tree 22 ps less than 56, 32 and 64 about 16 ps less, and 48 and 52 about 20 ps
# more, and the routed layout at 44 read 331.2 ps (run 31). Before the restart 56 had been chosen over the
# default of 64 (run 09).
export CTS_CLUSTER_SIZE = 44
export CTS_ROOT_BUFFER = BUFx4_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_DELAY_CELL = BUFx2_ASAP7_75t_L
export CTS_DELAY_STEP = 18
export CTS_BALANCE_TOLERANCE = 3
export CTS_BALANCE_RESERVE = 10
export CTS_BANK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BANK_LEAD = 30
export CTS_BANK_STAGE_DELAY = 25
export CTS_SPINE_REGIONS = banks decport deframer
export CTS_SPINE_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_SPINE_LAYERS = M6-M7
export CTS_SPINE_DRIVER = BUFx12f_ASAP7_75t_L
export CTS_SPINE_REPEATERS = 0
export CTS_GATE_CELL = ICGx2_ASAP7_75t_L
# Clock gates below the roots of the trees are found by master. Each is split into copies, one for each cluster of
# its registers, where the root's tree had its leaf buffers. A buffer beside the root, on the spine's wire where
# there is one, feeds a tree of the copies' own, so that the copies stand in the tree's last level and the gated
# registers keep its depth. The other placements (tap, registers, leaves) serve trials.
export CTS_SUBGATE_MASTERS = ICG*
export CTS_SUBGATE_CELL = ICGx4_ASAP7_75t_L
export CTS_SUBGATE_PLACE = leaf_level
export CTS_SUBGATE_ROOT_PLACE = leaf_level
export CTS_SUBGATE_CLUSTER = 28
export CTS_SUBGATE_FANOUT = 8
export SCAN_CLOCK_PORT = scan_clk
export CTS_SCAN_REPEATER = BUFx12f_ASAP7_75t_L
export CTS_SCAN_REPEATER_PITCH = 45

# Ports and timing repair after the tree
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export PORT_BUFFER_HELD = scan_en scan_mode
# Keep slew and load in hand on the estimates for what the routes add
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_MARGIN = 0
export HOLD_MARGIN = 5
export HOLD_CELLS = HB1xp67 HB2xp67 HB3xp67 HB4xp67
# The tree stage and the repair on extracted routes keep a little hold in hand; on the global routes only
# misses are mended
export ROUTE_HOLD_MARGIN = 0
export ROUTE_SETUP_MARGIN = 0
# Hold is repaired once more on the routed design, with the routes extracted as sign-off extracts them. The
# router's extraction left revision 1 +0.7 ps at FF in release 1.5, and a last repair to 4 ps left revision 2
# +2.1 ps at sign-off (run 26), so the aim is 6 ps.
export HOLD_ECO_MARGIN = 6
