source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/ports.tcl
set reports $::env(REPORTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# the routed database that the change starts from, global routes taken from its wires. Its fill is taken out for a
# change that places cells, and kept for one in metal only.
proc eco_open {{keep_fill 0}} {
  global block dbu base_cells base_places platform
  read_db $::env(BASE_DIR)/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_DIR)/rc.tcl
  unset_case_analysis [get_ports {scan_en test_mode}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {!$keep_fill} {
    remove_fillers
  }
  file copy -force $::env(BASE_DIR)/reports/scan_chains.rpt $::env(REPORTS_DIR)/scan_chains.rpt

  # cell names, masters and places of the base, to count what the change adds, resizes and moves
  set base_cells [dict create]
  set base_places [dict create]
  foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [[$inst getMaster] getName]
    dict set base_places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# scan chains traced from each scan input through buffers and inverters to its scan output, as the base's final
# stage traces them
proc scan_successors {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set cell [$pin getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found [list flop $cell]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[scan_successors [[$cell findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}

proc eco_scan_trace {} {
  global block reports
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
}

# a new cell of a kind, beside a cell of the base
proc eco_cell {master name near} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "no cell $name of $master"
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# new and resized cells are legalized with every other cell of the base locked in place
proc eco_legalize {} {
  global block base_cells reports

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/eco_check_placement.rpt
}

# wires of the nets whose pins changed or moved are taken out and routed again; returns those nets by name
proc eco_route {changed_nets} {
  global block base_cells base_places reports

  # nets to route again: those named by the change, and every net on a new, resized or moved cell
  set rerouted [dict create]
  foreach net $changed_nets {
    dict set rerouted [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [[$inst getMaster] getName]
        && [dict get $base_places $name] eq [$inst getLocation]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # a pin that the router finds no access to stops it (DRT-1231) on nets that were not touched;
  # their wires are taken out too and the route runs again
  set attempts 0
  while {[catch {detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]} {
    incr attempts
    set blocked [regexp -all -inline {net ([^ ]+) } $message]
    if {$attempts > 2 || [llength $blocked] == 0} {
      error "detailed route stopped: $message"
    }
    foreach {match name} $blocked {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -start_incremental
    global_route -end_incremental
  }
  return $rerouted
}

# supplies, checks, the change's size against its start, the database, netlist and reports
proc eco_close {rerouted} {
  global block base_cells base_places reports platform

  global_connect
  check_placement -verbose -report_file_name $reports/final_check_placement.rpt
  detailed_route -check_only -output_drc $reports/final_drc.rpt
  set markers [open $reports/final_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $markers]]
  close $markers
  puts "router violations: $violations"
  report_wiring final $reports/final_wiring.rpt

  # the change's size
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} continue
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
      incr added
    } elseif {[dict get $base_cells $name] ne $master} {
      incr resized
    } elseif {[dict get $base_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name master} $base_cells {
    if {![regexp {^(FILLER|TAPCELL)} $master] && ![dict exists $present $name]} {
      incr removed
    }
  }
  set size [open $reports/eco_size.rpt w]
  puts $size "cells added $added, removed $removed, resized $resized, moved $moved; nets routed again [dict size $rerouted]"
  close $size
  puts "eco size: cells added $added, removed $removed, resized $resized, moved $moved"

  # database, DEF and netlist without fill and taps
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

  eco_scan_trace

  # timing of the routed wires in the functional mode, and with the test controls free
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_corner_slack final $reports/final_slack.rpt
  set merge_report $reports/final_merge_slack.rpt
  source $::env(FLOW_DIR)/merge_slack.tcl
  report_clock_targets final $reports/final_clock.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_electrical.rpt
  report_design_area > $reports/final_area.rpt
  report_vt_mix $reports/final_vt.rpt
  check_port_nets
  write_port_report $reports/final_ports.rpt
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_corner_slack final_test_free $reports/final_slack_test_free.rpt
}

# a change that adds cells: legalized, routed, filled again
proc eco_finish {changed_nets} {
  # a change reaches a port only through the buffer at its pin
  check_port_nets

  # no design-wide repair here: on global-route parasitics the base's paths read a few ps worse than on its
  # extracted wires, and hold repair then buffered 530 of them in a change that touched nothing. A change sizes
  # its own cells and mends its own paths.
  eco_legalize
  set rerouted [eco_route $changed_nets]
  filler_placement $::env(FILL_CELLS)
  eco_close $rerouted
}
