source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline fixed at rtl freeze; the utilization that it gives the present netlist is printed
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2, %.1f%% utilization), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/rc.tcl

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

# taps every row; row pieces beside the memories that are too short for a tap are removed
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/pins.tcl

report_design_area
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
