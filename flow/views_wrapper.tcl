source $::env(FLOW_DIR)/load_corner.tcl
source $::env(FLOW_DIR)/port_slack.tcl
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set check $views/check
set side [dict get {slow max fast min} $corner]

# the block by its views alone, inside a top that drives and loads its ports
read_lef $views/$design.lef
read_liberty $views/${design}_$corner.lib
read_verilog $check/wrapper_$corner.v
link_design ${design}_wrapper
read_sdc $check/wrapper_$corner.sdc

write_port_slack $check/wrapper_$corner.slack $side
