set reports $::env(REPORTS_DIR)
if {![file isdirectory $reports] || ![file writable $reports]} {
  error "REPORTS_DIR '$reports' is not a writable folder"
}
# a run that stops on an error leaves no report behind
set report_file $reports/final_hold_buffers.rpt
file delete $report_file
set margin $::env(HOLD_MARGIN)

source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# repeaters, which the traces pass through as the final stage's scan trace does, and the hold buffers
set repeaters [dict create]
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} { dict set repeaters $inst 1 }
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![regexp {^BUF} $master]} { error "hold buffer [$inst getName] is a $master" }
  foreach pin {A Y} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { error "hold buffer [$inst getName] has its $pin pin unconnected" }
  }
  lappend hold_buffers $inst
}
puts "hold buffers: [llength $hold_buffers]"

# functional mode on the corners of load_corners.tcl, with the test controls held at 0 as sign-off holds them
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)

# shift mode on the same libraries; its scenes come first, so that its port budgets see the tree
set shift_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
if {[info exists ::env(SHIFT_SDC_FILE)]} { set shift_sdc $::env(SHIFT_SDC_FILE) }
set_mode shift
foreach {corner process} {slow SS fast FF} {
  set libraries [lmap library [get_libs -quiet *_${process}_*] { get_name $library }]
  if {[llength $libraries] == 0} { error "no $process library is loaded for the shift mode" }
  lappend libraries {*}$::env(MACROS)
  define_scene shift_$corner -mode shift -liberty $libraries
}
read_sdc -mode shift $shift_sdc
set scenes {slow "func SS" fast "func FF" shift_slow "shift SS" shift_fast "shift FF"}

# parasitics as the final stage extracts them, or a sign-off SPEF of the same layout for every scene
source $::env(FLOW_DIR)/rc.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics "SPEF $::env(HOLD_SPEF)"
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted with the final stage's rules ($platform/rcx_patterns.rules, -for_timing)"
}

# unloaded outputs (spares, unused memory outputs) have no wire; a hold buffer without parasitics means a wrong SPEF
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed parasitic annotation report: [string range $annotation 0 200]"
}
set bare [regexp -all -line {^\s*hold[0-9]+/Y\s*$} $annotation]
if {$bare > 0} { error "$bare hold buffer outputs have no parasitics ($parasitics)" }
set parasitics "$parasitics; $unannotated drivers unannotated, $partial in part"

# sink pins of a net through repeaters, by timing name, each with its class; memoized by net
set sink_class [dict create]
set sink_pin [dict create]
set sink_net [dict create]
set sink_owner [dict create]
set net_sinks [dict create]
proc sinks_of {net} {
  global repeaters sink_class sink_pin sink_net sink_owner net_sinks
  if {[dict exists $net_sinks $net]} { return [dict get $net_sinks $net] }
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[dict exists $repeaters $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} { error "repeater [$inst getName] on [$net getName] has no output net" }
      lappend found {*}[sinks_of $output]
      continue
    }
    set timing_pin [sta::db_to_sta_pin $pin]
    set name [get_full_name $timing_pin]
    set master [[$inst getMaster] getName]
    set port [[$pin getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set class memory
    } elseif {[regexp {^(SDF|DFF)} $master] && $port eq "SI"} {
      set class scan
    } elseif {[regexp {^(SDF|DFF)} $master] && $port ni {SE CLK}} {
      set class data
    } elseif {[regexp {^ICG} $master]} {
      set class enable
    } else {
      set class other
    }
    dict set sink_class $name $class
    dict set sink_pin $name $timing_pin
    dict set sink_net $name $net
    dict set sink_owner $name [$inst getName]
    lappend found $name
  }
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    dict set sink_class $name port
    dict set sink_pin $name [get_ports $name]
    dict set sink_net $name $net
    lappend found $name
  }
  dict set net_sinks $net $found
  return $found
}

# hold buffers of the repeater chain that drives a net, nearest first, and the driver at its head
proc chain_of {net} {
  global repeaters
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $buffers [expr {[llength [$net getBTerms]] ? "port" : "none"}]]
    }
    set inst [$driver getInst]
    if {![dict exists $repeaters $inst]} { return [list $buffers $driver] }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend buffers [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return [list $buffers none]
}

# sinks of each hold buffer, and the hold buffers of each sink's chain
set buffer_sinks [dict create]
foreach buffer $hold_buffers {
  set sinks [lsort -unique [sinks_of [[$buffer findITerm Y] getNet]]]
  if {[llength $sinks] == 0} { error "hold buffer [$buffer getName] drives no pin" }
  dict set buffer_sinks [$buffer getName] $sinks
}
set sink_chain [dict create]
dict for {name net} $sink_net {
  dict set sink_chain $name [lindex [chain_of $net] 0]
}
puts "sinks: [dict size $sink_pin]"

