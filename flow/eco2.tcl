source $::env(FLOW_DIR)/eco.tcl
eco_open

set changed_nets {}

proc register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$name\$_*" [$inst getName]]} { lappend found $inst }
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

proc expect {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName], expected $pattern"
  }
  return $inst
}

# a pin moved onto a net; the wires of the old and the new net are routed again. A port buffer is kept from
# repair by dont_touch, which also bars its pins from moving, so it is lifted for the move.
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

# the spare gates of the island beside the register block are fixed cells whose inputs sit on the island's tie
# net; a used gate is released from dont_touch, takes its inputs and drives a new net
set spare_tie [$block findNet spare_regs_low]
$spare_tie setDoNotTouch 0
set spares_used {}

proc gate {kind output inputs} {
  global block spare_tie spares_used
  set free {}
  foreach pin [$spare_tie getITerms] {
    set inst [$pin getInst]
    if {[string match "spare_regs_${kind}_*" [$inst getName]] && [$inst getName] ni $free} {
      lappend free [$inst getName]
    }
  }
  if {[llength $free] == 0} { error "no spare $kind left in spare_regs" }
  set inst [$block findInst [lindex [lsort -dictionary $free] 0]]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block $output]
  foreach {pin input} $inputs {
    attach $inst $pin $input
  }
  attach $inst Y $net
  lappend spares_used [$inst getName]
  return $net
}

# terms of the base, from the interrupt registers beside which the new bits sit
set irq_status [register u_regs.irq_status]
set irq_enable [register u_regs.irq_enable]

set status_next [expect [driver_of [pin_net $irq_status D]] OA21*]
set reset [pin_net $status_next B]
set capture_or_reset [pin_net $status_next A2]
set status_hold [expect [driver_of [pin_net [expect [driver_of [pin_net $status_next A1]] INV*] A]] AO32*]
set write_done [pin_net $status_hold A2]
set status_address [pin_net $status_hold A3]
expect [driver_of $write_done] AOI21*
expect [driver_of $status_address] AND3*

set capture_driver [expect [driver_of $capture_or_reset] AO21*]
if {[pin_net $capture_driver A1] ne [pin_net [register u_regs.done_seen] QN]} {
  error "[$capture_driver getName] does not take done_seen"
}
set reset_n [pin_net $capture_driver B]

set enable_next [expect [driver_of [pin_net $irq_enable D]] AO33*]
set enable_write [pin_net $enable_next B3]
set enable_write_driver [expect [driver_of $enable_write] AND2*]
if {[pin_net $enable_write_driver B] ne $write_done} {
  error "[$enable_write_driver getName] does not take the write strobe"
}
set enable_address [pin_net $enable_write_driver A]

# the short flag and not reset, which last_short takes on the capture
set short_and_reset [expect [driver_of [pin_net [register u_regs.last_short] D]] NOR2*]
if {[pin_net [register u_cfg.stat_short] QN] ni [list [pin_net $short_and_reset A] [pin_net $short_and_reset B]]} {
  error "[$short_and_reset getName] does not take u_cfg.stat_short"
}
set short_and_reset [[$short_and_reset findITerm Y] getNet]

# the buffer that placement fixed at a port's pin; the change reaches the port only through it
proc port_cell {name} {
  global block
  set buffer [port_buffer [$block findBTerm $name]]
  if {$buffer eq "NULL"} { error "$name has no buffer at its pin" }
  return $buffer
}

# the cell that drives a net, past the buffers that repair put in front of it
proc logic_driver {net} {
  set inst [driver_of $net]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver_of [pin_net $inst A]]
  }
  return $inst
}

# write data bit 1, from its port buffer past single buffers and inverters, up to the first net of the port's
# polarity that reaches logic
set data_net [pin_net [port_cell {ahb_hwdata[1]}] Y]
set parity 0
while 1 {
  set loads {}
  foreach pin [$data_net getITerms] {
    if {[$pin isInputSignal]} { lappend loads [$pin getInst] }
  }
  set master [expr {[llength $loads] == 1 ? [[[lindex $loads 0] getMaster] getName] : ""}]
  if {[regexp {^(BUF|INV)} $master -> kind]} {
    set data_net [pin_net [lindex $loads 0] Y]
    if {$kind eq "INV"} { set parity [expr {1 - $parity}] }
    continue
  }
  if {$parity != 0} { error "write data bit 1: [llength $loads] loads on the inverted net [$data_net getName]" }
  break
}
set write_data $data_net

# port buffers of irq and read data bit 1, and the read qualifier of that bit
set irq_buffer [port_cell irq]
set irq_base [pin_net $irq_buffer A]
set read_buffer [port_cell {ahb_hrdata[1]}]
set read_base [pin_net $read_buffer A]
set not_read [pin_net [expect [logic_driver $read_base] AOI21*] B]

# new flops on the clock leaf and scan enable of irq_status
set clock_leaf [pin_net $irq_status CLK]
set scan_enable [pin_net $irq_status SE]
set short_status [eco_cell SDFHx1_ASAP7_75t_L {u_regs.short_status$_SDFFE_PP0P_} $irq_status]
set short_enable [eco_cell SDFHx1_ASAP7_75t_L {u_regs.short_enable$_SDFFE_PP0P_} $irq_status]
set status_qn [odb::dbNet_create $block u_regs.short_status_qn]
set enable_qn [odb::dbNet_create $block u_regs.short_enable_qn]
foreach {flop qn} [list $short_status $status_qn $short_enable $enable_qn] {
  attach $flop CLK $clock_leaf
  attach $flop SE $scan_enable
  attach $flop QN $qn
}

