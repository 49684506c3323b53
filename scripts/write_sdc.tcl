# one mode's constraints with every helper figure resolved to numbers, for chip integration.
# The port budgets follow the built tree's mean arrival, so they are taken at SS on the final
# netlist and parasitics, as sign-off takes them.
foreach name {SDC_LIBS SDC_NETLIST SDC_SPEF SDC_DESIGN SDC_MODE SDC_FILE SDC_OUT} {
  if {![info exists ::env($name)]} {
    puts "write_sdc: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SDC_LIBS) $::env(SDC_NETLIST) $::env(SDC_SPEF) $::env(SDC_FILE)] {
  if {![file exists $path]} {
    puts "write_sdc: missing input $path"
    exit 1
  }
}

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)
read_spef $::env(SDC_SPEF)

set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
puts "wrote $::env(SDC_OUT)"
