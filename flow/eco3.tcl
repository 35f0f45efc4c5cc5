source $::env(FLOW_DIR)/eco.tcl

# metal only: every cell of eco2's layout stays, fill and taps included
eco_open 1

set changed_nets {}

# a register by its RTL name; the database may keep the brackets of a bit escaped
proc register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$_" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] registers named $name" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  error "net [$net getName] has no driving cell"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# the gate behind a register's D pin, past the hold buffers in front of it
proc data_gate {flop} {
  set inst [driver_of [pin_net $flop D]]
  while {[is_repeater $inst]} {
    if {[is_inverter $inst]} { error "[$flop getName]/D is driven through the inverter [$inst getName]" }
    set inst [driver_of [pin_net $inst A]]
  }
  return $inst
}

# every net reached from a net through buffers and inverters, with its polarity against that net
proc copies {net} {
  set found [dict create [$net getName] [list $net 0]]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current parity]
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {![is_repeater $inst]} continue
      set next [pin_net $inst Y]
      if {[dict exists $found [$next getName]]} continue
      set polarity [expr {[is_inverter $inst] ? 1 - $parity : $parity}]
      dict set found [$next getName] [list $next $polarity]
      lappend queue $next $polarity
    }
  }
  return $found
}

# the logic net behind a net, past buffers and inverters, with the polarity between them
proc source_of {net} {
  set parity 0
  while 1 {
    set inst [driver_of $net]
    if {![is_repeater $inst]} { return [list $net $parity] }
    if {[is_inverter $inst]} { set parity [expr {1 - $parity}] }
    set net [pin_net $inst A]
  }
}

proc port_cell {name} {
  global block
  set buffer [port_buffer [$block findBTerm $name]]
  if {$buffer eq "NULL"} { error "$name has no buffer at its pin" }
  return $buffer
}

proc distance {a b} {
  global dbu
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# of the copies of a signal in one polarity, the one with the most setup slack at its driver, so that the load
# that the change adds lands off the signal's critical paths; the nearest to a point among equals
proc best_copy {copies polarity point} {
  set best ""
  dict for {name entry} $copies {
    lassign $entry net parity
    if {$parity != $polarity} continue
    set driver [driver_of $net]
    set pin [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e6} { set slack 1e6 }
    set length [distance [centre $driver] $point]
    if {$best eq "" || $slack > $best_slack + 0.5 || (abs($slack - $best_slack) <= 0.5 && $length < $best_length)} {
      set best $net
      set best_slack $slack
      set best_length $length
    }
  }
  return $best
}

# a pin moved onto a net; the wires of the old and the new net are routed again
proc attach {inst pin net} {
  global changed_nets
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend changed_nets $old
    $term disconnect
  }
  $term connect $net
  lappend changed_nets $net
  $inst setDoNotTouch $kept
}

# spare gates of the island beside the register block. Their inputs sit on the island's tie net, which is low,
# so an input left there is a 0: an XNOR2 with one input on it is an inverter, an AOI21 with B on it is a
# NAND2. The free gate of the kind nearest to the loads is taken, or the one nearest the die's origin for a gate
# that feeds other spare gates.
set spare_tie [$block findNet spare_regs_low]
$spare_tie setDoNotTouch 0
set spares_used {}

proc gate {kind output inputs loads} {
  global block spare_tie spares_used
  set point {0 0}
  foreach pin $loads {
    lassign [centre [$pin getInst]] x y
    lset point 0 [expr {[lindex $point 0] + $x / [llength $loads]}]
    lset point 1 [expr {[lindex $point 1] + $y / [llength $loads]}]
  }
  set best ""
  foreach pin [$spare_tie getITerms] {
    set inst [$pin getInst]
    if {![string match "spare_regs_${kind}_*" [$inst getName]] || [[$inst findITerm Y] getNet] ne "NULL"} continue
    set length [distance [centre $inst] $point]
    if {$best eq "" || $length < $best_distance} {
      set best $inst
      set best_distance $length
    }
  }
  if {$best eq ""} { error "no spare $kind left in spare_regs" }
  $best setDoNotTouch 0
  set net [odb::dbNet_create $block $output]
  foreach {pin input} $inputs {
    attach $best $pin $input
  }
  attach $best Y $net
  foreach pin $loads {
    attach [$pin getInst] [[$pin getMTerm] getName] $net
  }
  lappend spares_used "[$best getName]:$output"
  return $net
}

# the worst slack of each group of paths that the change reaches, at both corners, into a report
proc report_change_paths {file title} {
  global change_paths
  set out [open $file a]
  puts $out "== $title"
  foreach {label selection} $change_paths {
    foreach {corner side} {slow max slow min fast min} {
      set paths [find_timing_paths {*}$selection -path_delay $side -corner $corner -group_path_count 1]
      set worst none
      set from ""
      set to ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set from [get_full_name [get_property $path startpoint]]
          set to [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst ne "none"} { set worst [format %.1f $worst] }
      puts $out [format "%-18s %-5s %-6s %8s ps  %s -> %s" $label $corner [dict get {max setup min hold} $side] $worst $from $to]
    }
  }
  close $out
}

