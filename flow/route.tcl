source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(REPORTS_DIR)

# as in the tree stage, the test controls stay free for hold repair
unset_case_analysis [get_ports {scan_en test_mode}]
set_wire_rc -clock -layer M5

# where an M5 track runs through a column of memory pins, the router puts every via on that one track and
# cannot space them at the register files' pin pitch of 0.144 um. The track is blocked beside each data pin until
# routing ends. A clock pin keeps it but loses the next track inward, where its wire would turn beside the
# memory's supply pins.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]

# the platform's M5 tracks, in database units
set track_offset 12
set track_pitch 48
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst_box [$inst getBBox]
  set centre [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$pin getBBox]
    if {![string match *clk [[$pin getMTerm] getName]]} {
      set low [$box xMin]
      set high [$box xMax]
    } elseif {[$box xMax] < $centre} {
      set low [expr {[$box xMax] + 1}]
      set high [expr {[$box xMax] + 76}]
    } else {
      set low [expr {[$box xMin] - 76}]
      set high [expr {[$box xMin] - 1}]
    }
    for {set track [expr {$track_offset + $track_pitch * int(ceil(double($low - $track_offset) / $track_pitch))}]} \
      {$track <= $high} {incr track $track_pitch} {
      lappend pin_blockages [odb::dbObstruction_create $block $m5 [expr {$track - $track_pitch / 2}] [expr {[$box yMin] - 60}] \
        [expr {$track + $track_pitch / 2}] [expr {[$box yMax] + 60}]]
    }
  }
}
puts "M5 tracks blocked at [llength $pin_blockages] places beside memory pins"

# global route, judged before anything is repaired on it
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route $reports/global_route_slack.rpt
report_clock_targets global_route $reports/global_route_clock.rpt

# repair on the global routes, then the routes of the changed nets again
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# the map merge keeps the setup slack that the first functional change needs: its registers see the setup
# uncertainty of the constraints (24.5 ps) plus that slack, during this repair only
set merge_clocks [get_pins u_map.g_bank*.u_bank.w_data*/CLK]
set_clock_uncertainty -setup [expr {24.5 + $::env(MERGE_SLACK_LIMIT)}] $merge_clocks
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_clock_uncertainty -setup $merge_clocks
source $::env(FLOW_DIR)/ports.tcl
set port_clocks [port_hold_clocks]
set_clock_uncertainty -hold [expr {8.0 + $::env(PORT_HOLD_MARGIN)}] $port_clocks
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_clock_uncertainty -hold $port_clocks
detailed_placement
check_placement -verbose -report_file_name $reports/route_check_placement.rpt
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack global_route_repaired $reports/global_route_repaired_slack.rpt

# antennas on the global routes
check_antennas -report_file $reports/route_antenna_global.rpt

# detailed route; the thread count comes from the command line
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/route_antenna.rpt
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set markers [open $reports/route_drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
puts "router violations: $violations"
report_wiring route $reports/route_wiring.rpt

foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

# the database before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def
