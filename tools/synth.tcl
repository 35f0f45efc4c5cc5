set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, lvt first so that it sets the units
foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $libs/$macro.lib
}

# lvt with slvt where timing needs it; rvt cells only where the rtl instantiates them
# dffhqx4 has no scan twin, and scan flops come from the swap after the floorplan.
# the full adder cell made ripple chains in the squarers that missed the clock by 90 ps
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* FAx1_ASAP7* SDF* ICG* *_ASAP7_75t_R}
unset_dont_use {ICGx1_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# registers stay as the rtl names them, so that layout can be proved against it
set_reset_inputs {rst_core_n rst_fabric_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# slvt only where it pays
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# rtl from the file list, paths from the project's root
set list [open $::env(RTL_FILE_LIST)]
set words [regsub -all -line {(//|#).*$} [read $list] {}]
close $list
set sources {}
set includes {}
foreach word $words {
  if {[regexp {^\+incdir\+(.*)$} $word -> folders]} {
    lappend includes {*}[split [string trimright $folders +] +]
  } elseif {[string match -I* $word]} {
    lappend includes [string range $word 2 end]
  } else {
    lappend sources $word
  }
}
# the memories' models serve simulation; synthesis keeps them as boxes timed by their liberty
set options [list -top $top]
foreach folder $includes {
  lappend options -include $folder
}
foreach macro $::env(MACROS) {
  lappend options -blackbox $macro
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_results > $out/synth.rpt
report_design_area >> $out/synth.rpt
report_estimate > $out/synth_estimate.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/synth.v
