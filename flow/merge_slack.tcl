set merge_limit $::env(MERGE_SLACK_LIMIT)

# worst setup path among those found, as slack, start point and end point
proc worst_path {arguments} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  return $worst
}

proc slack_text {worst} {
  if {$worst eq ""} { return "none" }
  format %.1f [lindex $worst 0]
}

proc point_text {worst index} {
  if {$worst eq ""} { return "no constrained path" }
  get_full_name [lindex $worst $index]
}

# paths into the write-data registers of each bank, from anywhere, from the read data and from the forward registers
# a later stage sets merge_report first, so that placement's report is kept
if {![info exists merge_report]} {
  set merge_report $::env(REPORTS_DIR)/merge_slack.rpt
}
set report [open $merge_report w]
puts $report "setup slack in ps of the paths into the write-data registers of each map bank, by start point"
puts $report ""
puts $report [format "%-5s %9s %9s %9s  %s" bank worst read forward "worst start point"]
set merge_worst ""
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix u_map.g_bank?$bank?.u_bank
  set ends [get_pins -quiet $prefix.w_data*/D]
  if {[llength $ends] == 0} {
    error "no write-data registers found for map bank $bank"
  }
  set worst [worst_path [list -to $ends]]
  set read [worst_path [list -from [get_cells $prefix.u_memory.u_macro] -to $ends]]
  set forward [worst_path [list -from [get_cells [list $prefix.w_data* $prefix.last_data*]] -to $ends]]
  puts $report [format "%-5d %9s %9s %9s  %s" $bank [slack_text $worst] [slack_text $read] [slack_text $forward] [point_text $worst 1]]
  if {$worst ne "" && ($merge_worst eq "" || [lindex $worst 0] < [lindex $merge_worst 0])} {
    set merge_worst $worst
  }
}

if {$merge_worst ne "" && [lindex $merge_worst 0] >= $merge_limit} {
  set verdict PASS
} else {
  set verdict FAIL
}
set summary [format "merge path: worst setup slack %s ps at %s, limit %.1f ps: %s" \
  [slack_text $merge_worst] [point_text $merge_worst 2] $merge_limit $verdict]
puts $report ""
puts $report $summary
close $report
puts $summary

# the worst path in full when the margin is not kept
if {$verdict eq "FAIL" && $merge_worst ne ""} {
  report_checks -path_delay max -to [lindex $merge_worst 2] -fields {fanout cap slew} -digits 1 >> $merge_report
}
