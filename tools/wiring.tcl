# the layout tool's own check of the routed metal: opens, dead ends, rings and joints by metal alone; it lists
# every fault in the log and returns their count
proc count_wiring_faults {} {
  check_wiring -verbose
}
