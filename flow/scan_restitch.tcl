# SCAN CHAINS BY CLOCK LEAF
# Chains stitched by location alone cross from one leaf of the tree to
# another at almost every link, and every link whose capture flop is clocked
# later than its launch flop needs hold buffers in shift. Once the tree is
# built, each chain keeps its flops but visits them leaf by leaf: the leaves
# in the order of their first flop on the old chain, and the flops of a leaf
# in their old order. The chains' lengths and end flops stay as they were.
set block [ord::get_db_block]

proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set next [scan_successor [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

set relinked 0
set crossings_before 0
set crossings_after 0
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
    set chain {}
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    while {[set flop [scan_successor $net]] ne ""} {
        if {[llength $chain] > 100000} {
            error "Scan restitch: chain $i does not end"
        }
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $chain] == 0} {
        error "Scan restitch: chain $i has no flops"
    }

    # Leaves in the order that the chain first reaches them
    set leaves [dict create]
    set previous ""
    foreach flop $chain {
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            error "Scan restitch: [$flop getName] has no clock"
        }
        dict lappend leaves [$leaf getName] $flop
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings_before
        }
        set previous $leaf
    }
    # The last flop stays last, so that the register behind scan_out is the
    # one that placement put near the east edge.
    set last [lindex $chain end]
    set order [lsearch -all -inline -not -exact [concat {*}[dict values $leaves]] $last]
    lappend order $last
    set previous ""
    foreach flop $order {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings_after
        }
        set previous $leaf
    }

    # Each flop's SI moves to the net of its new predecessor's QN. The first
    # flop keeps the chain's input net, and the port buffer of scan_out takes
    # the new last flop.
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    foreach flop $order {
        set scan_pin [$flop findITerm SI]
        if {[$scan_pin getNet] ne $net} {
            $scan_pin disconnect
            $scan_pin connect $net
            incr relinked
        }
        set net [[$flop findITerm QN] getNet]
    }
    set output_net [[$block findBTerm "scan_out\[$i\]"] getNet]
    set buffer ""
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "Scan restitch: scan_out\[$i\] has no port buffer"
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    puts "Scan restitch: chain $i, [llength $order] flops on [dict size $leaves] clock leaves"
}
puts "Scan restitch: $relinked links moved, leaf crossings $crossings_before before and $crossings_after after"

# DEAD BUFFERS
# Buffers that repair put on the old links may now drive nothing.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set removed 1
    }
}