# short_status: set on a capture with the short flag, else cleared by a write of 1 to bit 1 of IRQ_STATUS,
# all under the synchronous reset
set set_n [gate nand2 eco2_status_set_n [list A $short_and_reset B $capture_or_reset]]
set clear_write_n [gate nand2 eco2_status_write_n [list A $write_done B $status_address]]
set clear_write [gate inv eco2_status_write [list A $clear_write_n]]
set hold [gate aoi21 eco2_status_hold [list A1 $clear_write A2 $write_data B $status_qn]]
set hold_n [gate nand2 eco2_status_hold_n [list A $hold B $reset]]
attach $short_status D [gate nand2 eco2_status_next [list A $set_n B $hold_n]]

# short_enable: bit 1 of a write to IRQ_ENABLE, else kept
set keep [gate nor2 eco2_enable_keep [list A $enable_write B $enable_qn]]
set enable_n [gate aoi21 eco2_enable_next_n [list A1 $enable_write A2 $write_data B $keep]]
attach $short_enable D [gate nor2 eco2_enable_next [list A $enable_n B $reset_n]]

# irq: the short pair as one more term before the output buffer
set both [gate nor2 eco2_irq_short [list A $status_qn B $enable_qn]]
set irq_n [gate aoi21 eco2_irq_n [list A1 $both A2 $reset B $irq_base]]
# the irq buffer stands at its pin on the north edge, about 150 um from the island, which a spare inverter
# drives with too slow a slew (337 ps against 320 at SS), so a new buffer beside the inverter drives the wire
set irq_new [gate inv eco2_irq [list A $irq_n]]
set irq_drive [eco_cell BUFx4_ASAP7_75t_L eco2_irq_drive [driver_of $irq_new]]
set irq_wire [odb::dbNet_create $block eco2_irq_wire]
attach $irq_drive A $irq_new
attach $irq_drive Y $irq_wire
attach $irq_buffer A $irq_wire

# read data bit 1: both bits under their address decodes and the read qualifier, or'd before the output buffer
set status_bit [gate inv eco2_read_status [list A $status_qn]]
set enable_bit [gate inv eco2_read_enable [list A $enable_qn]]
set status_select_n [gate nand2 eco2_read_status_n [list A $status_address B $status_bit]]
set enable_select_n [gate nand2 eco2_read_enable_n [list A $enable_address B $enable_bit]]
set read_bit [gate aoi21 eco2_read_bit [list A1 $status_select_n A2 $enable_select_n B $not_read]]
set read_n [gate nor2 eco2_read_data_n [list A $read_base B $read_bit]]
attach $read_buffer A [gate inv eco2_read_data [list A $read_n]]

$spare_tie setDoNotTouch 1
puts "eco2: [llength $spares_used] spare gates used: [join $spares_used { }]"

# scan: both flops after irq_status in its chain, before its successor
set successors {}
foreach pin [[pin_net $irq_status QN] getITerms] {
  if {[[$pin getMTerm] getName] eq "SI"} { lappend successors [$pin getInst] }
}
if {[llength $successors] != 1} { error "irq_status has [llength $successors] scan successors" }
set successor [lindex $successors 0]
attach $short_status SI [pin_net $irq_status QN]
attach $short_enable SI $status_qn
attach $successor SI $enable_qn

# the stitch report: that chain's line and member list, with the link lengths of the flops where they were stitched
proc distance {a b} {
  global dbu
  set first [$a getBBox]
  set second [$b getBBox]
  return [expr {(abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])) / double($dbu)}]
}
set added_length [expr {[distance $irq_status $short_status] + [distance $short_status $short_enable]
  + [distance $short_enable $successor] - [distance $irq_status $successor]}]
set handle [open $reports/scan_chains.rpt]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set chain ""
set section ""
foreach line $lines {
  if {[regexp {^chain (\d+) \(} $line -> number]} { set section $number }
  if {$line eq "  [$irq_status getName]"} { set chain $section }
}
if {$chain eq ""} { error "irq_status is in no chain of scan_chains.rpt" }
set updated {}
foreach line $lines {
  if {[regexp {^chain +(\d+) +(\S+) +(\d+) flops +([0-9.]+) um between flops +(\d+) links between leaves +first (\S+) +last (\S+)$} \
        $line -> number clock flops length steps first last] && $number == $chain} {
    set line [format "chain %2d  %-10s %5d flops  %8.1f um between flops  %4d links between leaves  first %s  last %s" \
      $chain $clock [expr {$flops + 2}] [expr {$length + $added_length}] $steps $first $last]
    puts "scan $line"
  } elseif {[regexp {^chain (\d+) \((\S+), (\d+) flops\)$} $line -> number clock flops] && $number == $chain} {
    set line "chain $chain ($clock, [expr {$flops + 2}] flops)"
  }
  lappend updated $line
  if {$line eq "  [$irq_status getName]"} {
    lappend updated "  [$short_status getName]" "  [$short_enable getName]"
  }
}
set handle [open $reports/scan_chains.rpt w]
puts $handle [join $updated \n]
close $handle

eco_finish $changed_nets
