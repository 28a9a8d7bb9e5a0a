# DESIGN
export DESIGN_NAME = qe_pair

export PAIR_PLATFORM = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PAIR_PLATFORM)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PAIR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# The block's views; a trial abstract can stand in through BLOCK_VIEWS.
export BLOCK_VIEWS ?= build/glasgow_qe/views
export BLOCK_LEF = $(BLOCK_VIEWS)/glasgow_qe.lef

export SYNTH_NETLIST = build/qe_pair/synth/synth.v
export RESULTS = build/qe_pair/final
export REPORTS = build/qe_pair/reports

# FLOORPLAN
# Two block outlines side by side over the tap strip, 40 rows high.
export PLACE_SITE = asap7sc7p5t
export TAP_STRIP_HEIGHT = 10.8
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# POWER GRID
# M8 and M9 model the chip grid over the pair: pairs of VDD and VSS straps,
# fed at the bumps listed in the pair section of the integration notes. The
# block draws about 3.3 W/mm2, and with M8 straps every 40 um per rail its
# drop between them reached 1.86% (run r4); every 20 um it fell to 1.28%.
export GRID_M8_PITCH = 20
export GRID_M8_OFFSET = 20
# M9 every 25 um per rail and straps of 2 um, the widest that M8 takes: with
# M9 every 50 um, straps of 1.6 um and the bumps fed at one point each, the
# two blocks at their signed-off 166.7 mW dropped 49.9% (run q4).
export GRID_M9_PITCH = 25
export GRID_M9_OFFSET = 6.25
export GRID_STRAP_WIDTH = 2
export STRIP_STRAP_WIDTH = 0.12
export STRIP_STRAP_SPACING = 0.072
export STRIP_STRAP_PITCH = 5.4
export STRIP_STRAP_OFFSET = 0.3

# ROUTING
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
