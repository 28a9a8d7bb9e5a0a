# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries the block's supply pins; M8 and M9 belong to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0

# ROW END STRAPS
# A row that ends beside a memory or at the core's edge reaches the next M5
# strap only over its M1 and M2 rails, up to 3.8 um away, and clock buffers
# at such row ends dropped 9 mV (1.3%). Each such row end gets an M5 pair of
# its own, unless a regular pair stands too near it to leave the spacing.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $units}]
set core_east [expr {[$core xMax] / $units}]
set row_ends [list [expr {$core_west + 0.3}] [expr {$core_east - 0.6}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend row_ends [expr {[$box xMin] / $units - $::env(MACRO_HALO) - 0.6}]
    lappend row_ends [expr {[$box xMax] / $units + $::env(MACRO_HALO) + 0.3}]
}
foreach x [lsort -unique -real $row_ends] {
    set offset [expr {$x - $core_west}]
    set phase [expr {fmod($offset - 0.3, $strap_pitch)}]
    if {$x < $core_west || $x > $core_east || min($phase, $strap_pitch - $phase) < 0.5} {
        continue
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset [format %.3f $offset] \
        -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand closer than the via spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# The memories' supply stripes run east to west on M4. Each memory draws 2 or
# 3 mW from a small area, and with the core's straps alone the memories were
# the worst points of the drop (1.07% on VDD), so M5 straps at half the
# core's pitch cross them and join the core's M6 straps. The straps keep
# 1.5 um or more from the memory's edges, clear of its pins.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [[$inst getMaster] getName]
    }
}
set memory_pitch [expr {$strap_pitch / 2}]
foreach name [lsort -unique $memories] {
    set width [expr {[[[ord::get_db] findMaster $name] getWidth] / $units}]
    set count [expr {int(($width - 2 * 1.5 - 0.312) / $memory_pitch) + 1}]
    set offset [expr {($width - ($count - 1) * $memory_pitch - 0.312) / 2}]
    define_pdn_grid -name memory_$name -voltage_domains CORE -macro -cells $name -halo {0 0 0 0}
    add_pdn_stripe -grid memory_$name -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_pitch \
        -offset [format %.3f $offset] -number_of_straps $count
    add_pdn_connect -grid memory_$name -layers {M4 M5}
    add_pdn_connect -grid memory_$name -layers {M5 M6}
}
