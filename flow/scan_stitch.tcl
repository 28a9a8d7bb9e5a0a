# SCAN CHAINS
# The scan flops are dealt by height into one stripe for each chain, so chain
# i runs across the die from scan_in[i] on the west edge to scan_out[i] on the
# east edge. Within a stripe the chain snakes up and down columns from west to
# east. SDFH has only QN, so every link inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column_width [expr {5 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
if {[llength $flops] < $chains} {
    error "Scan stitch: [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

set first 0
for {set i 0} {$i < $chains} {incr i} {
    set length [expr {[llength $flops] / $chains + ($i < [llength $flops] % $chains)}]
    set stripe [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # Serpentine order: by column, then up or down the column.
    set ordered {}
    foreach flop $stripe {
        lassign $flop x y inst
        set column [expr {$x / $column_width}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $column $height $inst]
    }
    set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $flop 2 }]

    # Chain input
    set scan_input [$block findBTerm "scan_in\[$i\]"]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$i\]"]
        $scan_input connect $net
    }

    # Links
    foreach inst $ordered {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # Chain output
    # The port's buffer takes the last flop in place of the tie cell that
    # held the output low.
    set output_net [[$block findBTerm "scan_out\[$i\]"] getNet]
    set driver ""
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$i"]
        [$buffer findITerm Y] connect $output_net
        set last [[lindex $ordered end] getBBox]
        $buffer setLocation [$last xMin] [$last yMin]
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    puts "Scan stitch: chain $i has $length flops"
}

# DEAD CELLS
# Tie cells and buffers that fed only the scan outputs now drive nothing.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set removed 1
    }
}
global_connect
