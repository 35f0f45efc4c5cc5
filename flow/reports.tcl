# worst slack and total negative slack of setup and hold at each corner
proc report_corner_slack {stage file} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %10s %12s %8s" corner check "wns (ps)" "tns (ps)" failing]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set line [format "%-6s %-6s %10.1f %12.1f %8d" $corner $check $worst $tns [llength $failing]]
      puts $out $line
      puts "$stage slack: $line"
    }
  }
  close $out
}

# insertion delay and skew of each clock at each corner over every sink, register and memory clock pins alike,
# each pin at the middle of its early and late arrival; clk_core is held to its targets. The registers and the
# memories follow on their own, since the memories are clocked ahead of the registers on purpose.
proc report_clock_targets {stage file {insertion_limit 380.0} {skew_limit 60.0}} {
  set out [open $file w]
  puts $out [format "%-11s %-6s %6s %10s %10s %10s %8s  %s" clock corner sinks "min (ps)" "max (ps)" "mean (ps)" "skew" verdict]
  set verdicts {}
  set part_lines {}
  foreach clock {clk_core clk_fabric} {
    set head "($clock ^) r "
    set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach corner {slow fast} {
      set arrivals [dict create all {} register {} memory {}]
      foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
        set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "memory" : "register"}]
        set entry [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
        dict lappend arrivals $kind $entry
        dict lappend arrivals all $entry
      }
      foreach kind {all register memory} {
        set sinks [lsort -real -index 0 [dict get $arrivals $kind]]
        if {[llength $sinks] == 0} {
          if {$kind eq "all"} {
            puts $out [format "%-11s %-6s no sinks found" $clock $corner]
            lappend verdicts FAIL
          }
          continue
        }
        lassign [lindex $sinks 0] earliest earliest_pin
        lassign [lindex $sinks end] latest latest_pin
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $sinks { lindex $entry 0 }]] / [llength $sinks]}]
        set skew [expr {$latest - $earliest}]
        set verdict ""
        if {$clock eq "clk_core" && $kind eq "all"} {
          set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
          lappend verdicts $verdict
        }
        set line [format "%-11s %-6s %6d %10.1f %10.1f %10.1f %8.1f  %s" $clock $corner [llength $sinks] $earliest $latest $mean $skew $verdict]
        set where "    earliest $earliest_pin, latest $latest_pin"
        if {$kind eq "all"} {
          puts $out $line
          puts $out $where
          puts "$stage clock: $line"
        } else {
          lappend part_lines "$kind $line" $where
        }
      }
    }
  }
  set summary [expr {"FAIL" in $verdicts ? "FAIL" : "PASS"}]
  puts $out ""
  puts $out "registers and memories on their own"
  puts $out [format "%-8s %-11s %-6s %6s %10s %10s %10s %8s" sinks clock corner count "min (ps)" "max (ps)" "mean (ps)" "skew"]
  puts $out [join $part_lines \n]
  puts $out ""
  puts $out "clk_core: insertion at most $insertion_limit ps and skew at most $skew_limit ps over every sink at every corner: $summary"
  close $out
  puts "$stage clock targets: $summary"
}

# threshold mix of the logic cells; taps and fill are left out, as sign-off counts cells
proc report_vt_mix {file} {
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  set mix [open $file w]
  dict for {flavour count} $flavours {
    puts $mix [format "%-3s %7d %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $mix
}

# signal nets with two or more pins and no wire, and the faults of the routed metal from the WIRING_CHECK hook;
# a route with either count above zero fails the route check
proc report_wiring {stage file} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  source $::env(WIRING_CHECK)
  set faults [count_wiring_faults]
  set out [open $file w]
  puts $out "unrouted nets: [llength $unrouted]"
  foreach name [lrange $unrouted 0 99] {
    puts $out "  $name"
  }
  puts $out "wiring faults: $faults"
  close $out
  puts "$stage wiring: [llength $unrouted] unrouted nets, $faults wiring faults"
}
