source $::env(FLOW_DIR)/eco.tcl
eco_open

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  error "net [$net getName] has no driving cell"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc net_names {inst pins} {
  lmap pin $pins {[pin_net $inst $pin] getName}
}

proc input_names {inst} {
  set names {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend names [[$pin getNet] getName] }
  }
  return $names
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7} $master -> kind]} { return $master }
  return $kind
}

proc expect {inst kinds} {
  if {[kind $inst] ni $kinds} {
    error "[$inst getName] is a [[$inst getMaster] getName], expected [join $kinds { or }]"
  }
}

proc intersect {a b} {
  lmap x $a {if {$x ni $b} continue; set x}
}

# the gate that feeds a register, past the buffers that repair put in front of it
proc gate_before {bank register} {
  global block
  set flop [$block findInst "u_map.g_bank\[$bank\].u_bank.$register"]
  if {$flop eq "NULL"} { error "no register $register in map bank $bank" }
  set inst [driver_of [pin_net $flop D]]
  while {[kind $inst] eq "BUF"} {
    set inst [driver_of [pin_net $inst A]]
  }
  return $inst
}

# the output behind a net, past buffers and inverters, and the parity of the inverters between
proc root_of {net_name} {
  global block
  set parity 0
  set net [$block findNet $net_name]
  while 1 {
    set driver [driver_of $net]
    switch [kind $driver] {
      INV { set parity [expr {1 - $parity}] }
      BUF {}
      default {
        foreach pin [$driver getITerms] {
          if {[$pin getNet] eq $net} { return [list [$driver getName] [[$pin getMTerm] getName] $parity] }
        }
      }
    }
    set net [pin_net $driver A]
  }
}

# a new gate beside a cell of the base, its pins given as pin and net name pairs
proc add_gate {master name near connections} {
  global block changed_nets
  set inst [eco_cell $master $name $near]
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set changed_nets $net_name $net
  }
  return $inst
}

