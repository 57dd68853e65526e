# Clock points and worst paths of racc flat across its lanes, sourced by worst_paths.py after the design is read

set tag "$flat(corner) $flat(mode)"
set failures 0
file mkdir $flat(reports)

proc fail {text} {
    global tag failures
    puts "FAIL $tag: $text"
    incr failures
}

proc ps {value} { format %.1f $value }

proc name {object} { get_full_name $object }

proc valid {arrival} { expr {$arrival ne "" && abs($arrival) < 1e20} }

# Lanes linked as modules
set lanes [get_cells -filter "ref_name == $flat(lane)" *]
if {![llength $lanes]} { fail "no $flat(lane) instance in the top netlist" }
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} { fail "[name $lane] is a black box, not the $flat(lane) netlist" }
}
set lane_names [lmap lane $lanes { name $lane }]

proc lane_of {pin_name} {
    global lane_names
    set first [lindex [split $pin_name /] 0]
    expr {$first in $lane_names ? $first : ""}
}

# Shift mode clock gates
# As in make flat-timing: with SE held at 1 the kit's ICG keeps only a conditional CLK to GCLK
# arc and OpenSTA drops the plain one, so we hold SE on the scan flops alone.
if {$flat(mode) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set held 0
    foreach pin [get_pins -hierarchical */SE] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        set_case_analysis 1 $pin
        incr held
    }
    puts "flat $tag: scan_en held at 1 on $held scan flops, clock gates left open"
}

# Clock reaches every register but the listed spare flops
source [file join [file dirname [info script]] flat_spares.tcl]
set sinks [spare_free_sinks [all_registers -clock_pins]]
set dark 0
foreach pin $sinks {
    if {![valid [get_property $pin arrival_max_rise]]} { incr dark }
}
if {$dark} { fail "$dark of [llength $sinks] register and SRAM clock pins get no rising clock edge, so they are untimed" }

# Parasitics
# Same reading as make flat-timing: a loaded driver with no parasitics, or one that reaches only part
# of its loads in the SPEF, fails the run.
if {[llength $flat(bare)]} { fail "not annotated: $flat(bare) read without SPEF" }
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set list ""
set counts {}
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set list unannotated
        dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set list partial
        dict set counts partial $count
    } elseif {[regexp {^ (\S.*)$} $line -> pin] && $list ne ""} {
        lappend $list $pin
    } elseif {[regexp {^  (\S.*)$} $line] && $list eq "partial"} {
    } elseif {[string trim $line] ne ""} {
        fail "unread line from report_parasitic_annotation: $line"
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    fail "report_parasitic_annotation gave no counts"
} else {
    set loaded 0
    foreach pin_name $unannotated {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" && [get_ports -quiet $pin_name] ne ""} { set pin [sta::get_port_pin [get_ports $pin_name]] }
        if {$pin eq ""} {
            fail "report_parasitic_annotation names $pin_name, which is not in the design"
            continue
        }
        set loads 0
        set edges [[lindex [$pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} { incr loads [expr {[[$edges next] role] eq "wire"}] }
        $edges finish
        if {$loads} {
            incr loaded
            if {$loaded <= 5} { puts "flat $tag: not annotated $pin_name" }
        }
    }
    puts "flat $tag: parasitics on every loaded net but $loaded, [llength $partial] partly annotated"
    if {$loaded} { fail "not annotated: $loaded loaded drivers have no parasitics" }
    if {[llength $partial]} { fail "not annotated: [llength $partial] drivers reach only part of their loads in the SPEF" }
}

# Figures from a design that is not fully clocked and annotated are no result
if {$failures} {
    puts "DONE $flat(corner) $flat(mode)"
    exit 1
}

# Registers by level and clock
# Each register's latency is taken midway between its early and late arrival, both derated, as the
# SDC's clock point takes it. Every flop here is rising-edge.
set top_registers {}
set lane_registers {}
set midway {}
foreach pin $sinks {
    set pin_name [name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![valid $early] || ![valid $late]} continue
    foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        if {[lane_of $pin_name] eq ""} {
            dict lappend top_registers $clock_name [$pin instance]
            dict lappend midway $clock_name [expr {($early + $late) / 2}]
        } else {
            dict lappend lane_registers $clock_name [$pin instance]
        }
    }
}

# Lane clock pins
# sta keeps no arrival on a hierarchical pin, so each lane's clk pin is read at the earliest cell
# input on its clk net, as make clock-flat reads it.
set lane_pins {}
foreach lane $lane_names {
    set pin_early ""
    set pin_late ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
        set early [get_property $load arrival_min_rise]
        set late [get_property $load arrival_max_rise]
        if {[valid $late] && ($pin_late eq "" || $late < $pin_late)} {
            set pin_early $early
            set pin_late $late
        }
    }
    if {$pin_late eq ""} {
        fail "$lane: no clock arrives at its clk pin"
        continue
    }
    lappend lane_pins [expr {($pin_early + $pin_late) / 2}]
}

