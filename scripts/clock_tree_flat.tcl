# Clock insertion delay and skew over every sink of racc and its lanes, sourced by flat_timing.py

set tag "$flat(corner) $flat(mode)"
set judged [expr {$flat(corner) eq $flat(judged_corner)}]
set failures 0
file mkdir $flat(reports)

proc fail {text} {
    global tag failures
    puts "FAIL $tag: $text"
    incr failures
}

proc ps {value} { format %.1f $value }

proc valid {arrival} { expr {$arrival ne "" && abs($arrival) < 1e20} }

# Arrivals with the SDC's OCV derate
# Each sink is read at its late arrival, with the late derate on every cell and net of its clock
# path. The cfg_clk source latency models the generator outside racc, so it is taken out.
foreach clock [all_clocks] { set_clock_latency -source 0 $clock }

if {[llength $flat(bare)]} { fail "not annotated: $flat(bare) read without SPEF, so the arrivals leave out its wires" }

set lanes [get_cells -filter "ref_name == $flat(lane)" *]
if {![llength $lanes]} { fail "no $flat(lane) instance in the top netlist" }
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} { fail "[get_full_name $lane] is a black box, not the $flat(lane) netlist" }
}

# Spare cells
# SPARES names the lists that check_spares.py wrote for the top and the lane, and a lane's list applies
# in every lane. Spare flops have their clock tied, so they are no sinks. Each must have CLK, SE, SI
# and D on a net that a tie cell drives instead.
set spares {}
set top_design [current_design]
if {[info exists ::env(SPARES)]} {
    foreach list_file $::env(SPARES) {
        if {[catch {open $list_file} handle]} {
            fail "cannot read spare list $list_file"
            continue
        }
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*(#.*)?$} $line]} continue
            if {![regexp {^(\S+)\s+(\S+)$} $line -> design name]} {
                fail "unparsed line in spare list $list_file: $line"
            } elseif {$design eq $flat(lane)} {
                foreach lane $lanes { dict set spares "[get_full_name $lane]/$name" 1 }
            } elseif {$design eq $top_design} {
                dict set spares $name 1
            } else {
                fail "spare list $list_file names design $design, neither $top_design nor $flat(lane)"
            }
        }
        close $handle
    }
    set missing {}
    foreach name [dict keys $spares] {
        if {![llength [get_cells -quiet $name]]} { lappend missing $name }
    }
    if {[llength $missing]} { fail "[llength $missing] listed spares are not in the netlists, first [lindex $missing 0]" }
}

proc tie_problem {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} { return "is missing" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "is unconnected" }
    foreach driver [get_pins -quiet -of_objects $net] {
        if {[get_property $driver direction] eq "output" && [regexp {^TIE(LO|HI)} [get_property [$driver instance] ref_name]]} {
            return ""
        }
    }
    return "is on net [get_full_name $net], which no tie cell drives"
}

