add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 straps lie over the slices' M6 supply pins, whose first strap from the core edge is VSS
set strap_offset [expr {fmod([lindex [lsort -real [dict get $straps VSS]] 0], $strap_pitch)}]

# rails and spine straps up to the M8 and M9 mesh. M7 to M9 all have about 0.4 ohm a square,
# so the slices' current must reach their M6 straps over short wires: M9 columns every 8 um per
# rail (the bumps sit on every fifth), M8 over each of the slices' M6 straps, and over the
# slices M7 straps every 5.4 um per rail, which cross both and join them with via stacks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing [expr {$strap_pitch / 2 - 0.576}] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {10.8 - 0.544}] -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing [expr {$strap_pitch / 2 - 1.92}] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing [expr {4.0 - 1.92}] -pitch 8.0 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches keep the V6 and V8 arrays within the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: dense M7 straps over each, down to its M6 straps and up to the M8 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rob_slice -orient {R0 MX MY R180}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing [expr {2.7 - 0.544}] -pitch 5.4 -offset 1.35
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# FIFO macros: M5 columns over each as dense as the slice's over its banks, with vias at every
# crossing of the macro's M4 rails, up to the M6 straps
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MX MY R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 0.81 -offset 0.3
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}

pdngen

# the M8 straps must overlay the slices' straps of the same net in every orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} {
    continue
  }
  set origin [$inst getBBox]
  foreach net {VDD VSS} {
    set mesh {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
          lappend mesh [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
      }
    }
    foreach local [dict get $straps $net] {
      if {[$inst getOrient] in {MX R180}} {
        set y [expr {[$origin yMax] - round($local * $dbu)}]
      } else {
        set y [expr {[$origin yMin] + round($local * $dbu)}]
      }
      if {$y ni $mesh} {
        fail "no $net M8 strap over [$inst getName] at [expr {double($y) / $dbu}] um"
      }
    }
  }
}
