set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set blackboxes $::env(SYNTH_BLACKBOX)
}
set read_options {}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl -top $top {*}$read_options {*}$::env(SYNTH_FILES)

# registers keep their names and stay, so that the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
