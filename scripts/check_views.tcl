# Port timing of racc as the chip sees it, sourced by check_views.py once the design is linked

# LEF pins and obstructions, as OpenROAD reads them
if {$view(geometry)} {
    set db [ord::get_db]
    set master [$db findMaster racc]
    if {$master eq "NULL"} {
        puts "FAIL no LEF macro racc"
    } else {
        puts "DBU [[$db getTech] getDbUnitsPerMicron]"
        puts "SIZE [$master getWidth] [$master getHeight]"
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    set layer [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
                    puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] $layer\
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            set layer [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
            puts "OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# Clocks as the views were written, functional mode
create_clock -name clk -period $view(period) [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $view(period)}] [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Every port against the edges of clk, with no input slew, the output load of the port budgets and
# no derate or uncertainty. cfg_clk's edges fall on every other clk edge, so the closest pair of
# edges is one clk period apart for setup and coincides for hold in both domains.
set data_in [delete_from_list [all_inputs] [get_ports {clk cfg_clk}]]
set_input_delay 0 -clock clk $data_in
set_output_delay 0 -clock clk [all_outputs]
set_load $view(load) [all_outputs]

# Asynchronous resets keep no hold check, as in the SDC.
set_false_path -hold -from [get_ports $view(async)]

# Worst slack of the paths that start or end at a port, or none
proc worst {args} {
    set worst none
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# A port with no timed path reads a slack of 0 or INF, and only then are its paths searched, which
# takes a tenth of a second a port in the flat session.
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && $slack != 0 && abs($slack) < 1e20} {
        return $slack
    }
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    return [worst $through $port -path_delay $side]
}

foreach port [concat $data_in [all_outputs]] {
    puts "PORT [get_full_name $port] [get_property $port direction] [port_slack $port max] [port_slack $port min]"
}
puts "DONE $view(corner) $view(kind)"
