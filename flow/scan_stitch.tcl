set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set pin [$cell findITerm $input]
    if {$pin eq "NULL"} { return "" }
    set net [$pin getNet]
  }
  return ""
}

# scan flops by clock, with their centres
set flops [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', neither clk_core nor clk_fabric"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a group of flops in an even number of columns, up the first and down the next, so that both ends lie at the south
# the column count balances the climb of each column against the sideways steps between neighbours
proc serpentine {group} {
  set xs [lmap entry $group { lindex $entry 1 }]
  set ys [lmap entry $group { lindex $entry 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(2, 2 * round(sqrt([llength $group] * double($width) / (3.0 * $height)) / 2))}]
  set sorted [lsort -integer -index 1 $group]
  set size [llength $sorted]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $sorted [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -increasing -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    }
  }
  return [lmap entry $order { lindex $entry 0 }]
}

# clk_core in vertical stripes of equal counts, west to east; the ports' chains are handed out in the same order
set core_chains 15
set core_flops [lsort -integer -index 1 [dict get $flops clk_core]]
set core_count [llength $core_flops]
set port_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[$block findBTerm scan_in\[$chain\]] getBBox]
  lappend port_order [list $chain [$box xMin]]
}
set chains [dict create]
set stripe 0
foreach entry [lsort -integer -index 1 $port_order] {
  set chain [lindex $entry 0]
  set group [lrange $core_flops [expr {$stripe * $core_count / $core_chains}] [expr {($stripe + 1) * $core_count / $core_chains - 1}]]
  dict set chains $chain [list clk_core [serpentine $group]]
  incr stripe
}
dict set chains 15 [list clk_fabric [serpentine [dict get $flops clk_fabric]]]

# the scan input gets a buffer beside its pin, as every other input has one
proc input_buffer {chain} {
  global block db
  set bterm [$block findBTerm scan_in\[$chain\]]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in\[$chain\]]
    $bterm connect $port_net
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer$chain]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}] [$core yMin]
  $buffer setPlacementStatus PLACED
  set wire [odb::dbNet_create $block scan_in_wire$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $wire
  return $wire
}

# the scan output already has a buffer from placement, which synthesis tied low
proc output_buffer {chain} {
  global block
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no output buffer"
  }
  return [[$driver getInst] findITerm A]
}

# ties that are left without a load
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} return
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} return
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

# stitching: scan input, each flop's QN to the next flop's SI, last QN to the scan output
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set summary {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [dict get $chains $chain] clock members
  set previous [input_buffer $chain]
  set position 0
  set length 0.0
  set last_box ""
  foreach inst $members {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_$position]
      $output connect $previous
    }
    set box [$inst getBBox]
    if {$last_box ne ""} {
      set length [expr {$length + (abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])) / double($dbu)}]
    }
    set last_box $box
    incr position
  }
  set output_pin [output_buffer $chain]
  set tie_net [$output_pin getNet]
  $output_pin disconnect
  $output_pin connect $previous
  remove_idle_tie $tie_net

  set line [format "chain %2d  %-10s %5d flops  %8.1f um between flops  first %s  last %s" \
    $chain $clock [llength $members] $length [[lindex $members 0] getName] [[lindex $members end] getName]]
  lappend summary $line
  puts "scan $line"
}
puts $report "scan chains: scan_in\[i\] to SI of the first flop, QN of each flop to SI of the next, QN of the last to scan_out\[i\]"
puts $report "each stage inverts, since the scan flop has QN only"
puts $report ""
puts $report [join $summary \n]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [dict get $chains $chain] clock members
  puts $report ""
  puts $report "chain $chain ($clock, [llength $members] flops)"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}
close $report