# slack of a sink's worst hold path in a scene, and the delay that the sink's own hold buffers add on it: for each
# buffer, the arrival at the pin that it drives less the arrival at its input
set slack [dict create]
set added [dict create]
proc record_path {scene sink path} {
  global sink_chain slack added
  set value [get_property $path slack]
  if {[dict exists $slack $sink $scene] && [dict get $slack $sink $scene] <= $value} return
  set chain [dict get $sink_chain $sink]
  set points [get_property $path points]
  set delay 0.0
  set left [llength $chain]
  for {set i [expr {[llength $points] - 3}]} {$i >= 0 && $left > 0} {incr i -1} {
    set point [lindex $points $i]
    if {![regexp {^(hold[0-9]+)/A$} [get_full_name [get_property $point pin]] -> buffer] || $buffer ni $chain} continue
    set delay [expr {$delay + [get_property [lindex $points $i+2] arrival] - [get_property $point arrival]}]
    incr left -1
  }
  if {$left > 0} { error "the worst hold path to $sink in scene $scene passes $left of its hold buffers [join $chain] too few" }
  dict set slack $sink $scene $value
  dict set added $sink $scene $delay
}

# endpoints in bulk, then the pins inside logic, or with no check, one by one
set pins [dict values $sink_pin]
foreach {scene label} $scenes {
  foreach path [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 1000000 -endpoint_path_count 1] {
    record_path $scene [get_full_name [get_property $path endpoint]] $path
  }
}
set inner 0
dict for {sink pin} $sink_pin {
  if {[dict exists $slack $sink]} continue
  incr inner
  foreach {scene label} $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -through $pin -group_path_count 1 -endpoint_path_count 1] {
      record_path $scene $sink $path
    }
  }
}
puts "sinks timed through: $inner"

# a sink needed its chain in a scene where its slack without the chain's delay falls below the margin
set sink_needs [dict create]
set sink_worst [dict create]
dict for {sink class} $sink_class {
  set needs {}
  foreach {scene label} $scenes {
    if {![dict exists $slack $sink $scene]} continue
    set without [expr {[dict get $slack $sink $scene] - [dict get $added $sink $scene]}]
    if {$without < $margin} { lappend needs $scene }
    if {![dict exists $sink_worst $sink] || $without < [dict get $sink_worst $sink]} { dict set sink_worst $sink $without }
  }
  dict set sink_needs $sink $needs
}

# each buffer counts once, under the class of its sink with the least slack without the chain, or under the first
# class in this order where none of its sinks is timed
set classes {scan "scan input (SI)" memory "memory input" data "register data" enable "clock-gate enable" port "output port" other "other"}
set buffer_class [dict create]
set buffer_mixed [dict create]
set buffer_needs [dict create]
dict for {buffer sinks} $buffer_sinks {
  set served [lsort -unique [lmap sink $sinks { dict get $sink_class $sink }]]
  set needs {}
  set worst ""
  set class ""
  foreach sink $sinks {
    lappend needs {*}[dict get $sink_needs $sink]
    if {[dict exists $sink_worst $sink] && ($worst eq "" || [dict get $sink_worst $sink] < $worst)} {
      set worst [dict get $sink_worst $sink]
      set class [dict get $sink_class $sink]
    }
  }
  if {$class eq ""} {
    foreach {candidate label} $classes {
      if {$candidate in $served} { set class $candidate; break }
    }
  }
  dict set buffer_class $buffer $class
  dict set buffer_needs $buffer [expr {$worst eq "" ? "untimed" : [lsort -unique $needs]}]
  if {[llength $served] > 1} { dict set buffer_mixed $buffer [join $served +] }
}

# area of the hold buffers against the standard cells without taps and fill
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set buffer_area [dict create]
set masters [dict create]
foreach buffer $hold_buffers {
  set master [$buffer getMaster]
  dict set buffer_area [$buffer getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr masters [$master getName]
}

# clock arrival at a clock pin in the fast functional scene, midway between early and late as the clock reports take it
set arrivals [dict create]
proc clock_arrival {pin} {
  global arrivals
  if {[dict exists $arrivals $pin]} { return [dict get $arrivals $pin] }
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  dict set arrivals $pin [expr {($early + $late) / 2.0}]
  return [dict get $arrivals $pin]
}

# clock gate above a clock net, through the tree's buffers, or none for the ungated tree
set gates [dict create]
proc clock_gate_of {net} {
  global gates repeaters
  if {[dict exists $gates $net]} { return [dict get $gates $net] }
  set gate ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } elseif {[dict exists $repeaters $inst]} {
      set gate [clock_gate_of [[$inst findITerm A] getNet]]
    }
  }
  dict set gates $net $gate
  return $gate
}

