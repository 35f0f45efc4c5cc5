source $::env(FLOW_DIR)/eco.tcl
eco_open

set changed_nets {}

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

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7} $master -> kind]} { return $master }
  return $kind
}

proc register {name} {
  global block
  set found {}
  set pattern "[string map {[ \\[ ] \\]} $name]\$_*"
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "[llength $found] registers named $name" }
  return [lindex $found 0]
}

# the register behind a net, past buffers and inverters, and the parity of the inverters between
proc root_of {net} {
  set parity 0
  while 1 {
    if {[$net getFirstOutput] eq "NULL"} { return [list "" $parity] }
    set driver [driver_of $net]
    switch [kind $driver] {
      INV - CKINVDC { set parity [expr {1 - $parity}] }
      BUF {}
      default { return [list $driver $parity] }
    }
    set net [pin_net $driver A]
  }
}

# the input pins of a gate whose nets carry the synchronized fabric reset, with the value each takes once the
# reset is released
set reset_flop [register u_fabric_reset.rst_n]
proc reset_inputs {gate} {
  global reset_flop
  set found {}
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [root_of [$pin getNet]] root parity
    if {$root eq $reset_flop} {
      lappend found [list $pin $parity]
    }
  }
  return $found
}

# a pin taken off its net and tied to the value that the net has out of reset
proc tie {pin value near} {
  global block changed_nets ties
  if {![dict exists $ties $value]} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set cell [eco_cell $master ahb_reset_tie$value $near]
    set net [odb::dbNet_create $block ahb_reset_tie${value}_net]
    [$cell findITerm [expr {$value ? "H" : "L"}]] connect $net
    dict set ties $value $net
    lappend changed_nets $net
  }
  lappend changed_nets [$pin getNet]
  $pin disconnect
  $pin connect [dict get $ties $value]
}
set ties [dict create]

# address phase: each register loads through an AO32 whose two enable terms, hold and load, are shared by the
# twelve registers alone and carry the reset; tied to their released values, the registers lose the reset
set registers [list [register u_regs.dp_valid] [register u_regs.dp_write]]
for {set bit 0} {$bit < 10} {incr bit} {
  lappend registers [register "u_regs.dp_addr\[$bit\]"]
}
set shared ""
foreach flop $registers {
  set gate [driver_of [pin_net $flop D]]
  while {[kind $gate] eq "BUF"} {
    set gate [driver_of [pin_net $gate A]]
  }
  if {[kind $gate] ne "AO32"} { error "[$flop getName] loads through a [kind $gate], expected AO32" }
  set inputs [lmap pin [$gate getITerms] {
    if {![$pin isInputSignal]} continue
    [$pin getNet] getName
  }]
  set shared [expr {$shared eq "" ? $inputs : [lmap net $shared {if {$net ni $inputs} continue; set net}]}]
}
set shared [lsort -unique $shared]
if {[llength $shared] != 2} { error "the address-phase registers share [llength $shared] enable nets, expected 2" }
set released [dict create]
foreach name $shared {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] != 13} { error "enable net $name has [llength [$net getITerms]] pins, expected 13" }
  set enable [driver_of $net]
  set found [reset_inputs $enable]
  if {[llength $found] != 1} { error "enable gate [$enable getName] has [llength $found] reset inputs" }
  lassign [lindex $found 0] pin parity
  # the reset net in each polarity, for the ready logic below: rst_n where the parity is 1, its inverse where 0
  dict set released $parity [$pin getNet]
  tie $pin $parity $enable
  puts "address phase: enable [$enable getName] ([kind $enable]) tied [[$pin getMTerm] getName] to $parity"
}
if {[dict size $released] != 2} { error "the two enables take the reset in one polarity only" }
set reset_high [dict get $released 1]
set reset_low [dict get $released 0]

# ready: the gate before the port buffer gives !(rst_n && write_wait); with rst_n tied high it gives !write_wait,
# and a new AO22 picks between that and the early ready, !(dp_valid && rst_early_n), while rst_n is low
set port_buffer [[[$block findBTerm ahb_hreadyout] getNet] getFirstOutput]
set port_buffer [$port_buffer getInst]
set ready_net [pin_net $port_buffer A]
set ready_gate [driver_of $ready_net]
set found [reset_inputs $ready_gate]
if {[llength $found] != 1} { error "ready gate [$ready_gate getName] has [llength $found] reset inputs" }
lassign [lindex $found 0] pin parity
tie $pin $parity $ready_gate
puts "ready: gate [$ready_gate getName] ([kind $ready_gate]) tied [[$pin getMTerm] getName] to $parity"

set write_ready [odb::dbNet_create $block ahb_reset_write_ready]
set output [lindex [lmap term [$ready_gate getITerms] {if {![$term isOutputSignal]} continue; set term}] 0]
$output disconnect
$output connect $write_ready
lappend changed_nets $write_ready $ready_net

set early_ready [odb::dbNet_create $block ahb_reset_early_ready]
set early_gate [eco_cell OR2x2_ASAP7_75t_L ahb_reset_early_gate $ready_gate]
[$early_gate findITerm A] connect [pin_net [register u_regs.dp_valid] QN]
[$early_gate findITerm B] connect [pin_net [register u_fabric_reset.stage] QN]
[$early_gate findITerm Y] connect $early_ready
lappend changed_nets $early_ready [pin_net [register u_regs.dp_valid] QN] [pin_net [register u_fabric_reset.stage] QN]

set select_gate [eco_cell AO22x1_ASAP7_75t_L ahb_reset_ready_gate $ready_gate]
[$select_gate findITerm A1] connect $reset_high
[$select_gate findITerm A2] connect $write_ready
[$select_gate findITerm B1] connect $reset_low
[$select_gate findITerm B2] connect $early_ready
[$select_gate findITerm Y] connect $ready_net
lappend changed_nets $reset_high $reset_low
puts "ready: [$select_gate getName] drives [$ready_net getName], [$early_gate getName] gives the early ready"

eco_finish [lsort -unique $changed_nets]
