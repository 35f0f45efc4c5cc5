# every data input drives one buffer and every output that switches is driven by one, placed on the core row
# nearest to its pin and fixed there, so that the port net is a short stub and the long wire lies behind the buffer

proc port_is_data {bterm} {
  return [expr {[[$bterm getNet] getSigType] eq "SIGNAL" && [$bterm getName] ni {clk_core clk_fabric}}]
}

proc port_key {name} {
  return [string map {[ _ ] {}} $name]
}

# inputs take BUFx4, which loads the pin no more than BUFx2 and drives the long wire twice as hard; the scan enable
# and other inputs of 16 loads or more take BUFx8, the start of a buffer tree. Outputs take BUFx2 for the 4 fF of
# the ahb, demodulator, interrupt and scan ports, and BUFx4 for the 8 fF of the mac ports.
proc port_buffer_master {bterm loads} {
  if {[$bterm getIoType] eq "INPUT"} {
    return [expr {$loads >= 16 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  }
  return [expr {[string match mac_* [$bterm getName]] ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
}

# the buffer that serves a port, or NULL: the single load of an input's net, the driver of an output's net
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return NULL }
  set pins [$net getITerms]
  if {[llength $pins] != 1} { return NULL }
  set cell [[lindex $pins 0] getInst]
  if {![string match BUF* [[$cell getMaster] getName]]} { return NULL }
  set side [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  if {[[[lindex $pins 0] getMTerm] getName] ne $side} { return NULL }
  return $cell
}

# the free stretches of each row, as ranges, with every placed cell and each macro with its halo taken out
proc row_gaps {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  set rows {}
  set by_height [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend by_height [$box yMin] [llength $rows]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
  set height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
  set bottom [tcl::mathfunc::min {*}[dict keys $by_height]]
  set used [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
    set y0 [expr {[$box yMin] - $grow}]
    set y1 [expr {[$box yMax] + $grow}]
    set first [expr {max(0, ($y0 - $bottom) / $height)}]
    set last [expr {($y1 - $bottom - 1) / $height}]
    for {set step $first} {$step <= $last} {incr step} {
      set y [expr {$bottom + $step * $height}]
      if {![dict exists $by_height $y]} continue
      foreach index [dict get $by_height $y] {
        dict lappend used $index [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
      }
    }
  }
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row x0 y0 x1 y1
    set gaps {}
    set start $x0
    set spans [expr {[dict exists $used $index] ? [dict get $used $index] : {}}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bx0 bx1
      if {$bx0 > $start} { lappend gaps [list $start [expr {min($bx0, $x1)}]] }
      set start [expr {max($start, $bx1)}]
    }
    if {$start < $x1} { lappend gaps [list $start $x1] }
    lset rows $index 5 $gaps
  }
  return $rows
}

# nearest legal spot to (x, y) for a cell of the given width, over the rows; returns the row's index and x
proc nearest_spot {rows x y width site} {
  set order {}
  set index 0
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    lappend order [list $index [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]]
    incr index
  }
  set best ""
  set best_cost 0
  foreach item [lsort -integer -index 1 $order] {
    lassign $item index dy
    if {$best ne "" && $dy >= $best_cost} break
    lassign [lindex $rows $index] row x0 y0 x1 y1 gaps
    foreach gap $gaps {
      lassign $gap g0 g1
      set first [expr {$x0 + (($g0 - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($g1 - $width - $x0) / $site) * $site}]
      if {$last < $first} continue
      set want [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
      set at [expr {min($last, max($first, $want))}]
      set cost [expr {abs($at + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $at]
        set best_cost $cost
      }
    }
  }
  return $best
}

# takes the cell's span out of its row's gaps
proc take_spot {rows index at width} {
  set entry [lindex $rows $index]
  set gaps {}
  foreach gap [lindex $entry 5] {
    lassign $gap g0 g1
    if {$at >= $g1 || $at + $width <= $g0} {
      lappend gaps $gap
      continue
    }
    if {$at > $g0} { lappend gaps [list $g0 $at] }
    if {$at + $width < $g1} { lappend gaps [list [expr {$at + $width}] $g1] }
  }
  lset rows $index 5 $gaps
  return $rows
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc insert_port_buffers {report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set rows [row_gaps $block $::env(MACRO_HALO)]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set out [open $report_file w]
  puts $out [format "%-24s %-6s %-28s %-20s %8s" port dir buffer cell "um"]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![port_is_data $bterm]} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set loads [llength [$net getITerms]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]

    # unread inputs get no buffer; scan inputs get theirs now and their chain later
    if {$input && $loads == 0 && ![string match scan_in* $name]} {
      puts $out [format "%-24s %-6s %-28s %-20s %8s" $name in - - "no load"]
      continue
    }

    # synthesis already gives the tied outputs a buffer of their own, which is kept
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL" || $input} {
      set master [$db findMaster [port_buffer_master $bterm $loads]]
      set key [port_key $name]
      set buffer [odb::dbInst_create $block $master port_buffer_$key]
      set inner [odb::dbNet_create $block port_net_$key]
      foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $inner
      }
      [$buffer findITerm [expr {$input ? "A" : "Y"}]] connect $net
      [$buffer findITerm [expr {$input ? "Y" : "A"}]] connect $inner
    }

    lassign [pin_centre $bterm] x y
    set width [[$buffer getMaster] getWidth]
    set spot [nearest_spot $rows $x $y $width $site]
    if {$spot eq ""} { error "no row has room for the buffer of $name" }
    lassign $spot index at
    set row [lindex [lindex $rows $index] 0]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $at [lindex [lindex $rows $index] 2]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    set rows [take_spot $rows $index $at $width]

    set box [$buffer getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    puts $out [format "%-24s %-6s %-28s %-20s %8.2f" $name [expr {$input ? "in" : "out"}] [$buffer getName] \
      [[$buffer getMaster] getName] $distance]
    incr count
  }
  close $out
  puts "port buffers: $count placed at their pins and fixed"
}

# a port net holds its port and its buffer alone; any other load or driver stops the stage
proc check_port_nets {} {
  set block [ord::get_db_block]
  set faults {}
  foreach bterm [$block getBTerms] {
    if {![port_is_data $bterm]} continue
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 0 && [$bterm getIoType] eq "INPUT"} continue
    if {[port_buffer $bterm] eq "NULL" || [llength [$net getBTerms]] != 1} {
      lappend faults "[$bterm getName] ([llength [$net getITerms]] cell pins on [$net getName])"
    }
  }
  if {[llength $faults] > 0} {
    error "port nets with more than their buffer: [join $faults {, }]"
  }
}

# the flow reads an input's hold about 6 ps better than sign-off, where the port's reference register arrives early
# under the derate, so hold repair gives the registers that the data inputs reach PORT_HOLD_MARGIN more uncertainty
proc port_hold_clocks {} {
  set data_inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk_core clk_fabric rst_core_n rst_fabric_n scan_en test_mode}} {
      lappend data_inputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock ne ""} { lappend names [get_full_name $clock] }
  }
  set clocks [get_pins [lsort -unique $names]]
  puts "input hold: [llength $clocks] registers reached from [llength $data_inputs] data inputs"
  return $clocks
}

