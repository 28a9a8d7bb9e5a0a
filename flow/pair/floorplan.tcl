# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(BLOCK_LEF)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster glasgow_qe]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set strip $::env(TAP_STRIP_HEIGHT)

# OUTLINE
# The rows cover the whole die so that the chip grid spans it; those under
# the blocks are cut once the blocks stand.
set die_width [expr {2 * $block_width}]
set die_height [expr {$block_height + $strip}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)

# TRACKS
# The platform's tracks, with M6 and M7 moved by the strip's height so that
# the blocks' pins on them stand on the pair's tracks too.
source $::env(PAIR_PLATFORM)/openRoad/make_tracks.tcl
foreach layer_name {M6 M7} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set y_pitch 0.064
    set y_offset [expr {fmod(0.016 + $strip, $y_pitch)}]
    set x_offset [expr {[lindex [$grid getGridX] 0] / double([$block getDbUnitsPerMicron])}]
    set x_pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double([$block getDbUnitsPerMicron])}]
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer_name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# The east block's south pins stand on the pair's M5 tracks only if the block
# is a whole number of M5 pitches wide; the router finds no access otherwise.
set m5_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
if {[$master getWidth] % $m5_pitch != 0} {
    error [format "Floorplan: the block is %.3f um wide, no whole number of M5 pitches of %.3f um, so the east block's south pins miss the M5 tracks" \
        $block_width [expr {$m5_pitch / double($dbu)}]]
}

# BLOCKS
# Abutted: the east block's west edge is the west block's east edge, both on
# the strip's top edge.
# The die is as tall as a block and the strip, which no whole number of rows
# fills, so the blocks reach above the core and are set by the database.
foreach name {u_west u_east} column {0 1} {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {$column * [$master getWidth]}] [expr {round($strip * $dbu)}]
    $inst setPlacementStatus FIRM
}
# The row under the blocks goes too: a rail on their edge cannot reach the
# grid through their obstructions.
cut_rows -halo_width_x 0 -halo_width_y 0.27

# TAP BUFFERS
# The blocks' clk, rst and scan_en pins lie at the same place in each block,
# so the point halfway between a pin and its twin is the one place from which
# both get equal wires. Each buffer stands there, in a row of its own near the
# strip's top edge, since the three points lie closer than a buffer's width.
proc pin_center_x {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set box [[$inst findITerm $pin_name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_row 0
foreach net_name {clk rst scan_en} buffer {u_clk_tap.u_buffer u_rst_tap.u_buffer u_scan_en_tap.u_buffer} {
    incr tap_row 2
    set tap_y [expr {round($strip * $dbu) - $tap_row * $row_height}]
    set middle [expr {([pin_center_x u_west $net_name] + [pin_center_x u_east $net_name]) / 2}]
    set inst [$block findInst $buffer]
    set width [[$inst getMaster] getWidth]
    set x [expr {(($middle - $width / 2) / $site_width) * $site_width}]
    $inst setOrient R0
    $inst setLocation $x $tap_y
    $inst setPlacementStatus FIRM
    set tap_x($net_name) [expr {$middle / double($dbu)}]
    puts [format "Tap: %s at x %.3f um, %.3f um from each pin" $buffer [expr {$x / double($dbu)}] \
        [expr {([pin_center_x u_east $net_name] - $middle) / double($dbu)}]]
}

# WELL TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -halo_width_x 0 -halo_width_y 0
