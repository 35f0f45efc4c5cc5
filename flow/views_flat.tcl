source $::env(FLOW_DIR)/load_corner.tcl
source $::env(FLOW_DIR)/port_slack.tcl
read_db $::env(RESULTS_DIR)/final.odb
set design $::env(DESIGN)
set check $::env(VIEWS_DIR)/check
set side [dict get {slow max fast min} $corner]

# the block as sign-off times it: extracted wires, then the mode's constraints as they stand
read_spef $::env(VIEWS_DIR)/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 6 $check/flat_$corner.sdc

# early and late arrival of each register that a port budget counts from
set written [open $check/flat_$corner.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
close $written
set out [open $check/flat_$corner.reference w]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  puts $out "[get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name"
}
close $out

write_port_slack $check/flat_$corner.slack $side

# and without the credit for the clock path that a port's launching register shares with its reference
# register, which a timing model can't carry
set ::sta_crpr_enabled 0
write_port_slack $check/flat_${corner}_no_crpr.slack $side
