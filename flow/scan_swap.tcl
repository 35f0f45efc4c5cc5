set db [ord::get_db]

# clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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

proc is_flop {inst} {
  regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]
}

proc flop_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  clock_root [$clock getNet]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# the driving cell of a net, seen through buffers and inverters
proc source_cell {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {![is_repeater $cell]} { return $cell }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# the cells that a net feeds, seen through buffers and inverters
proc load_cells {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set cell [$pin getInst]
    if {[is_repeater $cell]} {
      lappend found {*}[load_cells [[$cell findITerm Y] getNet]]
    } else {
      lappend found $cell
    }
  }
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  return $found
}

# the first stage of a synchronizer takes its data from a flop of the other clock and feeds one flop alone
proc is_first_stage {inst} {
  set source [source_cell [[$inst findITerm D] getNet]]
  if {$source eq "" || ![is_flop $source]} { return 0 }
  set domain [flop_domain $inst]
  if {$domain eq "" || [flop_domain $source] eq $domain} { return 0 }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} { return 0 }
  set loads [load_cells $output]
  expr {[llength $loads] == 1 && ![catch {is_flop [lindex $loads 0]} flop] && $flop}
}

# every functional flop becomes the scan flop of the same drive and threshold
# a scan flop's QN is the inverse of D in functional mode, as the plain flop's, so D and QN keep their nets
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge drive vt]} continue
  if {[is_first_stage $inst]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm SE] connect $scan_enable
  # each flop shifts its own output until the chains are stitched
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SI] connect $output
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}
