# OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACRO STACKS
# Instance names keep the escapes of the netlist, which the patterns drop.
# Each column holds half its macros below the chain band and half above it,
# every macro with its halo on both sides.
set halo $::env(MACRO_HALO)
set band $::env(CHAIN_BAND_HEIGHT)
set columns {
    coefficient_0 {g_half\[0\]\.g_word\[\d+\]\.u_coef}
    coefficient_1 {g_half\[1\]\.g_word\[\d+\]\.u_coef}
    state         {g_state\[\d+\]\.u_state}
    ring          {g_ring\[\d+\]\.u_ring}
}
set columns_width 0.0
dict for {column pattern} $columns {
    set heights {}
    set width 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp "^$pattern" [string map {\\ ""} [$inst getName]]]} continue
        set master [$inst getMaster]
        lappend heights [expr {[$master getHeight] / double($dbu) + 2 * $halo}]
        set width [expr {max($width, [$master getWidth] / double($dbu) + 2 * $halo)}]
    }
    if {[llength $heights] == 0} {
        error "Floorplan: no macro matches the $column column"
    }
    set heights [lsort -real -decreasing $heights]
    set lower [tcl::mathop::+ {*}[lrange $heights 0 [expr {([llength $heights] + 1) / 2 - 1}]]]
    set upper [tcl::mathop::+ {*}[lrange $heights [expr {([llength $heights] + 1) / 2}] end]]
    set room [expr {($core_height - $band) / 2}]
    puts [format "Column %s: %d macros, stacks %.2f and %.2f um in %.2f um on each side of the band" \
        $column [llength $heights] $lower $upper $room]
    if {$lower > $room || $upper > $room} {
        error "Floorplan: the $column stack does not fit beside the chain band; enlarge the outline"
    }
    set columns_width [expr {$columns_width + $width}]
}

set channels [expr {3 * $::env(MACRO_CHANNEL)}]
if {$columns_width + $channels > $core_width} {
    error [format "Floorplan: macro columns take %.2f of %.2f um of core width" \
        [expr {$columns_width + $channels}] $core_width]
}

# SCAN FLOPS
source $::env(DESIGN_DIR)/scan_swap.tcl
