set halo $::env(MACRO_HALO)
set west_low [expr {$core_y0 + $ram_height + $halo}]
set west_high [expr {$core_y1 - $ram_height - $halo}]
set east_from [expr {$east_x0 + $halo}]

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}

# core clock and reset on the west edge just above the southwest memories
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region [format "left:%.2f-%.2f" $west_low [expr {$west_low + 3.0}]]

# demodulator on the west edge beside the intake
set_io_pin_constraint -pin_names [ports_like $block {dmd_*}] -region [format "left:%.2f-%.2f" [expr {$west_low + 4.0}] $west_high]

# mac request and result on the east edge
set_io_pin_constraint -pin_names [ports_like $block {mac_*}] -region right:*

# ahb, interrupt, fabric clock and reset on the north edge over the east region
set_io_pin_constraint -pin_names [ports_like $block {ahb_* irq clk_fabric rst_fabric_n}] -region [format "top:%.2f-%.2f" $east_from $die_width]

# scan on the south edge over the east region
set_io_pin_constraint -pin_names [ports_like $block {scan_* test_mode}] -region [format "bottom:%.2f-%.2f" $east_from $die_width]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