# Clock point of each clock
set table [open $flat(reports)/clock_points.tsv w]
puts $table "corner\tmode\tclock\tclock_point_ps\ttop_min_ps\ttop_max_ps\ttop_registers\tlane_pin_min_ps\tlane_pin_max_ps\tlane_pins\tsdc_reference\tsdc_reference_ps"
foreach clock_name {clk cfg_clk} {
    if {![dict exists $midway $clock_name]} {
        fail "$clock_name reaches no top register"
        continue
    }
    set times [lsort -real [dict get $midway $clock_name]]
    set count [llength $times]
    set point [expr {[tcl::mathop::+ {*}$times] / $count}]
    set lane_min -
    set lane_max -
    set lane_count 0
    if {$clock_name eq "clk" && [llength $lane_pins]} {
        set sorted [lsort -real $lane_pins]
        set lane_min [ps [lindex $sorted 0]]
        set lane_max [ps [lindex $sorted end]]
        set lane_count [llength $sorted]
    }

    # The reference pin that the SDC hung this clock's port delays on in this session
    set reference -
    set reference_time -
    foreach key [array names ::clock_arrival::chosen "$clock_name,*"] {
        set reference [string range $key [string length "$clock_name,"] end]
        set pin $::clock_arrival::chosen($key)
        set reference_time [ps [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
    }

    puts "flat $tag: $clock_name clock point [ps $point] ps over $count top registers, min [ps [lindex $times 0]]\
        max [ps [lindex $times end]] ps, lane clk pins $lane_min to $lane_max ps, SDC reference $reference at $reference_time ps"
    puts $table [join [list $flat(corner) $flat(mode) $clock_name [ps $point] [ps [lindex $times 0]] [ps [lindex $times end]] \
        $count $lane_min $lane_max $lane_count $reference $reference_time] \t]
}
close $table

# Endpoints and startpoints by level and clock
# Clock gate enables count as register endpoints, so the gating checks fall in the groups too.
set top_ends $top_registers
set lane_ends $lane_registers
foreach pin [get_pins -hierarchical */CLK] {
    set instance [$pin instance]
    if {![string match ICG* [get_property $instance ref_name]]} continue
    foreach clock [get_property $pin clocks] {
        if {[lane_of [name $pin]] eq ""} {
            dict lappend top_ends [get_name $clock] $instance
        } else {
            dict lappend lane_ends [get_name $clock] $instance
        }
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk cfg_clk}} { lappend inputs $port }
}
set outputs [all_outputs]

proc members {sets clocks} {
    set found {}
    foreach clock $clocks {
        if {[dict exists $sets $clock]} { lappend found {*}[dict get $sets $clock] }
    }
    return $found
}

set top_clk [members $top_registers clk]
set top_cfg [members $top_registers cfg_clk]
set lane_clk [members $lane_registers clk]
set groups [list \
    "inputs to registers" [list [list $inputs [members $top_ends {clk cfg_clk}]]] \
    "register to register" [list [list $top_clk [members $top_ends clk]] [list $top_cfg [members $top_ends cfg_clk]]] \
    "into lanes" [list [list $top_clk [members $lane_ends clk]]] \
    "out of lanes" [list [list $lane_clk [members $top_ends clk]]] \
    "to outputs" [list [list [concat $top_clk $top_cfg $lane_clk] $outputs]] \
    "clk to cfg_clk" [list [list [concat $top_clk $lane_clk] [members $top_ends cfg_clk]]] \
    "cfg_clk to clk" [list [list $top_cfg [concat [members $top_ends clk] [members $lane_ends clk]]]] \
    "inputs to lanes" [list [list $inputs [members $lane_ends clk]]] \
    "lane register to register" [list [list $lane_clk [members $lane_ends clk]]]]
set context {"inputs to lanes" "lane register to register"}

# Path reports with input pins, so that wires and cells show as separate stages
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 0 0 0 0 0

proc clock_edge_time {lines} {
    foreach line $lines {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> incr time]} { return $time }
    }
    return ""
}

proc clock_name {clock} { expr {$clock in {"" NULL} ? "-" : [get_name $clock]} }

proc path_report {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    return [sta::redirect_string_end]
}

