set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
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

# scan flops by clock, grouped by the clock net on their clock pin
set leaves [dict create clk_core [dict create] clk_fabric [dict create]]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_source $clock_net]
  if {![dict exists $leaves $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', neither clk_core nor clk_fabric"
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock_leaves [dict get $leaves $clock]
  dict lappend clock_leaves [$clock_net getName] $entry
  dict set leaves $clock $clock_leaves
}

# one entry a leaf: its flops and their centre
proc leaf_groups {clock_leaves} {
  set groups {}
  dict for {net members} $clock_leaves {
    set xs [lmap entry $members { lindex $entry 1 }]
    set ys [lmap entry $members { lindex $entry 2 }]
    set count [llength $members]
    lappend groups [list $members [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] $count]
  }
  return $groups
}

# leaves in an even number of columns, up the first and down the next, so that both ends lie at the south; the flops
# of a leaf follow each other, so that a shift link joins two leaves only where the chain steps to the next leaf,
# since a link between leaves sees their skew and needs hold buffers where the next one is clocked late
proc serpentine {groups} {
  set xs [lmap entry $groups { lindex $entry 1 }]
  set ys [lmap entry $groups { lindex $entry 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(2, 2 * round(sqrt([llength $groups] * double($width) / (3.0 * $height)) / 2))}]
  set sorted [lsort -integer -index 1 $groups]
  set size [llength $sorted]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $sorted [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach group [lsort -integer $direction -index 2 $part] {
      lappend order {*}[lmap entry [lsort -integer $direction -index 2 [lindex $group 0]] { lindex $entry 0 }]
    }
  }
  return $order
}

# clk_core leaves in vertical stripes of about equal flop counts, west to east, then cut into chains of equal
# length; the ports' chains are handed out in the same order
set core_chains 15
set core_groups [lsort -integer -index 1 [leaf_groups [dict get $leaves clk_core]]]
set core_count [tcl::mathop::+ {*}[lmap group $core_groups { lindex $group 3 }]]
set stripes [lrepeat $core_chains {}]
set counted 0
foreach group $core_groups {
  set stripe [expr {min($core_chains - 1, ($counted + [lindex $group 3] / 2) * $core_chains / $core_count)}]
  lset stripes $stripe [list {*}[lindex $stripes $stripe] $group]
  incr counted [lindex $group 3]
}
set core_order {}
foreach stripe $stripes {
  if {[llength $stripe] > 0} {
    lappend core_order {*}[serpentine $stripe]
  }
}
set port_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[$block findBTerm scan_in\[$chain\]] getBBox]
  lappend port_order [list $chain [$box xMin]]
}
set chains [dict create]
set part 0
foreach entry [lsort -integer -index 1 $port_order] {
  set members [lrange $core_order [expr {$part * $core_count / $core_chains}] [expr {($part + 1) * $core_count / $core_chains - 1}]]
  dict set chains [lindex $entry 0] [list clk_core $members]
  incr part
}
dict set chains 15 [list clk_fabric [serpentine [leaf_groups [dict get $leaves clk_fabric]]]]

# the scan ports' buffers stand at their pins since placement; the output's was tied low by synthesis
proc input_buffer {chain} {
  global block
  set buffer [port_buffer [$block findBTerm scan_in\[$chain\]]]
  if {$buffer eq "NULL"} {
    error "scan_in\[$chain\] has no input buffer"
  }
  return [[$buffer findITerm Y] getNet]
}

proc output_buffer {chain} {
  global block
  set buffer [port_buffer [$block findBTerm scan_out\[$chain\]]]
  if {$buffer eq "NULL"} {
    error "scan_out\[$chain\] has no output buffer"
  }
  return [$buffer findITerm A]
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
  set last_leaf ""
  set leaf_steps 0
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr leaf_steps
    }
    set last_leaf $leaf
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
  [$output_pin getInst] setDoNotTouch 0
  $output_pin disconnect
  $output_pin connect $previous
  [$output_pin getInst] setDoNotTouch 1
  remove_idle_tie $tie_net

  set line [format "chain %2d  %-10s %5d flops  %8.1f um between flops  %4d links between leaves  first %s  last %s" \
    $chain $clock [llength $members] $length $leaf_steps [[lindex $members 0] getName] [[lindex $members end] getName]]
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