# points of the change, found on the extracted wires of eco2
set_case_analysis 0 [get_ports {scan_en test_mode}]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# pool size: the data input of each CONFIG pool bit's capture, found from its write data port
set pool_data {}
set pool_inverted {}
for {set bit 0} {$bit < 5} {incr bit} {
  set flop [register "u_regs.cfg_pool\[$bit\]"]
  set capture [data_gate $flop]
  set port_copies [copies [pin_net [port_cell "ahb_hwdata\[[expr {$bit + 8}]\]"] Y]]
  set found {}
  foreach pin [$capture getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set name [[$pin getNet] getName]
    if {[dict exists $port_copies $name] && [lindex [dict get $port_copies $name] 1] == 0} { lappend found $pin }
  }
  if {[llength $found] != 1} { error "[$capture getName]: [llength $found] pins on write data bit [expr {$bit + 8}]" }
  lappend pool_data [lindex $found 0]
  set pool_inverted_bit [best_copy $port_copies 1 [centre $capture]]
  lappend pool_inverted $pool_inverted_bit
  puts "pool bit $bit: [$capture getName]/[[[lindex $found 0] getMTerm] getName] on [[[lindex $found 0] getNet] getName],\
 inverted copy [expr {$pool_inverted_bit eq {} ? {none} : [$pool_inverted_bit getName]}]"
}

# window length: each bit's capture takes the port bit and a copy of the accept term in one product
set length_capture {}
set accept_pins {}
set accept_source ""
for {set bit 0} {$bit < 9} {incr bit} {
  set flop [register "u_ctrl.pass_length\[$bit\]"]
  set capture [data_gate $flop]
  set port_copies [copies [pin_net [port_cell "mac_req_length\[$bit\]"] Y]]
  set port_pin ""
  foreach pin [$capture getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set name [[$pin getNet] getName]
    if {[dict exists $port_copies $name] && [lindex [dict get $port_copies $name] 1] == 0} {
      if {$port_pin ne ""} { error "[$capture getName]: two pins on mac_req_length\[$bit\]" }
      set port_pin $pin
    }
  }
  if {$port_pin eq ""} { error "[$capture getName] does not take mac_req_length\[$bit\]" }
  set group [string index [[$port_pin getMTerm] getName] 0]
  set partners {}
  foreach pin [$capture getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {[$pin isInputSignal] && [string index $pin_name 0] eq $group && $pin ne $port_pin} { lappend partners $pin }
  }
  if {[llength $partners] != 1} { error "[$capture getName]: [llength $partners] pins beside the port bit" }
  set accept_pin [lindex $partners 0]
  set source [source_of [$accept_pin getNet]]
  if {$accept_source eq ""} {
    set accept_source $source
  } elseif {[lindex $source 0] ne [lindex $accept_source 0] || [lindex $source 1] != [lindex $accept_source 1]} {
    error "[$capture getName]/[[$accept_pin getMTerm] getName] takes another term than bit 0's accept"
  }
  lappend length_capture $capture
  if {$bit < 8} { lappend accept_pins $accept_pin }
  puts "length bit $bit: [$capture getName] port pin [[$port_pin getMTerm] getName],\
 accept pin [[$accept_pin getMTerm] getName] on [[$accept_pin getNet] getName]"
}
set length_top [pin_net [port_cell {mac_req_length[8]}] Y]

# the inverse of accept, taken at the logic gate of the accept term where that gate gives it: the repeaters
# behind it would cost about 55 ps on a port path with 65 ps of slack
lassign $accept_source accept_root accept_parity
if {$accept_parity == 1} {
  set not_accept $accept_root
} else {
  set not_accept [best_copy [copies $accept_root] 1 [centre [lindex $length_capture 0]]]
}
if {$not_accept eq ""} { error "no inverted copy of the accept term" }
puts "accept term [$accept_root getName] (polarity $accept_parity), inverse taken from [$not_accept getName]"

# the registered window length, a copy of each bit in true polarity
set length_true {}
for {set bit 0} {$bit < 9} {incr bit} {
  set flop [register "u_ctrl.pass_length\[$bit\]"]
  set inverted [pin_net $flop QN]
  set true_copy [best_copy [copies $inverted] 1 [centre $flop]]
  if {$true_copy eq ""} { error "no true copy of pass_length\[$bit\]" }
  lappend length_true $true_copy
}

# the candidate flag of the evaluation
set cand_any [register u_avg.cand_any]
set cand_next [pin_net $cand_any D]

