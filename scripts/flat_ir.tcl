foreach lef $::env(FLAT_IR_LEFS) {
  read_lef $lef
}
read_lef $::env(FLAT_IR_PROBE_LEF)

# the macro library sets the command units only; every power is given below
read_liberty $::env(FLAT_IR_UNITS_LIB)
read_def $::env(FLAT_IR_DEF)

# wire resistance: the platform's for M1 to M7, which leaves M8 and M9 at zero
source $::env(FLAT_IR_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# instance power
set count 0
set power_file [open $::env(FLAT_IR_POWER)]
while {[gets $power_file line] >= 0} {
  lassign [split $line "\t"] name power
  set_pdnsim_inst_power -inst $name -power $power
  incr count
}
close $power_file
puts "instance power set on $count instances"

# each rail from the bumps
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set start [clock seconds]
  analyze_power_grid -net $net -voltage_file $::env(FLAT_IR_OUT)/$net.csv -error_file $::env(FLAT_IR_OUT)/$net.errors
  puts "$net solved in [expr {[clock seconds] - $start}] s"
}
