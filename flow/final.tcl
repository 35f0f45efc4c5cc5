source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(REPORTS_DIR)

# fill in every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/final_check_placement.rpt

# router markers and wiring with the fill in place
detailed_route -check_only -output_drc $reports/final_drc.rpt
set markers [open $reports/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
puts "router violations: $violations"
report_wiring final $reports/final_wiring.rpt
check_antennas -report_file $reports/final_antenna.rpt

# scan chains traced from each scan input through buffers and inverters to its scan output
proc scan_successors {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set cell [$pin getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found [list flop $cell]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach next [scan_successors [[$cell findITerm Y] getNet]] {
        lappend found [list {*}$next]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}
set block [ord::get_db_block]
set trace [open $reports/final_scan_trace.rpt w]
set traced 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops 0
  set end "broken"
  while {$flops <= 30000} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after $flops flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr flops
    set net [[$object findITerm QN] getNet]
  }
  if {$end eq "scan_out\[$chain\]"} { incr traced }
  puts $trace [format "scan_in\[%d\]: %5d flops, ends at %s" $chain $flops $end]
}
puts $trace "$traced of 16 chains reach their own scan output"
close $trace
puts "scan trace: $traced of 16 chains reach their own scan output"

# database, DEF and netlist before extraction, which drops the router's patches
# fill and taps have no liberty view, so they are found by their masters' names
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] {
      if {[string match $pattern [$master getName]]} { lappend physical_cells [$master getName] }
    }
  }
}
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v

# timing of the routed wires in the functional mode
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack final $reports/final_slack.rpt
set merge_report $reports/final_merge_slack.rpt
source $::env(FLOW_DIR)/merge_slack.tcl
report_clock_targets final $reports/final_clock.rpt
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_clock_skew -digits 1 >> $reports/final_latency.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
report_vt_mix $reports/final_vt.rpt
report_power -scene slow > $reports/final_power.rpt

# port buffers and the extracted port nets, for the route check and the integration note
source $::env(FLOW_DIR)/ports.tcl
check_port_nets
write_port_report $reports/final_ports.rpt

# and with the test controls free, for the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]
report_corner_slack final_test_free $reports/final_slack_test_free.rpt
