# Buffering of scan_en

# The functional SDC holds scan_en at 0, which hides its 1,500 loads from repair_design. We free it for this
# step so that it gets a buffer tree like any other net. The next stage reads the SDC again.
unset_case_analysis [get_ports scan_en]
