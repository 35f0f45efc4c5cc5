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

# insertion delay and skew of each clock at each corner, over register and memory clock pins,
# each pin at the middle of its early and late arrival; clk_core is held to its targets
proc report_clock_targets {stage file {insertion_limit 380.0} {skew_limit 60.0}} {
  set out [open $file w]
  puts $out [format "%-11s %-6s %6s %10s %10s %10s %8s  %s" clock corner sinks "min (ps)" "max (ps)" "mean (ps)" "skew" verdict]
  set verdicts {}
  set memory_lines {}
  foreach clock {clk_core clk_fabric} {
    set head "($clock ^) r "
    set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach corner {slow fast} {
      set arrivals [dict create register {} memory {}]
      foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
        set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "memory" : "register"}]
        dict lappend arrivals $kind [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
      }
      set registers [lsort -real -index 0 [dict get $arrivals register]]
      if {[llength $registers] == 0} {
        puts $out [format "%-11s %-6s no sinks found" $clock $corner]
        lappend verdicts FAIL
        continue
      }
      lassign [lindex $registers 0] earliest earliest_pin
      lassign [lindex $registers end] latest latest_pin
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 0 }]] / [llength $registers]}]
      set skew [expr {$latest - $earliest}]
      set verdict ""
      if {$clock eq "clk_core"} {
        set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
        lappend verdicts $verdict
      }
      set line [format "%-11s %-6s %6d %10.1f %10.1f %10.1f %8.1f  %s" $clock $corner [llength $registers] $earliest $latest $mean $skew $verdict]
      puts $out $line
      puts $out "    earliest $earliest_pin, latest $latest_pin"
      puts "$stage clock: $line"

      # memories are clocked ahead of the registers on purpose, by at most the skew limit, and never after the latest
      set memories [lsort -real -index 0 [dict get $arrivals memory]]
      if {[llength $memories] == 0} continue
      lassign [lindex $memories 0] memory_earliest memory_earliest_pin
      lassign [lindex $memories end] memory_latest memory_latest_pin
      set memory_verdict [expr {$memory_latest <= $latest && $memory_earliest >= $earliest - $skew_limit ? "PASS" : "FAIL"}]
      if {$clock eq "clk_core"} {
        lappend verdicts $memory_verdict
      }
      lappend memory_lines [format "%-11s %-6s %6d %10.1f %10.1f %10.1f %8.1f  %s" $clock $corner [llength $memories] \
        $memory_earliest $memory_latest [expr {$mean - $memory_earliest}] [expr {$mean - $memory_latest}] $memory_verdict] \
        "    earliest $memory_earliest_pin, latest $memory_latest_pin"
    }
  }
  puts $out ""
  puts $out "memory clock pins, and how far each lies ahead of the mean of the registers"
  puts $out [format "%-11s %-6s %6s %10s %10s %10s %8s  %s" clock corner sinks "min (ps)" "max (ps)" "most lead" "least" verdict]
  puts $out [join $memory_lines \n]
  set summary [expr {"FAIL" in $verdicts ? "FAIL" : "PASS"}]
  puts $out ""
  puts $out "clk_core: insertion at most $insertion_limit ps and skew at most $skew_limit ps over the registers at every corner,"
  puts $out "memories no later than the latest register and at most $skew_limit ps ahead of the earliest: $summary"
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