# shift links: the scan input of each flop from the flop or port at the head of its repeater chain
set links [dict create]
set skews {}
set leaves [dict create]
set flop_gates [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} continue
  dict incr leaves [[$inst findITerm CLK] getNet]
  dict incr flop_gates [clock_gate_of [[$inst findITerm CLK] getNet]]
  lassign [chain_of [$scan_in getNet]] buffers head
  if {$head eq "port"} {
    set kind "from a scan input port"
  } elseif {$head eq "none" || ![regexp {^(SDF|DFF)} [[[$head getInst] getMaster] getName]]} {
    set kind "from other logic"
  } elseif {[[[$head getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    set kind "same clock leaf"
  } elseif {[clock_gate_of [[[$head getInst] findITerm CLK] getNet]] eq [clock_gate_of [[$inst findITerm CLK] getNet]]} {
    set kind "other leaf, same gate"
  } else {
    set kind "other leaf, other gate"
  }
  dict incr links $kind
  dict incr links "$kind buffers" [llength $buffers]
  if {[llength $buffers]} { dict incr links "$kind buffered" }
  set sink [get_full_name [sta::db_to_sta_pin $scan_in]]
  if {![dict exists $sink_needs $sink] || [llength [dict get $sink_needs $sink]] == 0} continue
  dict incr links "$kind needed"
  dict incr links "$kind needed buffers" [llength $buffers]
  if {$kind ni {"from a scan input port" "from other logic"}} {
    set capture [clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
    set launch [clock_arrival [sta::db_to_sta_pin [[$head getInst] findITerm CLK]]]
    lappend skews [list [expr {$capture - $launch}] [llength $buffers] $kind]
  }
}

# memories: hold buffers on the input pins, and the clock pin against the launching registers
set memory_buffers [dict create]
dict for {buffer sinks} $buffer_sinks {
  foreach owner [lsort -unique [lmap sink $sinks { expr {[dict get $sink_class $sink] eq "memory" ? [dict get $sink_owner $sink] : [continue]} }]] {
    dict lappend memory_buffers $owner $buffer
  }
}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inputs {}
  set clock ""
  set buffered 0
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    if {[string match *clk [[$pin getMTerm] getName]]} {
      set clock [sta::db_to_sta_pin $pin]
      continue
    }
    set timing_pin [sta::db_to_sta_pin $pin]
    lappend inputs $timing_pin
    if {[dict exists $sink_class [get_full_name $timing_pin]]} { incr buffered }
  }
  if {$clock eq ""} { error "memory [$inst getName] has no connected clock pin" }
  set launch_times {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {![get_property $start is_register_clock] || [get_property [get_property $start instance] is_macro]} continue
    lappend launch_times [clock_arrival $start]
  }
  if {[llength $launch_times] == 0} { error "memory [$inst getName] has no launching register" }
  set launch [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
  set count [expr {[dict exists $memory_buffers [$inst getName]] ? [llength [dict get $memory_buffers [$inst getName]]] : 0}]
  lappend memories [list [get_full_name [sta::db_to_sta_inst $inst]] [[$inst getMaster] getName] [llength $inputs] $buffered $count \
    [clock_arrival $clock] $launch [llength $launch_times]]
}

# report, written at the end so that a failed run leaves none
set database $::env(RESULTS_DIR)/final.odb
set lines {}
lappend lines "hold buffers (instances hold<N>) of $database"
lappend lines "parasitics: $parasitics"
lappend lines "scenes: [join [dict values $scenes] {, }] (func: [file tail $::env(SDC_FILE)] with scan_en and test_mode at 0; shift: [file tail $shift_sdc])"
lappend lines "the sinks of a buffer are the pins it reaches through buffers and inverters"
lappend lines "a buffer that serves several classes counts under the class of its sink with the least slack without the chain"
lappend lines ""
lappend lines "which scene needed a buffer is an estimate by subtraction: for each sink, the hold slack of its worst path in each"
lappend lines "scene with the buffers in place, less the delay that its own hold buffers add on that path (each buffer's cell delay"
lappend lines "and the wire it drives); a scene needed the chain where that is below the hold margin of $margin ps, and a buffer"
lappend lines "where one of its sinks did. Resizing, the driver's load and other paths are not redone."
lappend lines ""

lappend lines "buffers by the class they serve"
lappend lines [format "%-20s %8s %6s %8s %8s %8s %12s" class buffers mixed "BUFx2" "BUFx4" sinks "area (um2)"]
set total_area 0.0
foreach {class label} $classes {
  set count 0
  set mixed 0
  set small 0
  set large 0
  set area 0.0
  dict for {buffer owner} $buffer_class {
    if {$owner ne $class} continue
    incr count
    if {[dict exists $buffer_mixed $buffer]} { incr mixed }
    set master [[$block findInst $buffer] getMaster]
    if {[string match BUFx2_* [$master getName]]} { incr small } elseif {[string match BUFx4_* [$master getName]]} { incr large }
    set area [expr {$area + [dict get $buffer_area $buffer]}]
  }
  set sinks [llength [lmap {sink owner} $sink_class { expr {$owner eq $class ? $sink : [continue]} }]]
  lappend lines [format "%-20s %8d %6d %8d %8d %8d %12.2f" $label $count $mixed $small $large $sinks $area]
  set total_area [expr {$total_area + $area}]
}
lappend lines [format "%-20s %8d %6d %8s %8s %8d %12.2f" total [dict size $buffer_class] [dict size $buffer_mixed] "" "" [dict size $sink_class] $total_area]
lappend lines "masters: [join [lmap {master count} $masters { list $master $count }] {, }]"
lappend lines [format "hold buffer area %.2f um2 of %.2f um2 of standard cells without taps and fill (%.1f %%)" \
  $total_area $cell_area [expr {100.0 * $total_area / $cell_area}]]
set combinations [dict create]
dict for {buffer served} $buffer_mixed { dict incr combinations "$served under [dict get $buffer_class $buffer]" }
lappend lines "mixed buffers: [expr {[dict size $combinations] ? [join [lmap {key count} $combinations { string cat $key ": " $count }] {, }] : "none"}]"
set others [dict create]
dict for {sink class} $sink_class {
  if {$class ne "other"} continue
  if {[dict exists $sink_owner $sink]} {
    dict incr others "[[[$block findInst [dict get $sink_owner $sink]] getMaster] getName]/[lindex [split $sink /] end]"
  } else {
    dict incr others $sink
  }
}
lappend lines "other sinks by cell and pin: [expr {[dict size $others] ? [join [lmap {key count} [lsort -stride 2 -index 1 -integer -decreasing $others] { string cat $key " " $count }] {, }] : "none"}]"
lappend lines ""

proc quantile {values share} {
  if {[llength $values] == 0} { return "-" }
  return [format %.1f [lindex [lsort -real $values] [expr {int($share * ([llength $values] - 1))}]]]
}

lappend lines "buffers by the scenes that needed them (estimate; a buffer can count in several scene columns)"
lappend lines [format "%-20s %8s %8s %8s %8s %8s %8s %10s %8s %8s" class buffers {*}[dict values $scenes] "FF only" "shift only" none untimed]
foreach {class label} [concat $classes total total] {
  set counts [dict create]
  dict for {buffer owner} $buffer_class {
    if {$owner ne $class && $class ne "total"} continue
    dict incr counts buffers
    set needs [dict get $buffer_needs $buffer]
    if {$needs eq "untimed"} {
      dict incr counts untimed
      continue
    }
    if {[llength $needs] == 0} { dict incr counts none }
    foreach scene $needs { dict incr counts $scene }
    if {"slow" ni $needs && "shift_slow" ni $needs && [llength $needs]} { dict incr counts fast_only }
    if {"slow" ni $needs && "fast" ni $needs && [llength $needs]} { dict incr counts shift_only }
  }
  set row [list $label]
  foreach key [concat buffers [dict keys $scenes] fast_only shift_only none untimed] {
    lappend row [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
  }
  lappend lines [format "%-20s %8d %8d %8d %8d %8d %8d %10d %8d %8d" {*}$row]
}
set spare {}
dict for {buffer needs} $buffer_needs {
  if {[llength $needs] > 0} continue
  set timed [lmap sink [dict get $buffer_sinks $buffer] { expr {[dict exists $sink_worst $sink] ? [dict get $sink_worst $sink] : [continue]} }]
  lappend spare [tcl::mathfunc::min {*}$timed]
}
lappend lines "none: least slack without the chain over the buffer's sinks and scenes, quartiles\
  [quantile $spare 0.25], [quantile $spare 0.5], [quantile $spare 0.75] ps, most [quantile $spare 1.0] ps"
lappend lines ""

lappend lines "sinks by class; slack, chain delay and slack without it are medians at func FF over the sinks that needed their chain there"
lappend lines [format "%-20s %8s %8s %10s %12s %12s %12s" class sinks needed "chain bufs" "slack (ps)" "chain (ps)" "without (ps)"]
foreach {class label} $classes {
  set sinks 0
  set needed 0
  set buffers 0
  set with {}
  set delays {}
  set withouts {}
  dict for {sink owner} $sink_class {
    if {$owner ne $class} continue
    incr sinks
    incr buffers [llength [dict get $sink_chain $sink]]
    if {"fast" ni [dict get $sink_needs $sink]} continue
    incr needed
    lappend with [dict get $slack $sink fast]
    lappend delays [dict get $added $sink fast]
    lappend withouts [expr {[dict get $slack $sink fast] - [dict get $added $sink fast]}]
  }
  set mean [expr {$sinks ? [format %.1f [expr {double($buffers) / $sinks}]] : "-"}]
  lappend lines [format "%-20s %8d %8d %10s %12s %12s %12s" $label $sinks $needed $mean [quantile $with 0.5] [quantile $delays 0.5] [quantile $withouts 0.5]]
}
lappend lines "chain bufs: mean count of hold buffers between the driver and each sink, shared ones counted for every sink"
lappend lines ""

lappend lines "shift links (scan input of each flop, from the flop or port at the head of its repeater chain)"
lappend lines [format "%-26s %8s %10s %10s %10s %10s" kind links buffered buffers needed "buffers"]
foreach kind {"same clock leaf" "other leaf, same gate" "other leaf, other gate" "from a scan input port" "from other logic"} {
  set row [list $kind]
  foreach key [list $kind "$kind buffered" "$kind buffers" "$kind needed" "$kind needed buffers"] {
    lappend row [expr {[dict exists $links $key] ? [dict get $links $key] : 0}]
  }
  lappend lines [format "%-26s %8d %10d %10d %10d %10d" {*}$row]
}
lappend lines "buffered: links that carry hold buffers; needed: links whose scan input needed its chain in some scene"
lappend lines "same gate: both leaves hang below the same clock gate, or both below none"
lappend lines "scan flops: [tcl::mathop::+ {*}[dict values $leaves]] on [dict size $leaves] clock leaves, below\
  [llength [lsearch -all -inline -not -exact [dict keys $flop_gates] {}]] clock gates and the ungated tree"
lappend lines ""

lappend lines "clock arrival at the capturing flop less that at the launching flop, links that needed buffers, func FF"
lappend lines [format "%-18s %10s %10s %10s %10s" "difference (ps)" "same leaf" "same gate" "other gate" buffers]
set edges {-30 -20 -10 0 10 20 30 40 50}
for {set bin 0} {$bin <= [llength $edges]} {incr bin} {
  set low [expr {$bin == 0 ? "" : [lindex $edges $bin-1]}]
  set high [expr {$bin == [llength $edges] ? "" : [lindex $edges $bin]}]
  set counts [dict create "same clock leaf" 0 "other leaf, same gate" 0 "other leaf, other gate" 0 buffers 0]
  foreach entry $skews {
    lassign $entry difference count kind
    if {($low ne "" && $difference < $low) || ($high ne "" && $difference >= $high)} continue
    dict incr counts $kind
    dict incr counts buffers $count
  }
  set range [expr {$low eq "" ? "below $high" : ($high eq "" ? "$low and above" : "$low to $high")}]
  lappend lines [format "%-18s %10d %10d %10d %10d" $range {*}[dict values $counts]]
}
lappend lines ""

lappend lines "memories: hold buffers on the input pins, and clock arrival at func FF against the mean of the launching registers"
lappend lines [format "%-40s %-20s %7s %9s %8s %10s %10s %10s %9s" memory master inputs buffered buffers "clock (ps)" "launch" "clock-launch" registers]
foreach entry [lsort -index 0 $memories] {
  lassign $entry name master inputs buffered count clock launch registers
  lappend lines [format "%-40s %-20s %7d %9d %8d %10.1f %10.1f %10.1f %9d" $name $master $inputs $buffered $count $clock $launch [expr {$clock - $launch}] $registers]
}
lappend lines "buffers: hold buffers that reach the memory's inputs, [llength [lsort -unique [concat {*}[dict values $memory_buffers]]]] distinct ones in all, as a buffer\
  that feeds several memories counts for each"

set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
