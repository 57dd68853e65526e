# Spare flops in the flat sessions of flat_timing.tcl and worst_paths.tcl, as clock_tree_flat.tcl
# takes them. SPARES names the lists that check_spares.py wrote for the top and the lane, and a lane's
# list applies in every lane. A listed spare flop has its clock tied, so it is no sink; each must have
# CLK, SE, SI and D on a net that a tie cell drives instead. A spare_ flop missing from the lists
# stays a sink and fails as untimed. Needs lanes, flat(lane), tag and fail from the sourcing script.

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

proc spare_tie_problem {pin_name} {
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

# The clock pins of sinks that are not listed spares; the listed spares' pins must be tied
proc spare_free_sinks {sinks} {
    global spares tag
    set kept {}
    set exempted 0
    set untied {}
    foreach pin $sinks {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $spares $instance]} {
            incr exempted
            foreach name {CLK SE SI D} {
                set problem [spare_tie_problem $instance/$name]
                if {$problem ne ""} { lappend untied "$instance/$name $problem" }
            }
            continue
        }
        lappend kept $pin
    }
    puts "flat $tag: [llength $sinks] register and SRAM clock pins, $exempted on listed spare flops exempted"
    if {[llength $untied]} { fail "[llength $untied] pins of listed spare flops are not tied, first [lindex $untied 0]" }
    return $kept
}
