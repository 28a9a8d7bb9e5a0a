read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CHAINS
# Walked as the trim walks them, so that line k of each table is chain k.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        dict set buffers [$inst getName] $inst
    }
}
proc upstream {inst} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
proc loads_of {inst} {
    lmap iterm [[[$inst findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
set chains {}
dict for {name inst} $buffers {
    if {[dict exists $buffers [upstream $inst]]} continue
    set chain [list $inst]
    while 1 {
        set loads [loads_of [lindex $chain end]]
        if {[llength $loads] != 1 || ![dict exists $buffers [[[lindex $loads 0] getInst] getName]]} break
        lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
}

# LAST BUFFER WITH THE MOST ROOM
# Room is the slack through a chain less its last buffer's delay, at the
# worse corner. Only chains that end on a standard cell count, since its
# pins lie on M1 below the obstruction.
set tables {}
foreach table $::env(TRIM_TABLES) {
    set in [open $table]
    lappend tables [split [string trim [read $in]] \n]
    close $in
}
set best -1e9
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set rooms {}
    foreach lines $tables {
        set fields [lindex $lines $k]
        if {[llength $fields] != [llength $chain] + 1} {
            error "Bad route: chain $k has [llength $chain] buffers, its line [llength $fields] fields"
        }
        lappend rooms [expr {[lindex $fields 0] - [lindex $fields end]}]
    }
    set pin [lindex [loads_of [lindex $chain end]] 0]
    if {$pin eq "" || [[[$pin getInst] getMaster] getType] ne "CORE"} continue
    if {[tcl::mathfunc::min {*}$rooms] > $best} {
        set best [tcl::mathfunc::min {*}$rooms]
        set buffer [lindex $chain end]
    }
}
set pin [lindex [loads_of $buffer] 0]
puts [format "Bad route: %s after %s, %.1f ps of room" \
    "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$buffer getName] $best]

# OBSTRUCTION
# An obstruction rather than a VSS shape, which would touch the wires now
# over the pin and stop the trim's first extraction. It reaches one M1
# pitch past the pin on either side, so that every via's M2 landing on the
# pin lies within it.
set box [$pin getBBox]
set pitch [[$tech findLayer M1] getPitch]
set x0 [expr {[$box xMin] - $pitch}]
set x1 [expr {[$box xMax] + $pitch}]
odb::dbObstruction_create $block [$tech findLayer M2] $x0 [$box yMin] $x1 [$box yMax]
set um [$tech getDbUnitsPerMicron]
puts [format "Bad route: obstruction on M2 from (%.3f, %.3f) to (%.3f, %.3f) um" \
    [expr {double($x0) / $um}] [expr {double([$box yMin]) / $um}] [expr {double($x1) / $um}] [expr {double([$box yMax]) / $um}]]
write_db $::env(OUT)
