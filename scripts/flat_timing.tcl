# Flat setup and hold of racc across its lanes, sourced by flat_timing.py after the design is read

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

# Lanes linked as modules
set lanes [get_cells -filter "ref_name == $flat(lane)" *]
if {![llength $lanes]} { fail "no $flat(lane) instance in the top netlist" }
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} { fail "[name $lane] is a black box, not the $flat(lane) netlist" }
}

# Shift mode clock gates
# With SE held at 1 the kit's ICG has a conditional CLK to GCLK arc that is always true, and
# OpenSTA then drops the plain arc that carries the rising edge, so every gated register goes
# untimed. We hold scan_en on the scan flops alone and leave the gates' SE free.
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
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} { incr dark }
}
if {$dark} { fail "$dark of [llength $sinks] register and SRAM clock pins get no rising clock edge, so they are untimed" }

# Parasitics
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set missing {}
set list ""
set counts {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set list unannotated
        dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set list partial
        dict set counts partial $count
    } elseif {[regexp {^ (\S.*)$} $line -> pin] && $list ne ""} {
        lappend $list $pin
    } elseif {[regexp {^  (\S.*)$} $line -> pin] && $list eq "partial"} {
        dict lappend missing [lindex $partial end] $pin
    } elseif {[string trim $line] ne ""} {
        fail "unread line from report_parasitic_annotation: $line"
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    fail "report_parasitic_annotation gave no counts"
} elseif {[llength $unannotated] != [dict get $counts unannotated] || [llength $partial] != [dict get $counts partial]} {
    fail "report_parasitic_annotation listed [llength $unannotated] and [llength $partial] drivers for its counts $counts"
} elseif {[llength $flat(bare)] == 2} {
    fail "not annotated: no SPEF was read, so all [dict get $counts unannotated] drivers lack parasitics"
} else {
    # A driver with no load has nothing to annotate (unused SRAM outputs, unread port bits)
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
    if {$loaded} { fail "not annotated: $loaded loaded drivers have no parasitics[expr {[llength $flat(bare)] ? " ($flat(bare) read without SPEF)" : ""}]" }
    foreach driver [lrange $partial 0 4] {
        puts "flat $tag: partly annotated $driver, missing [join [lrange [dict get $missing $driver] 0 2]]"
    }
    if {[llength $partial]} { fail "not annotated: [llength $partial] drivers reach only part of their loads in the SPEF" }
}

# Setup and hold
foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts "flat $tag: $check WNS [ps $wns] ps, TNS [ps $tns] ps"

    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set clock [get_property $end endpoint_clock]
        if {[$end is_path_delay]} {
            set group "${side}_delay"
        } elseif {$clock eq ""} {
            set group unclocked
        } else {
            set group "[get_name $clock] (period [ps [get_property $clock period]] ps)"
        }
        set endpoint [name [get_property $end endpoint]]
        puts "flat $tag: $check worst [ps $slack] ps in $group at $endpoint"
        if {$slack < 0} { fail "$check slack [ps $slack] ps in $group at $endpoint" }
    }
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $flat(reports)/$check.rpt
}

# Lane boundary crossings
set into {}
set out_of {}
foreach lane $lanes {
    foreach pin [get_pins [name $lane]/*] {
        if {[get_property $pin name] eq "clk"} continue
        switch [get_property $pin direction] {
            input { lappend into $pin }
            output { lappend out_of $pin }
        }
    }
}
foreach {direction pins} [list "into lanes" $into "out of lanes" $out_of] {
    if {![llength $pins]} {
        fail "no lane pins to time $direction"
        continue
    }
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach end [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
        }
        if {$worst eq ""} {
            fail "no timed path $direction for $check"
            continue
        }
        puts "flat $tag: $direction $check worst [ps [get_property $worst slack]] ps from\
            [name [get_property $worst startpoint]] to [name [get_property $worst endpoint]]"
        set file $flat(reports)/[string map {" " _} $direction]_$check.rpt
        report_checks -through $pins -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 > $file
    }
}

if {!$failures} { puts "flat $tag: PASS" }
puts "DONE $flat(corner) $flat(mode)"
exit [expr {$failures > 0}]
