set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_count $::env(SPARE_COUNT)
set spare_halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# kinds in the order that each row repeats them
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
}

# fixed cells, so that an island avoids taps, end caps, memories and earlier islands
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_obstacles {row} {
  global fixed_boxes
  set box [$row getBBox]
  set found {}
  foreach cell $fixed_boxes {
    lassign $cell x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend found [list $x0 $x1]
    }
  }
  return $found
}

proc is_free {obstacles x0 x1} {
  foreach span $obstacles {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
  }
  return 1
}

# packs the cells into the rows nearest y_centre and fixes them there. Each row is filled from
# x_edge towards x_edge + direction * width, or across a window centred on x_edge for direction 0.
proc place_island {block masters x_edge direction width y_centre} {
  global fixed_boxes
  switch -- $direction {
    1 { set low $x_edge; set high [expr {$x_edge + $width}] }
    -1 { set low [expr {$x_edge - $width}]; set high $x_edge }
    default { set low [expr {$x_edge - $width / 2}]; set high [expr {$x_edge + $width / 2}]; set direction 1 }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $low || [$box xMin] >= $high} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_centre)}]
    lappend rows [list $distance $row [expr {max($low, [$box xMin])}] [expr {min($high, [$box xMax])}]]
  }
  set rows [lsort -integer -index 0 $rows]
  set placed {}
  foreach entry $rows {
    if {[llength $masters] == 0} break
    lassign $entry distance row low high
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set low [expr {$origin + $site * int(ceil(double($low - $origin) / $site))}]
    set high [expr {$origin + $site * int(floor(double($high - $origin) / $site))}]
    set obstacles [row_obstacles $row]
    set cursor [expr {$direction > 0 ? $low : $high}]
    while {[llength $masters] > 0} {
      lassign [lindex $masters 0] name master
      set cell_width [$master getWidth]
      set x [expr {$direction > 0 ? $cursor : $cursor - $cell_width}]
      while {$x >= $low && $x + $cell_width <= $high && ![is_free $obstacles $x [expr {$x + $cell_width}]]} {
        incr x [expr {$direction * $site}]
      }
      if {$x < $low || $x + $cell_width > $high} break
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend obstacles [list $x [expr {$x + $cell_width}]]
      set box [$inst getBBox]
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend placed $inst
      set cursor [expr {$direction > 0 ? $x + $cell_width : $x}]
      set masters [lrange $masters 1 end]
    }
  }
  if {[llength $masters] > 0} {
    error "spare island [lindex $masters 0 0]: [llength $masters] cells found no free site"
  }
  return $placed
}

# an island of spare_count gates of each kind, inputs tied to its own tie-low cell, outputs open
proc add_island {block island x_edge direction y_centre} {
  global db dbu spare_count spare_kinds
  set masters [list [list ${island}_tie [$db findMaster TIELOx1_ASAP7_75t_L]]]
  set gate_width 0
  for {set index 0} {$index < $spare_count} {incr index} {
    foreach {kind master_name} $spare_kinds {
      set master [$db findMaster $master_name]
      lappend masters [list ${island}_${kind}_$index $master]
      incr gate_width [$master getWidth]
    }
  }

  # about square
  set row_box [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set width [expr {int(ceil(sqrt(double($gate_width) * $row_height)))}]
  set cells [place_island $block $masters $x_edge $direction $width $y_centre]

  set tie [lindex $cells 0]
  set low [odb::dbNet_create $block ${island}_low]
  [$tie findITerm L] connect $low
  foreach inst [lrange $cells 1 end] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin isInputSignal]} {
        $pin connect $low
      }
    }
  }

  set x_min [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] yMax}]]
  puts [format "spare island %s: %d gates and a tie cell at (%.3f %.3f) to (%.3f %.3f) um" \
    $island [expr {[llength $cells] - 1}] \
    [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
  return [concat [lmap inst $cells {$inst getName}] [list ${island}_low]]
}

set spare_names {}

# beside each map bank's register file, away from its pins and outside its halo
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend files [$inst getName]
  }
}
if {[llength $files] != 8} {
  error "expected 8 register files for the spare islands, found [llength $files]"
}
foreach name [lsort -dictionary $files] {
  set inst [$block findInst $name]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    set pin_box [$pin getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0} {
    lappend spare_names {*}[add_island $block spare_map$bank [expr {[$box xMin] - $spare_halo}] -1 $y_centre]
  } else {
    lappend spare_names {*}[add_island $block spare_map$bank [expr {[$box xMax] + $spare_halo}] 1 $y_centre]
  }
}

# register block, centred on its cells after global placement
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  set box [$inst getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
  set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count
}
if {$count == 0} {
  error "no cells of u_regs for the spare island"
}
set x_centre [expr {round($x_sum / $count)}]
set y_centre [expr {round($y_sum / $count)}]
puts [format "register block: %d cells, centre (%.3f %.3f) um" $count [expr {double($x_centre) / $dbu}] [expr {double($y_centre) / $dbu}]]
lappend spare_names {*}[add_island $block spare_regs $x_centre 0 $y_centre]

# kept by repair and the later stages
global_connect
set_dont_touch $spare_names