# timing before the change
proc pin_names {pins} {
  lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}
}
set length_flops [lmap bit {0 1 2 3 4 5 6 7 8} {string cat [[register "u_ctrl.pass_length\[$bit\]"] getName] /D}]
set change_paths [list \
  mac_req_length [list -from [get_ports {mac_req_length[*]}] -to [get_pins $length_flops]] \
  mac_req_length[8] [list -from [get_ports {mac_req_length[8]}]] \
  mac_req_valid [list -from [get_ports mac_req_valid]] \
  mac_req_valid_length [list -from [get_ports mac_req_valid] -through [get_pins [pin_names $accept_pins]]] \
  pool_write_data [list -through [get_pins [pin_names $pool_data]]] \
  cand_any [list -to [get_pins "[$cand_any getName]/D"]]]
set paths_report $reports/eco_paths.rpt
file delete $paths_report
report_change_paths $paths_report "eco2, extracted wires"
unset_case_analysis [get_ports {scan_en test_mode}]

# the change

# pool size: a write of N above 27 stores 27 (11011), so bits 4 and 3 pass, bit 2 falls when bits 4 and 3
# are set, and bits 1 and 0 rise when bits 4, 3 and 2 are set
lassign $pool_data pin0 pin1 pin2 pin3 pin4
set data0 [$pin0 getNet]
set data1 [$pin1 getNet]
set data2 [$pin2 getNet]
set data3 [$pin3 getNet]
set data4 [$pin4 getNet]
set inverted {}
foreach bit {0 1 2} data [list $data0 $data1 $data2] copy [lrange $pool_inverted 0 2] pin [list $pin0 $pin1 $pin2] {
  if {$copy eq ""} {
    set copy [gate xnor2 eco3_pool_data${bit}_n [list A $data] {}]
  }
  lappend inverted $copy
}
lassign $inverted data0_n data1_n data2_n
set high_pair_n [gate nand2 eco3_pool_high_n [list A $data4 B $data3] {}]
set high_pair [gate inv eco3_pool_high [list A $high_pair_n] {}]
set over_n [gate aoi21 eco3_pool_over_n [list A1 $data2 A2 $high_pair] {}]
gate aoi21 eco3_pool_bit2 [list A1 $data4 A2 $data3 B $data2_n] [list $pin2]
gate nand2 eco3_pool_bit1 [list A $data1_n B $over_n] [list $pin1]
gate nand2 eco3_pool_bit0 [list A $data0_n B $over_n] [list $pin0]

# window length: bits 7 to 0 of a request with bit 8 set are captured as 0, which takes W above 256 as 256.
# The accept term of those captures moves to a gate of its own; its other loads keep the accept nets.
# An AOI21 with both A inputs on bit 8 is a NOR2 with a stronger pull-up than the spare NOR2 for these eight
# loads, and its B input is the faster one for the accept term.
gate aoi21 eco3_length_accept [list A1 $length_top A2 $length_top B $not_accept] $accept_pins

# zero window: the candidate flag is cleared while the registered length is 0
lassign $length_true l0 l1 l2 l3 l4 l5 l6 l7
set zero_01 [gate nor2 eco3_zero_01 [list A $l0 B $l1] {}]
set zero_23 [gate nor2 eco3_zero_23 [list A $l2 B $l3] {}]
set zero_45 [gate nor2 eco3_zero_45 [list A $l4 B $l5] {}]
set zero_67 [gate nor2 eco3_zero_67 [list A $l6 B $l7] {}]
set any_low [gate nand2 eco3_any_0to3 [list A $zero_01 B $zero_23] {}]
set any_high [gate aoi21 eco3_any_4to7 [list A1 $zero_45 A2 $zero_67] {}]
set zero_low [gate nor2 eco3_zero_0to7 [list A $any_low B $any_high] {}]
# bit 8 is inverted from its copy, not taken at the register's QN, which drives paths into projection with
# 24 ps of slack
set length_top_n [gate xnor2 eco3_length8_n [list A [lindex $length_true 8]] {}]
set cand_next_n [gate inv eco3_cand_next_n [list A $cand_next] {}]
gate aoi21 eco3_cand_any [list A1 $zero_low A2 $length_top_n B $cand_next_n] [list [$cand_any findITerm D]]

$spare_tie setDoNotTouch 1
set spares_report [open $reports/eco_spares.rpt w]
puts $spares_report "[llength $spares_used] spare gates of spare_regs used"
foreach used $spares_used { puts $spares_report "  $used" }
close $spares_report
puts "eco3: [llength $spares_used] spare gates used"

# route and report
check_port_nets
set rerouted [eco_route $changed_nets]
eco_close $rerouted

set_case_analysis 0 [get_ports {scan_en test_mode}]
report_change_paths $paths_report "eco3, extracted wires"
