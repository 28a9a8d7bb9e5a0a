# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = glasgow_qe
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

export REPOSITORY = $(abspath $(DESIGN_DIR)/..)
export SYNTH_NETLIST_FILES = $(REPOSITORY)/build/glasgow_qe/synth/synth.v
export SDC_FILE = $(REPOSITORY)/constraints/glasgow_qe_flow.sdc
export FUNC_SDC_FILE = $(REPOSITORY)/constraints/glasgow_qe_func.sdc
export SHIFT_SDC_FILE = $(REPOSITORY)/constraints/glasgow_qe_shift.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# The outline was sized from the synthesized netlist at 62% utilization and
# an aspect of 1.25, and is frozen here. Its width is a whole number of
# 1.728 um, the least common multiple of the site and of the M1, M3, M5 and
# M7 pitches, so that abutted copies keep every vertical track and site.
export DIE_AREA = 0 0 198.72 248.4
export CORE_AREA = 1.728 2.16 196.992 246.24
export CHAIN_BAND_HEIGHT = 35
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl

# MACROS
export MACRO_HALO = 2
export MACRO_CHANNEL = 10
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl

# POWER GRID
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# PINS
export PIN_BAND_HEIGHT = 80
export PIN_M4_SHARE = 0.6
export PIN_CORNER_REACH = 5
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl

# SCAN
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPORTS
export SKIP_REPORT_METRICS = 1