# Arrival and clock buffers of every register and SRAM clock pin
set sinks [all_registers -clock_pins]
set arrivals {}
set direct {}
set dark 0
set buffer_cells {}
set exempted 0
set untied {}
set table [open $flat(reports)/sinks.tsv w]
puts $table "sink\tclock\tarrival_ps\tbuffers"
foreach pin $sinks {
    set sink [get_full_name $pin]
    set instance [get_full_name [$pin instance]]
    if {[dict exists $spares $instance]} {
        incr exempted
        foreach name {CLK SE SI D} {
            set problem [tie_problem $instance/$name]
            if {$problem ne ""} { lappend untied "$instance/$name $problem" }
        }
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || ![valid $arrival]} {
        incr dark
        continue
    }

    set buffers 0
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    foreach point [$path pins] {
        if {[$point is_top_level_port] || [get_property $point direction] ne "output"} continue
        set instance [$point instance]
        set cell [get_property $instance ref_name]
        if {![dict exists $buffer_cells $cell]} {
            set library_cell [get_property $instance liberty_cell]
            dict set buffer_cells $cell [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
        }
        incr buffers [dict get $buffer_cells $cell]
    }

    foreach clock $clocks {
        set clock_name [get_name $clock]
        dict lappend arrivals $clock_name [list $sink $arrival]
        if {!$buffers} { dict incr direct $clock_name }
        puts $table "$sink\t$clock_name\t[ps $arrival]\t$buffers"
    }
}
close $table
puts "flat $tag: [llength $sinks] register and SRAM clock pins, $exempted on listed spare flops exempted"
if {[llength $untied]} { fail "[llength $untied] pins of listed spare flops are not tied, first [lindex $untied 0]" }
if {$dark} { fail "$dark of [expr {[llength $sinks] - $exempted}] register and SRAM clock pins get no rising clock edge" }

# Insertion delay and skew over all sinks
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $arrivals $clock_name]} {
        fail "$clock_name reaches no register or SRAM clock pin"
        continue
    }
    set sorted [lsort -real -index 1 [dict get $arrivals $clock_name]]
    set count [llength $sorted]
    lassign [lindex $sorted 0] early_sink early
    lassign [lindex $sorted end] late_sink late
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $sorted { lindex $entry 1 }]] / $count}]
    set skew [expr {$late - $early}]
    puts "flat $tag: $clock_name over $count sinks, insertion min [ps $early] max [ps $late] mean [ps $mean] ps, skew [ps $skew] ps"
    puts "flat $tag: $clock_name earliest $early_sink, latest $late_sink"

    if {[dict exists $direct $clock_name]} {
        fail "$clock_name is ideal: [dict get $direct $clock_name] of $count sinks have no clock buffer between the $clock_name pin and them (no tree built to them)"
    }
    if {$judged && $late > $flat(max_insertion)} { fail "$clock_name insertion delay [ps $late] ps at $late_sink, over $flat(max_insertion) ps" }
    if {$skew > $flat(max_skew)} { fail "$clock_name skew [ps $skew] ps, over $flat(max_skew) ps" }

    # Top registers apart from the lanes
    set top $sorted
    foreach lane $lanes { set top [lsearch -all -inline -not -glob -index 0 $top "[get_full_name $lane]/*"] }
    if {[llength $top]} {
        set top_arrivals [lmap entry $top { lindex $entry 1 }]
        puts "flat $tag: $clock_name top registers [llength $top], insertion min [ps [lindex $top_arrivals 0]]\
            max [ps [lindex $top_arrivals end]] mean [ps [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top]}]] ps"

        # Every top register and cfg_clk register within the window
        set early 0
        set late 0
        foreach arrival $top_arrivals {
            if {$arrival < $flat(window_min)} { incr early }
            if {$arrival > $flat(window_max)} { incr late }
        }
        if {$judged && $early} {
            fail "$clock_name: $early top registers before $flat(window_min) ps, the earliest [lindex $top 0 0] at [ps [lindex $top 0 1]] ps"
        }
        if {$judged && $late} {
            fail "$clock_name: $late top registers after $flat(window_max) ps, the latest [lindex $top end 0] at [ps [lindex $top end 1]] ps"
        }
    }
}

# Split at each lane's clk pin
# sta keeps no arrival on a hierarchical pin, so the pin's arrival is read at the earliest cell
# input on the lane's clk net, and the wire from the pin to that cell counts as top tree.
set lane_sinks {}
if {[dict exists $arrivals clk]} {
    foreach entry [dict get $arrivals clk] {
        if {[regexp {^([^/]+)/} [lindex $entry 0] -> instance]} { dict lappend lane_sinks $instance [lindex $entry 1] }
    }
}
foreach lane $lanes {
    set instance [get_full_name $lane]
    if {![dict exists $lane_sinks $instance]} {
        fail "$instance: clk reaches none of its registers or SRAMs"
        continue
    }
    set pin_arrival ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
        set arrival [get_property $load arrival_max_rise]
        if {[valid $arrival] && ($pin_arrival eq "" || $arrival < $pin_arrival)} { set pin_arrival $arrival }
    }
    if {$pin_arrival eq ""} {
        fail "$instance: no clock arrives at its clk pin"
        continue
    }
    set inside [lsort -real [dict get $lane_sinks $instance]]
    set lane_early [expr {[lindex $inside 0] - $pin_arrival}]
    set lane_late [expr {[lindex $inside end] - $pin_arrival}]
    puts "flat $tag: clk $instance top tree [ps $pin_arrival] ps, lane tree [ps $lane_early] to [ps $lane_late] ps over [llength $inside] sinks"
    if {$judged && $pin_arrival > $flat(max_top_tree)} { fail "$instance top tree [ps $pin_arrival] ps, over $flat(max_top_tree) ps" }
    if {$judged && $lane_late > $flat(max_lane_tree)} { fail "$instance lane tree [ps $lane_late] ps, over $flat(max_lane_tree) ps" }
}

if {!$failures} { puts "flat $tag: PASS" }
puts "DONE $flat(corner) $flat(mode)"
exit [expr {$failures > 0}]
