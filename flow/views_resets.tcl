source $::env(FLOW_DIR)/load_corner.tcl
read_db $::env(RESULTS_DIR)/final.odb
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)

# the block as sign-off times it: extracted wires, then the functional constraints as they stand
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set written $views/work/resets_$corner.sdc
write_sdc -digits 6 $written

# the bounds on reset wires: maximum delays from input ports alone, without clock latency
set source [open $written]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set bounds {}
foreach line [split $text \n] {
  if {![regexp {^set_max_delay\M} $line] || [string first "-ignore_clock_latency" $line] < 0} continue
  if {[regexp {\-(to|through)\M} $line] || ![regexp {\-from } $line]} continue
  if {[regexp {get_(clocks|pins|cells)} $line]} continue
  if {![regexp {\s([0-9.eE+-]+)\s*$} $line -> bound]} {
    error "unreadable bound: $line"
  }
  foreach name [regexp -all -inline {get_ports \{[^\}]+\}} $line] {
    regexp {\{([^\}]+)\}} $name -> port
    dict set bounds $port $bound
  }
}
if {[dict size $bounds] == 0} {
  error "$::env(SDC_FILE) bounds no input port by set_max_delay -ignore_clock_latency"
}

# A timing model turns a reset into a recovery arc against its clock pin, from which it takes the block's
# clock latency at the synchronizers. The top's -ignore_clock_latency never adds it back, so the top's bound
# is the block's less the latency that the model took off.
set lines {}
set notes {}
foreach port [dict keys $bounds] {
  set bound [dict get $bounds $port]
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path from $port"
  }

  # the clock port's own arrival is its driving cell's delay, which the model leaves out
  set clock [get_property [lindex $paths 0] endpoint_clock]
  set clock_name [get_full_name $clock]
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  set first_pin [get_full_name [get_property [lindex $paths 0] endpoint_clock_pin]]
  sta::redirect_string_begin
  report_checks -through [get_pins $first_pin] -path_delay min -unconstrained -format full_clock_expanded \
    -digits 6
  set report [sta::redirect_string_end]
  set driver ""
  set edge ""
  foreach line [split $report \n] {
    if {$edge eq "" && [regexp {clock (\S+) \((rise|fall) edge\)} $line -> name side] && $name eq $clock_name} {
      set edge $side
    }
    if {[regexp {(\S+) \^ (\S+) \(in\)\s*$} $line -> time name] && $name eq $clock_port} {
      set driver $time
      break
    }
  }
  if {$driver eq "" || $edge ne "rise"} {
    error "no rising arrival at clock port $clock_port in the report through $first_pin"
  }

  # The model keeps the endpoint with the least slack plus latency, so the latency it took off is that
  # endpoint's figure less the worst slack: the worst endpoint's latency when the two are the same register.
  set worst {}
  set worst_with_latency {}
  set transitions {}
  foreach path $paths {
    if {[get_property $path endpoint_clock] ne $clock} {
      error "$port reaches registers of more than one clock"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -to [get_pins $endpoint] -path_delay max -digits 6
    set report [sta::redirect_string_end]
    set transition ""
    foreach line [split $report \n] {
      if {[regexp {([\^v]) (\S+) \(} $line -> side name] && $name eq $endpoint} {
        set transition [dict get {^ rise v fall} $side]
      }
    }
    if {$transition eq ""} {
      error "no transition at $endpoint in the report of its path from $port"
    }
    lappend transitions $transition
    set clock_pin [get_property $path endpoint_clock_pin]
    set latency [expr {[get_property $clock_pin arrival_min_rise] - $driver}]
    set slack [get_property $path slack]
    set name [get_full_name $clock_pin]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $latency $name]
    }
    if {$worst_with_latency eq "" || $slack + $latency < [lindex $worst_with_latency 0]} {
      set worst_with_latency [list [expr {$slack + $latency}] $latency $name]
    }
  }
  set taken [expr {[lindex $worst_with_latency 0] - [lindex $worst 0]}]
  set top_bound [expr {$bound - $taken}]
  if {[lindex $worst 2] eq [lindex $worst_with_latency 2]} {
    lappend notes [format "# %s: %.3f ps less the %s latency of %.3f ps at %s" \
      $port $bound $clock_name $taken [lindex $worst 2]]
  } else {
    lappend notes [format "# %s: %.3f ps less %.3f ps, the %s latency of %.3f ps at %s and the %.3f ps of\
      slack it has over %s" $port $bound $taken $clock_name [lindex $worst_with_latency 1] \
      [lindex $worst_with_latency 2] [expr {$taken - [lindex $worst_with_latency 1]}] [lindex $worst 2]]
  }

  # the bound is on the reset's release alone, since a model arc checks only that transition at the pin
  set transitions [lsort -unique $transitions]
  if {[llength $transitions] != 1} {
    error "$port reaches its endpoints with both transitions"
  }
  lappend lines [format "set_max_delay %.3f -ignore_clock_latency -%s_to \[get_pins \$sre_instance/%s\]" \
    $top_bound $transitions $port]
  puts [format "%s: bound %.3f ps, latency %.3f ps at %s, worst slack at %s, top bound %.3f ps" $port $bound \
    $taken [lindex $worst_with_latency 2] [lindex $worst 2] $top_bound]
}

set out [open $views/${design}_resets_$corner.sdc w]
puts $out "# generated-by: flow/views_resets.tcl from $::env(RESULTS_DIR)/final.odb,\
  $views/${design}_$corner.spef and $::env(SDC_FILE)"
puts $out "# reset bounds at the pins of the $corner model ${design}_$corner.lib; set sre_instance to the\
  block's instance first"
puts $out [join $notes \n]
puts $out [join $lines \n]
close $out
