# deliberate test bug: the setup arcs of op_valid are 50 ps later in the Liberty view than in the layout
/pin\("op_valid"\)/ { pin = 1 }
pin && /timing_type : setup_rising/ { setup = 1 }
pin && setup && match($0, /values\("-?[0-9.]+"\)/) {
    value = substr($0, RSTART + 8, RLENGTH - 10)
    $0 = substr($0, 1, RSTART - 1) sprintf("values(\"%.5f\")", value + 50) substr($0, RSTART + RLENGTH)
}
pin && /^      }$/ { setup = 0 }
pin && /^    }$/ { pin = 0 }
{ print }