# an unused inverter of the spare island nearest to a cell, its input taken off the island's tie cell
proc spare_inverter {near} {
  global block
  lassign [$near getLocation] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_*_inv_* [$inst getName]] || [[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} { error "no unused spare inverter left" }
  set inst [lindex $best 1]
  set tie [[$inst findITerm A] getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  [$inst findITerm A] disconnect
  $tie setDoNotTouch 1
  return $inst
}

# one merge of a map bank, found from its priority registers: each priority bit is INV(OA332) with
# w = !((S | keep terms) & (S | read terms) & (!u | T)), S the keep select and T the take select
proc read_merge {bank entry} {
  set finals {}
  set groups {}
  foreach bit {0 1 2} {
    set final [gate_before $bank "w_data\[[expr {8 * $entry + $bit}]\]\$_SDFF_PP0_"]
    expect $final INV
    set gate [driver_of [pin_net $final A]]
    expect $gate OA332
    lappend finals $gate
    lappend groups [list [net_names $gate {A1 A2 A3}] [net_names $gate {B1 B2 B3}] [net_names $gate {C1 C2}]]
  }

  # S is in two groups of every bit, T in the third group of every bit
  set keep_select ""
  foreach bit_groups $groups {
    set twice {}
    foreach net [lsort -unique [join $bit_groups]] {
      if {[llength [lmap group $bit_groups {if {$net ni $group} continue; set net}]] == 2} {
        lappend twice $net
      }
    }
    set keep_select [expr {$keep_select eq "" ? $twice : [intersect $keep_select $twice]}]
  }
  if {[llength $keep_select] != 1} { error "map $bank entry $entry: no single keep select ($keep_select)" }
  set keep_select [lindex $keep_select 0]
  set take_select ""
  set stored_terms {}
  set update_terms {}
  foreach bit_groups $groups {
    set kept {}
    foreach group $bit_groups {
      if {$keep_select in $group} {
        lappend kept [lsort -unique [lsearch -all -inline -not -exact $group $keep_select]]
      } else {
        set take_group $group
      }
    }
    set take_select [expr {$take_select eq "" ? $take_group : [intersect $take_select $take_group]}]
    lappend update_terms $take_group

    # the stored bit is !(keep term & read term): one net, and a pair with the select of the folded read
    set kept [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $kept]
    if {[llength [lindex $kept 0]] != 1 || [llength [lindex $kept 1]] != 2} {
      error "map $bank entry $entry: stored priority terms $kept are not a net and a pair"
    }
    lappend stored_terms $kept
  }
  if {[llength $take_select] != 1} { error "map $bank entry $entry: no single take select ($take_select)" }
  set take_select [lindex $take_select 0]

  # the level compare's term that every AND term of the take select's driver shares, and that the keep
  # select's logic takes too; a NAND2 driver also takes the level select, which the keep select does not
  global block
  set take_driver [driver_of [$block findNet $take_select]]
  set keep_driver [driver_of [$block findNet $keep_select]]
  expect $take_driver {AO221 AO21 NAND2}
  set keep_gates [list $keep_driver]
  set keep_inputs [input_names $keep_driver]
  foreach net $keep_inputs {
    set gate [driver_of [$block findNet $net]]
    lappend keep_gates $gate
    lappend keep_inputs {*}[input_names $gate]
  }
  switch [kind $take_driver] {
    AO221 { set shared [intersect [net_names $take_driver {A1 A2}] [net_names $take_driver {B1 B2}]] }
    AO21 { set shared [net_names $take_driver {A1 A2}] }
    NAND2 { set shared [net_names $take_driver {A B}] }
  }
  set shared [lsort -unique [intersect $shared $keep_inputs]]
  if {[llength $shared] == 0} { error "map $bank entry $entry: no compare term shared by the selects" }

  return [dict create finals $finals stored $stored_terms update [lmap group $update_terms {
      lsearch -inline -not -exact $group $take_select}] \
    take_driver $take_driver keep_gates $keep_gates shared $shared inverting [expr {[kind $take_driver] eq "NAND2"}]]
}

set changed_nets [dict create]
set spares_used {}
set buffers 0
set gates 0

for {set bank 0} {$bank < 8} {incr bank} {
  set merges [lmap entry {0 1 2 3} {read_merge $bank $entry}]

  # the select of the register file's high half, which every stored bit of the bank takes, comes to the new
  # gates through a buffer of their own, since its tree starts the merge path. Its nets are told by tracing
  # them through buffers and inverters to their register.
  set uses [dict create]
  foreach merge $merges {
    foreach terms [dict get $merge stored] {
      foreach net [lindex $terms 1] { dict incr uses $net }
    }
  }
  set trees [dict create]
  dict for {net count} $uses {
    dict lappend trees [root_of $net] [list $count $net]
  }
  set source [dict create]
  dict for {root nets} $trees {
    if {[tcl::mathop::+ {*}[lmap entry $nets {lindex $entry 0}]] < 2} continue
    set index [dict size $source]
    set tap [lindex [lsort -integer -decreasing -index 0 $nets] 0 1]
    add_gate BUFx4_ASAP7_75t_L eco1_map${bank}_select_buffer$index [driver_of [$block findNet $tap]] \
      [list A $tap Y map${bank}_select_copy$index]
    foreach entry $nets {
      dict set source [lindex $entry 1] map${bank}_select_copy$index
    }
    incr buffers
  }

  # update priority bit 0, from the input of the inverter that gives !u0, else from a spare inverter
  set inverted_zero [$block findNet [lindex [dict get [lindex $merges 0] update] 0]]
  set zero_driver [driver_of $inverted_zero]
  if {[kind $zero_driver] eq "INV"} {
    set update_zero [[pin_net $zero_driver A] getName]
  } else {
    set spare [spare_inverter [lindex [dict get [lindex $merges 0] finals] 0]]
    set update_zero map${bank}_update_priority0
    [$spare findITerm A] connect $inverted_zero
    [$spare findITerm Y] connect [odb::dbNet_create $block $update_zero]
    dict set changed_nets $update_zero [$block findNet $update_zero]
    dict set changed_nets [$inverted_zero getName] $inverted_zero
    lappend spares_used [$spare getName]
  }

  for {set entry 0} {$entry < 4} {incr entry} {
    set merge [lindex $merges $entry]
    set name eco1_map${bank}_entry${entry}
    set signal map${bank}_entry${entry}
    set finals [dict get $merge finals]
    set update [dict get $merge update]
    set stored {}
    foreach terms [dict get $merge stored] {
      lappend stored [list [lindex $terms 0] {*}[lmap net [lindex $terms 1] {
        expr {[dict exists $source $net] ? [dict get $source $net] : $net}}]]
    }

    # compare u < s from bit 0 up; bit 0's stored bit folds into its gate
    lassign [lindex $stored 0] single first second
    add_gate O2A1O1Ixp5_ASAP7_75t_L ${name}_higher0 [lindex $finals 0] \
      [list A1 $first A2 $second B $single C $update_zero Y ${signal}_higher0]
    foreach bit {1 2} {
      lassign [lindex $stored $bit] single first second
      add_gate OAI21x1_ASAP7_75t_L ${name}_stored$bit [lindex $finals $bit] \
        [list A1 $first A2 $second B $single Y ${signal}_stored$bit]
    }
    add_gate MAJx2_ASAP7_75t_L ${name}_higher1 [lindex $finals 1] \
      [list A [lindex $update 1] B ${signal}_stored1 C ${signal}_higher0 Y ${signal}_higher1]

    # the level compare's term that both selects share is forced to read "greater" while the update's
    # priority is higher, low through an AND2 or, where it enters a NAND2, high through an OR2. One gate so
    # changes the keep and the take select together. Where two terms qualify, the one with more setup slack
    # takes the gate.
    set take_driver [dict get $merge take_driver]
    set term ""
    foreach net [dict get $merge shared] {
      set driver [driver_of [$block findNet $net]]
      set slack [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"] slack_max]
      if {$term eq "" || $slack > [lindex $term 1]} { set term [list $net $slack] }
    }
    set term [lindex $term 0]
    if {[dict get $merge inverting]} {
      add_gate MAJx2_ASAP7_75t_L ${name}_higher2 $take_driver \
        [list A [lindex $update 2] B ${signal}_stored2 C ${signal}_higher1 Y ${signal}_higher2]
      add_gate OR2x2_ASAP7_75t_L ${name}_level_term $take_driver [list A $term B ${signal}_higher2 Y ${signal}_level_term]
    } else {
      add_gate MAJIxp5_ASAP7_75t_L ${name}_higher2 $take_driver \
        [list A [lindex $update 2] B ${signal}_stored2 C ${signal}_higher1 Y ${signal}_not_higher2]
      add_gate AND2x2_ASAP7_75t_L ${name}_level_term $take_driver [list A $term B ${signal}_not_higher2 Y ${signal}_level_term]
    }
    set level_term [$block findNet ${signal}_level_term]
    foreach gate [concat [list $take_driver] [dict get $merge keep_gates]] {
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq $term} {
          $pin disconnect
          $pin connect $level_term
        }
      }
    }
    dict set changed_nets $term [$block findNet $term]
    incr gates 6
    puts "$name: take select [[pin_net $take_driver Y] getName] ([kind $take_driver]), compare term $term"
  }
}
puts "eco1: $gates gates in the merges, $buffers buffers, spare inverters used: $spares_used"

eco_finish [dict values $changed_nets]
