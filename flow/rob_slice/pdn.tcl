add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 columns and the M6 straps that are the slice's supply pins. With 4 mW on each
# bank, 0.12 um columns 1.35 um apart dropped 0.56 % at the banks against 0.5 %, and 0.81 um
# apart 0.40 %. Wider columns are no way out: at 0.216 um, the one other width up to 0.3 um
# that the M5 width table takes, the via rule for that width draws M4 shapes 0.096 um tall over
# the banks' rails, which M4.W.3 forbids.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 0.81 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks: their M4 rails meet the M5 columns that pass over them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -orient {R0 MX MY R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
