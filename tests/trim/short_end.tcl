set tables {}
foreach table $::env(TRIM_TABLES) {
    set in [open $table]
    lappend tables [split [string trim [read $in]] \n]
    close $in
}

# CHAINS
# The first five chains that, with every buffer taken off, leave their end
# 20 to 40 ps short of hold at the worse corner.
set chosen {}
for {set k 0} {$k < [llength [lindex $tables 0]] && [llength $chosen] < 5} {incr k} {
    set left [tcl::mathfunc::min {*}[lmap lines $tables {
        set fields [lindex $lines $k]
        expr {[lindex $fields 0] - [tcl::mathop::+ {*}[lrange $fields 1 end]]}
    }]]
    if {$left < -20 && $left > -40} {
        lappend chosen $k
        puts [format "Short end: chain %d, %d buffers, end left at %.1f ps" \
            $k [expr {[llength [lindex $tables 0 $k]] - 1}] $left]
    }
}
if {[llength $chosen] < 5} {
    error "Short end: [llength $chosen] chains fit"
}

# TABLES
# A slack of 1,000 ps through each chosen chain lets the trim take all of
# its buffers.
foreach lines $tables out $::env(OUT_TABLES) {
    foreach k $chosen {
        lset lines $k 0 1000
    }
    set file [open $out w]
    puts $file [join $lines \n]
    close $file
}
