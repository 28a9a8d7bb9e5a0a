# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = qe_pair
export ASAP7_USE_VT = LVT
export CORNER = WC
