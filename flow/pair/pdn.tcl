# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CHIP GRID
# Rails in the strip's rows, and M8 across and M9 along the die as the chip's
# grid, which the bumps feed from above. M8 keeps above the strip, so the
# rails join M9 directly.
define_pdn_grid -name chip -voltage_domains CORE -pins M9
add_pdn_stripe -grid chip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid chip -layer M2 -width 0.018 -followpins
# M5 straps tie the strip's rails together, so that a tap buffer draws over
# all of them; a single rail to the next M9 strap dropped 1.8%.
add_pdn_stripe -grid chip -layer M5 -width $::env(STRIP_STRAP_WIDTH) -spacing $::env(STRIP_STRAP_SPACING) \
    -pitch $::env(STRIP_STRAP_PITCH) -offset $::env(STRIP_STRAP_OFFSET)
add_pdn_stripe -grid chip -layer M8 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_M8_SPACING) \
    -pitch $::env(GRID_M8_PITCH) -offset $::env(GRID_M8_OFFSET)
add_pdn_stripe -grid chip -layer M9 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_M9_SPACING) \
    -pitch $::env(GRID_M9_PITCH) -offset $::env(GRID_M9_OFFSET)
add_pdn_connect -grid chip -layers {M1 M2}
add_pdn_connect -grid chip -layers {M2 M5}
# The rails' stacks up to M9 keep four cuts across, at the pitch that M8 to M9
# needs: across the strap's whole width their M7 pads broke M7's 0.64 um width
# limit, and the default V6 arrays its via spacing.
add_pdn_connect -grid chip -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4
# Default V8 arrays break the GDS's wire rules; this pitch keeps them apart.
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch {0.114 0.114}

# BLOCKS
# The blocks' supply pins are their M7 straps, which M8 crosses.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells glasgow_qe
add_pdn_connect -grid blocks -layers {M7 M8}

pdngen
