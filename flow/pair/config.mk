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
# M8 and M9 model the chip grid, fed at the bumps of the integration notes;
# the design plan derives the sizes. Straps under 1 um keep the technology
# LEF's 0.5 um spacing, wider ones need 1 um. The M8 pitch divides the row
# pitch of 259.2 um 90 times, and one VSS and VDD pair straddles the
# blocks' middle row (135.0 um), where the drop check draws each block's
# current. M9 has 64 pairs to a block's width.
export GRID_STRAP_WIDTH = 0.936
export GRID_M8_PITCH = 2.88
export GRID_M8_SPACING = 0.504
export GRID_M8_OFFSET = 12.852
export GRID_M9_PITCH = 3.105
export GRID_M9_SPACING = 0.616
export GRID_M9_OFFSET = 0.79
export STRIP_STRAP_WIDTH = 0.12
export STRIP_STRAP_SPACING = 0.072
export STRIP_STRAP_PITCH = 5.4
export STRIP_STRAP_OFFSET = 0.3

# ROUTING
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
