# Supply pins of the buffers that repair_design added
global_connect
