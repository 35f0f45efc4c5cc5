source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the flow leaves the test controls free, so that the shift paths get hold repair; sign-off holds them in each mode
unset_case_analysis [get_ports {scan_en test_mode}]

# placement fixed a buffer at each port; its net must still hold the port and the buffer alone
source $::env(FLOW_DIR)/ports.tcl
check_port_nets

# electrical repair of the new nets
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# memories leave the clock net until the register tree stands, so that the tree builder
# does not give them a separate and earlier tree
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![string match *clk [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lappend memory_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# buffered tree on M5 wires from the west clock pin
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) -max_skew $::env(CTS_MAX_SKEW)

# clock nets below a net that drive register clock pins, through the tree's buffers but not through clock gates
proc leaf_nets {net} {
  set found {}
  set drives_register 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set cell [$pin getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[leaf_nets [[$cell findITerm Y] getNet]]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} { lappend found $net }
  return $found
}

# each memory gets a buffer of its own beside its clock pin, fed from the input of the nearest leaf driver, so that it
# does not load a leaf: a memory clock pin takes as much as 40 registers. The feed moves up the tree by
# MEMORY_CLOCK_LEAD levels, so that the memory is clocked ahead of the registers that launch into it: its inputs
# need 50 ps of hold, and its read paths, which carry the map merge, gain the same time.
set memories [dict create]
foreach entry $memory_clocks {
  lassign $entry pin net
  dict lappend memories [$pin getInst] $entry
}
set index 0
dict for {memory entries} $memories {
  lassign [lindex $entries 0] pin net
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of [$net getName] for [$memory getName]"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_BUFFER)] memory_clock_buffer$index]
  set memory_box [$memory getBBox]
  set side [expr {$x < ([$memory_box xMin] + [$memory_box xMax]) / 2 ? -1 : 1}]
  set offset [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  $buffer setLocation [expr {$x + $side * $offset - ($side < 0 ? [[$buffer getMaster] getWidth] : 0)}] $y
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block memory_clock$index]
  $memory_net setSigType CLOCK
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(MEMORY_CLOCK_LEAD)} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $memory_net
  foreach entry $entries {
    [lindex $entry 0] connect $memory_net
  }
  puts [format "memory clock %s: %d pins on %s, fed from %s, nearest leaf driver %s %.1f um away" [$memory getName] \
    [llength $entries] [$buffer getName] [$feed getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}
detailed_placement

# scan chains along the built tree, from the scan ports' buffers
source $::env(FLOW_DIR)/scan_stitch.tcl
detailed_placement
check_port_nets

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_targets cts_tree $reports/cts_clock_tree.rpt

# setup and hold at both corners, then legal placement
repair_design -slew_margin 10 -cap_margin 10

# the map merge keeps the setup slack that the first functional change needs: its registers see the setup
# uncertainty of the constraints (24.5 ps) plus that slack, during this repair only
set merge_clocks [get_pins u_map.g_bank*.u_bank.w_data*/CLK]
set_clock_uncertainty -setup [expr {24.5 + $::env(MERGE_SLACK_LIMIT)}] $merge_clocks
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_clock_uncertainty -setup $merge_clocks

# the registers that data inputs reach keep more hold slack during this repair only (flow/ports.tcl)
set port_clocks [port_hold_clocks]
set_clock_uncertainty -hold [expr {8.0 + $::env(PORT_HOLD_MARGIN)}] $port_clocks
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_clock_uncertainty -hold $port_clocks
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt

# timing and clocks after repair
estimate_parasitics -placement
report_corner_slack cts $reports/cts_slack.rpt
report_clock_targets cts $reports/cts_clock.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 >> $reports/cts_latency.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
