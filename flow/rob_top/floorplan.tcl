source flow/common.tcl

read_verilog $build/synth/rob_top.v
link_design rob_top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {round($value * $::dbu)}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# slice outline and its supply straps, from the abstract
set slice [$db findMaster rob_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set strap_pitch 10.8
set straps {}
foreach net {VDD VSS} {
  foreach mpin [[$slice findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        dict lappend straps $net [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}

# outline: the slices 2x2 around the spine.
# The channel between west and east slices is the narrowest one of at least 10 um that keeps the
# mirrored slices' M5 pins on the top's M5 tracks and sites (a multiple of 0.432 um at their origin).
# The spine is the lowest one of at least 58 um that puts the north slices' straps on the
# pitch of the south ones, so that one M8 grid overlays both.
set margin 2.16
set channel [expr {[snap_up [expr {$margin + $slice_width + 10.0}] 0.432] - $margin - $slice_width}]
set spine [expr {[snap_up [expr {$slice_height + 58.0}] $strap_pitch] - $slice_height}]
set width [expr {2 * $margin + 2 * $slice_width + $channel}]
set height [expr {2 * $margin + 2 * $slice_height + $spine}]
set spine_bottom [expr {$margin + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
puts [format "top: die %.3f x %.3f um, channel %.3f um, spine %.3f um" $width $height $channel $spine]
if {$channel > 12.0} {
  fail "channel of $channel um is over 12 um"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# slices: pins face the spine and meet in its middle
set east [expr {$margin + $slice_width + $channel}]
set north $spine_top
place_macro -macro_name u_slice2 -location [list $margin $margin] -orientation R0 -exact
place_macro -macro_name u_slice3 -location [list $east $margin] -orientation MY -exact
place_macro -macro_name u_slice0 -location [list $margin $north] -orientation MX -exact
place_macro -macro_name u_slice1 -location [list $east $north] -orientation R180 -exact

# FIFO macros at the east end of the spine: each port's pair faces a common channel
# with its input flops, eg0 along the north side and eg1 along the south side, with
# a column for the egress registers between them and the east edge. Each lies on the
# placement site grid.
set fifo_width 16.72
set fifo_height 42.0
set fifo_channel 10.044
set pair_width [expr {2 * $fifo_width + $fifo_channel}]
set egress_column 8.1
set eg0_x [snap_down [expr {$width - $margin - $egress_column - $pair_width}] 0.054]
set eg1_x [snap_down [expr {$eg0_x - 10.8 - $pair_width}] 0.054]
set north_y [snap_down [expr {$spine_top - 1.08 - $fifo_height}] 0.048]
set south_y [snap_up [expr {$spine_bottom + 1.08}] 0.048]
foreach {port x y} [list 0 $eg0_x $north_y 1 $eg1_x $south_y] {
  place_macro -macro_name u_fifo$port.u_sram0.u_macro -location [list $x $y] -orientation MY -exact
  place_macro -macro_name u_fifo$port.u_sram1.u_macro -location [list [snap_up [expr {$x + $fifo_width + $fifo_channel}] 0.054] $y] \
    -orientation R0 -exact
}

# Pins: completions at the west end of the spine, egress at its east end, register port, scan,
# clocks and resets on the south edge under the channel. The pin placer put them there for
# release 1.0 from the netlist, which moved nearly all of them when the netlist changed, so
# they now stand at those released places, which flow/rob_top/pins.txt holds. A build on
# another outline names its own pin file (FLOW_PINS), which the pin placer writes under the
# same rules when FLOW_PIN_RULES is set (make pin-rules-top).
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
if {[info exists ::env(FLOW_PIN_RULES)]} {
  set low [expr {$spine_bottom + 1}]
  set high [expr {$spine_top - 1}]
  set middle [expr {($spine_bottom + $spine_top) / 2}]
  set_io_pin_constraint -region left:$low-$high -pin_names [ports cpl*]
  set_io_pin_constraint -region right:$middle-$high -pin_names [ports eg0_*]
  set_io_pin_constraint -region right:$low-$middle -pin_names [ports eg1_*]
  set centre [expr {$margin + $slice_width + $channel / 2}]
  set_io_pin_constraint -region bottom:[expr {$centre - 40}]-[expr {$centre + 40}] \
    -pin_names [concat [ports csr_*] [ports scan_*] [ports test_mode] [ports *_clk] [ports *_rst_n]]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.128
} elseif {[info exists ::env(FLOW_PINS)]} {
  place_pins_from_file $::env(FLOW_PINS)
} else {
  place_pins_from_file flow/rob_top/pins.txt
}

# taps, with rows cut around every macro as its keep-out
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# the strips between the slices and the die edge hold no logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {$x0 < [microns [expr {$width / 2}]]} {
    set x0 0
  } else {
    set x1 [microns $width]
  }
  if {$y0 < [microns $spine_bottom]} {
    set y0 0
  } else {
    set y1 [microns $height]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

source scripts/scan_swap.tcl
read_sdc [flow_sdc rob_top]
set_wire_estimate
source flow/rob_top/pdn.tcl
source flow/rob_top/bumps.tcl

# The ID's revision ties and their nets are held, or tie repair gives a load a tie of its own
# and a metal-only change of the kept tie misses that load.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match {*g_revision*u_tie} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_ties
  }
}
if {$revision_ties != 8} {
  fail "$revision_ties revision ties held, not 8"
}

check_macros
check_supplies
hold_read_data
save_stage 1_floorplan
