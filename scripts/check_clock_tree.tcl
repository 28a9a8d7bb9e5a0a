set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

# LIMITS (ps)
set port_floor 300
set insertion_cap 380
set skew_cap 60

# DESIGN
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_folder/fakeram_256x64.lef
read_lef $lef_folder/fakeram7_64x256.lef
read_def $::env(DEF)

# Every cell that carries a signal needs a timing view, or its delay would be
# left out of the tree without a word.
set block [ord::get_db_block]
set macros {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    dict set masters [$master getName] 1
    if {[$master isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] 1
    }
}
set unmodelled [lmap name [dict keys $masters] { expr {[llength [get_lib_cells -quiet */$name]] ? [continue] : $name} }]
check {[llength $unmodelled] == 0} "every cell has a slow-corner timing view (missing: [lrange $unmodelled 0 9])"

# CONSTRAINTS
# Insertion counts from the clock pin, so any source latency is zeroed.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    puts "FAIL: $::env(SDC) defines no clock clk"
    exit 1
}
set_clock_latency -source 0 $clock
check {[get_property $clock is_propagated]} "clk is propagated in mode $::env(MODE)"

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
    set label ""
} else {
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement with the platform's wire RC, not extracted"
    set label "ESTIMATE "
}
puts "mode $::env(MODE), [file tail $::env(SDC)], slow corner, parasitics $parasitics"

# SINKS
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set sinks [all_registers -clock_pins]
set rising {}
foreach pin [all_registers -clock_pins -rise_clock $clock] {
    dict set rising [get_full_name $pin] 1
}

# CLOCK NETS
# A clock net left out of the parasitics would time with no wire at all, so
# no driver on the way from the sinks back to the clock pin may be missing
# from them, in whole or in part.
set drivers {}
set clock_nets {}
set pins $sinks
while {[llength $pins]} {
    set pins [lassign $pins pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} continue
    dict set clock_nets $name 1
    foreach port [get_ports -quiet -of_objects $net] {
        dict set drivers [get_full_name $port] 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend pins $input
            }
        }
    }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set counts [lmap line $annotation { expr {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count] ? $count : [continue]} }]
set listed [lmap line $annotation { expr {[regexp {^ (\S+)$} $line -> pin] ? [string map {\\ ""} $pin] : [continue]} }]
if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $listed]} {
    puts "FAIL: the parasitic annotation report has an unknown form"
    exit 1
}
set bare [lmap pin $listed { expr {[dict exists $drivers $pin] ? $pin : [continue]} }]
check {[llength $bare] == 0} \
    "[dict size $clock_nets] clock nets carry parasitics, [llength $bare] clock drivers without ([lrange $bare 0 4]), [llength $listed] drivers without in all"

# PORT REGISTERS
# A port register's data pin is reached from an input, or its clock pin
# starts a path to an output, through combinational cells alone. All arcs are
# traced, so that the scan inputs count in the functional mode too.
set port_registers {}
set unregistered {}
foreach port [get_ports {cmd_* res_* scan_in* scan_out* rst}] {
    set found 0
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $cell]} {
            dict set port_registers $cell 1
            set found 1
        }
    }
    if {!$found} {
        lappend unregistered [get_full_name $port]
    }
}
check {[llength $unregistered] == 0 && [dict size $port_registers] > 0} \
    "[dict size $port_registers] port registers; ports with none: [llength $unregistered] ([lrange $unregistered 0 9])"

# ARRIVALS
# The window is held on nominal slow-corner delays. The derated early and late
# arrivals are printed beside them for comparison with the sign-off figures.
proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return {}
    }
    return $value
}

set unclocked {}
set derated {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set early [arrival $pin arrival_min_rise]
    set late [arrival $pin arrival_max_rise]
    if {![dict exists $rising $name] || $early eq {} || $late eq {}} {
        lappend unclocked $name
        continue
    }
    dict set derated $name [list $early $late]
}

unset_timing_derate
set classes {port {} macro {} other {}}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {![dict exists $derated $name]} continue
    set nominal [arrival $pin arrival_max_rise]
    if {$nominal eq {}} {
        lappend unclocked $name
        continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $cell]} {
        set class port
    } elseif {[dict exists $macros $cell]} {
        set class macro
    } else {
        set class other
    }
    dict lappend classes $class [list $name $nominal {*}[dict get $derated $name]]
}
check {[llength $sinks] > 0 && [llength $unclocked] == 0} \
    "[llength $sinks] clock sinks, [llength $unclocked] without a rising clk arrival ([lrange $unclocked 0 4])"

# REPORT
set titles {port "port registers" macro "macro clock pins" other "other registers"}
set everything {}
set elsewhere {}
puts [format "%-18s %7s %8s %8s %8s   %s" class count min max spread "derated early min, late max"]
foreach class {port macro other} {
    set rows [lsort -real -index 1 [dict get $classes $class]]
    dict set classes $class $rows
    lappend everything {*}$rows
    if {$class ne "port"} {
        lappend elsewhere {*}$rows
    }
    if {[llength $rows] == 0} {
        puts [format "%-18s %7d" [dict get $titles $class] 0]
        continue
    }
    set low [lindex $rows 0 1]
    set high [lindex $rows end 1]
    set early [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
    set late [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]
    puts [format "%-18s %7d %8.1f %8.1f %8.1f   %.1f, %.1f" [dict get $titles $class] [llength $rows] $low $high [expr {$high - $low}] $early $late]
}
set everything [lsort -real -index 1 $everything]
set elsewhere [lsort -real -index 1 $elsewhere]

foreach class {port macro other} {
    set rows [dict get $classes $class]
    if {[llength $rows] == 0} continue
    puts "[dict get $titles $class], earliest and latest:"
    foreach row [lrange $rows 0 2] {
        puts [format "  %8.1f  %s" [lindex $row 1] [lindex $row 0]]
    }
    foreach row [lrange $rows [expr {max(3, [llength $rows] - 3)}] end] {
        puts [format "  %8.1f  %s" [lindex $row 1] [lindex $row 0]]
    }
}

# CHECKS
set ports [dict get $classes port]
if {[llength $ports] == 0 || [llength $everything] == 0} {
    check 0 "${label}no clocked sinks to measure"
} else {
    set port_low [lindex $ports 0 1]
    set port_high [lindex $ports end 1]
    set outside [llength [lmap row $ports { expr {[lindex $row 1] < $port_floor || [lindex $row 1] > $insertion_cap ? 1 : [continue]} }]]
    check {$outside == 0} [format "%sport register insertion %.1f to %.1f ps, window %d to %d ps (%d outside)" \
        $label $port_low $port_high $port_floor $insertion_cap $outside]

    if {[llength $elsewhere]} {
        set over [llength [lmap row $elsewhere { expr {[lindex $row 1] > $insertion_cap ? 1 : [continue]} }]]
        check {$over == 0} [format "%sinsertion elsewhere at most %.1f ps, cap %d ps (%d over)" \
            $label [lindex $elsewhere end 1] $insertion_cap $over]
    }

    set skew [expr {[lindex $everything end 1] - [lindex $everything 0 1]}]
    check {$skew <= $skew_cap} [format "%sskew over all %d sinks %.1f ps, at most %d ps" $label [llength $everything] $skew $skew_cap]
    set port_skew [expr {$port_high - $port_low}]
    check {$port_skew <= $skew_cap} [format "%sskew over port registers %.1f ps, at most %d ps" $label $port_skew $skew_cap]
}

puts "$failures failures"
exit [expr {$failures > 0}]