# wire and cell pin capacitance of a port net at a corner, in fF, from the report of the net; the port's own
# load from the constraints is left out
proc port_net_load {net corner} {
  with_output_to_variable text [list report_net -scene $corner -digits 4 $net]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    error "no wire capacitance for $net at $corner"
  }
  set loads [string range $text [string first "Load pins" $text] end]
  set pins 0.0
  set found 0
  foreach {line cap} [regexp -all -inline -line {^ \S+ input \([^)]*\) [0-9.]+-?([0-9.]*)} $loads] {
    if {![regexp {\) ([0-9.]+)-?([0-9.]*)} $line -> low high]} { error "unread load of $net: $line" }
    set pins [expr {$pins + ($high eq "" ? $low : $high)}]
    incr found
  }
  return [list $wire $pins $found]
}

# each port's buffer, its distance from the pin, and its net's capacitance at both corners
proc write_port_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-24s %-4s %-28s %-20s %5s %7s %9s %9s %9s" port dir buffer cell pins "um" \
    "wire (fF)" "pins (fF)" "total (fF)"]
  foreach bterm [$block getBTerms] {
    if {![port_is_data $bterm]} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set dir [expr {$input ? "in" : "out"}]
    set buffer [port_buffer $bterm]
    set cells [llength [$net getITerms]]
    if {$buffer eq "NULL"} {
      puts $out [format "%-24s %-4s %-28s %-20s %5d %7s %9s %9s %9s" $name $dir - - $cells - - - -]
      continue
    }
    lassign [pin_centre $bterm] x y
    set box [$buffer getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set worst_wire 0.0
    set worst_pins 0.0
    foreach corner {slow fast} {
      lassign [port_net_load [$net getName] $corner] wire pins found
      if {$input && $found != 1} { error "$name: $found loads in the report of [$net getName]" }
      set worst_wire [expr {max($worst_wire, $wire)}]
      set worst_pins [expr {max($worst_pins, $pins)}]
    }
    puts $out [format "%-24s %-4s %-28s %-20s %5d %7.2f %9.3f %9s %9s" $name $dir [$buffer getName] \
      [[$buffer getMaster] getName] $cells $distance $worst_wire \
      [expr {$input ? [format %.3f $worst_pins] : "-"}] \
      [expr {$input ? [format %.3f [expr {$worst_wire + $worst_pins}]] : "-"}]]
  }
  close $out
}
