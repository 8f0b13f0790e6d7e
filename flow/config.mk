# Snowbell-RFA flow settings

# Design and kit
export DESIGN_NAME = snowbell_rfa
export DESIGN_TOP = snowbell_rfa
export PLATFORM = asap7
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
export LIB_FILES = $(strip $(SLOW_CELL_LIBS)) $(LIB_DIR)/$(MACRO_NAME).lib

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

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
# Fixed outline in um, empty until RTL freeze
export CORE_WIDTH =
export CORE_HEIGHT =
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

# Scan swap
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 16

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
