source $::env(FLOW_DIR)/load_corner.tcl
read_db $::env(RESULTS_DIR)/final.odb
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)

# parasitics; the platform has one set of extraction rules, so both corners get the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# the functional constraints without their driving cells: write_timing_model counts a port's driver into
# every arc from that port, the clock ports' too, while the top drives each port with a cell of its own
set source [open $::env(SDC_FILE)]
set lines [split [read -nonewline $source] \n]
close $source
set model_sdc $views/work/model_$corner.sdc
set out [open $model_sdc w]
puts $out "# generated-by: flow/views.tcl from $::env(SDC_FILE), less its set_driving_cell lines"
set removed 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "set_driving_cell continues on the next line, which this filter can't follow: $line"
    }
    incr removed
    continue
  }
  puts $out $line
}
close $out
puts "model constraints: $removed set_driving_cell lines left out of $::env(SDC_FILE)"

# timing model of the built tree at this corner; its setup and hold arcs include the constraints' derates
# but its delay arcs do not, so the top's own derate must reach the block's cell
set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
