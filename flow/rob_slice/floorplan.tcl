source flow/common.tcl

read_verilog $build/synth/rob_slice.v
link_design rob_slice

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

# area of the netlist as it will be placed, with each flop already its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive threshold]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: a 2:1 die whose core holds the cells and banks at 54 %
set utilization 0.54
set margin 2.16
set row 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_area))) / 4}]
set height [expr {ceil($height / (2 * $row)) * 2 * $row}]
set width [expr {2 * $height}]
# a drop-in build keeps a released outline instead (FLOW_OUTLINE: width and height in um)
if {[info exists ::env(FLOW_OUTLINE)]} {
  lassign $::env(FLOW_OUTLINE) width height
  puts [format "slice: outline given, at %.1f %% of its core" \
    [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
}
puts [format "slice: cells %.1f um2, banks %.1f um2, die %.2f x %.2f um" $cell_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# banks: two rows of four at the west end, as facing pairs around a common channel.
# The MY macro of each pair sits west of its channel and the R0 macro east of it, so that
# both pin edges face the channel, which holds their input flops and capture registers. Each
# lies on the placement site grid, so that the rows cut around it keep whole sites.
set bank_width 16.72
set bank_height 21.6
set channel 10.044
set pair_gap 2.16
set row_gap 2.16
set site_width 0.054
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  set column [expr {$bank % 4}]
  set pair [expr {$column / 2}]
  set side [expr {$column % 2}]
  set x [expr {$margin + $pair * (2 * $bank_width + $channel + $pair_gap) + $side * ($bank_width + $channel)}]
  set x [expr {$margin + round(($x - $margin) / $site_width) * $site_width}]
  set y [expr {$margin + ($bank / 4) * ($bank_height + $row_gap)}]
  set orient [expr {$side ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# pins: on the north edge, grouped at its east end so that the four slices' pins meet in the middle of the spine
set pin_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pin_names [$bterm getName]
  }
}
# a drop-in build takes the released places from a pin file instead (FLOW_PINS)
if {[info exists ::env(FLOW_PINS)]} {
  place_pins_from_file $::env(FLOW_PINS)
} else {
  set pin_span [expr {ceil([llength $pin_names] * 0.192)}]
  set pin_end [expr {$width - 4 * $margin}]
  set_io_pin_constraint -region top:[expr {$pin_end - $pin_span}]-$pin_end -pin_names $pin_names
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
}

# taps, with rows cut 1 um around the banks as their keep-out
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# the gaps between banks are too narrow for rows with taps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [microns 1.08]}] [expr {[$box yMin] - [microns 1.08]}] \
      [expr {[$box xMax] + [microns 1.08]}] [expr {[$box yMax] + [microns 1.08]}]
  }
}

source scripts/scan_swap.tcl
read_sdc [flow_sdc rob_slice]
set_wire_estimate

# power: the M6 strap pattern is symmetric about the middle of the die, so every
# orientation puts the straps on the same grid for the top's M8
set strap_pitch 10.8
# M6 allows no wire wider than 0.64 um
set strap_width 0.576
set strap_centre [expr {fmod($height, $strap_pitch) / 2}]
while {$strap_centre - $strap_width / 2 < $margin + 1} {
  set strap_centre [expr {$strap_centre + $strap_pitch / 2}]
}
# the stripe offset counts from the core edge to the strap's centre line
set strap_offset [expr {$strap_centre - $margin}]
source flow/rob_slice/pdn.tcl

check_macros
check_supplies
hold_read_data
save_stage 1_floorplan