# One line of a path: slack, clock latency at launch and capture, and the stage with the largest delay
proc describe {end text} {
    set lines [split $text \n]
    set arrival_at [lsearch -regexp $lines {data arrival time}]
    set launch_lines [lrange $lines 0 $arrival_at]

    set start [get_property $end startpoint]
    set start_name [name $start]
    set start_instance [expr {[get_ports -quiet $start_name] eq "" ? [name [$start instance]] : ""}]
    set end_name [name [get_property $end endpoint]]

    set points {}
    foreach line $launch_lines {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> incr time pin cell]} {
            lappend points [list $incr $time $pin $cell]
        }
    }

    # Launch: the register's clock pin, or the port with its input delay from the clock point
    set edge [clock_edge_time $launch_lines]
    set first ""
    set launch -
    for {set i 0} {$i < [llength $points]} {incr i} {
        lassign [lindex $points $i] incr time pin cell
        if {$start_instance ne "" && [string first "$start_instance/" $pin] == 0} {
            if {$edge ne ""} { set launch [format %.1f [expr {$time - $edge}]] }
            set first [expr {$i + 1}]
            break
        }
        if {$start_instance eq "" && $pin eq $start_name} {
            set first $i
            break
        }
    }
    if {$first eq ""} { return "" }

    # An input delay hangs on the SDC's reference pin, whose clock arrival the report gives
    if {$start_instance eq ""} {
        foreach line $launch_lines {
            if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?input external delay} $line -> incr time] && $edge ne ""} {
                set launch [format %.1f [expr {$time - $incr - $edge}]]
            }
        }
    }

    # The reset bound ignores clock latency, so its paths have no capture latency to show
    set capture -
    if {![$end is_path_delay] && [clock_name [get_property $end endpoint_clock]] ne "-"} {
        set capture [format %.1f [sta::time_sta_ui [$end target_clk_delay]]]
    }

    set stage -
    set stage_delay -
    set cells 0
    set wire 0.0
    foreach point [lrange $points $first end] {
        lassign $point incr time pin cell
        set object [get_pins -quiet $pin]
        if {$object eq "" ? $pin ne $start_name : [get_property $object direction] eq "input"} {
            set wire [expr {$wire + $incr}]
        } else {
            incr cells
        }
        if {$stage_delay ne "-" && $incr <= $stage_delay} continue
        set stage_delay $incr
        if {$object eq ""} {
            set stage [expr {$pin eq $start_name ? "driver at $pin" : "net to $pin"}]
        } elseif {[get_property $object direction] eq "input"} {
            set stage "net [name [get_nets -of_objects $object]]"
        } else {
            set instance [name [$object instance]]
            set stage [expr {$instance eq $start_instance ? "clock to output ($cell)" : "$instance ($cell)"}]
        }
    }
    set clocks [lmap property {startpoint_clock endpoint_clock} { clock_name [get_property $end $property] }]
    return [list $start_name $end_name [format %.1f [get_property $end slack]] $launch $capture $stage \
        [format %.1f $stage_delay] {*}$clocks $cells [format %.1f $wire]]
}

# Path groups, setup at SS and hold at FF
set table [open $flat(reports)/paths.tsv w]
puts $table "corner\tmode\tcheck\tgroup\tstartpoint\tendpoint\tslack_ps\tlaunch_ps\tcapture_ps\tstage\tstage_ps\tlaunch_clock\tcapture_clock\tcells\twire_ps"
if {[dict exists {SS max FF min} $flat(corner)]} {
    set side [dict get {SS max FF min} $flat(corner)]
    set check [dict get {max setup min hold} $side]
    foreach {group queries} $groups {
        set count [expr {$group in $context ? 1 : 10}]

        # Each search frees the path ends of the one before, so every path is read out at once.
        set found {}
        foreach query $queries {
            lassign $query from to
            if {![llength $from] || ![llength $to]} continue
            foreach end [sta::find_timing_paths -from $from -to $to -path_delay $side \
                -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
                set text [path_report $end]
                set row [describe $end $text]
                if {$row eq ""} {
                    fail "$group $check: no launch point found in the report of a path to [name [get_property $end endpoint]]"
                    continue
                }
                if {[lsearch -exact -index 1 $found $row] < 0} { lappend found [list [get_property $end slack] $row $text] }
            }
        }
        set found [lsort -real -index 0 $found]
        if {![llength $found]} {
            puts "flat $tag: $group $check no timed path"
            puts $table [join [list $flat(corner) $flat(mode) $check $group - - - - - - - - - - -] \t]
            continue
        }

        set out [open $flat(reports)/[string map {" " _} $group]_$check.rpt w]
        foreach entry $found {
            lassign $entry slack row text
            puts $table [join [concat $flat(corner) $flat(mode) $check [list $group] $row] \t]
            puts $out $text
        }
        close $out
        lassign [lindex $found 0 1] start_name end_name slack
        puts "flat $tag: $group $check worst $slack ps from $start_name to $end_name"
    }
}
close $table

if {!$failures} { puts "flat $tag: PASS" }
puts "DONE $flat(corner) $flat(mode)"
exit [expr {$failures > 0}]
