# worst slack of the paths from each input and to each output, "none" where no path is timed; clock sources
# are listed without a slack
proc write_port_slack {file side} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {$name in $sources} {
      lappend lines [list $name $direction clock]
      continue
    }
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst none
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    lappend lines [list $name $direction $worst]
  }
  set out [open $file w]
  puts $out "check [dict get {max setup min hold} $side]"
  foreach line [lsort -index 0 $lines] {
    puts $out [join $line " "]
  }
  close $out
}
