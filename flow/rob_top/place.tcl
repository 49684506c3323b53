source flow/common.tcl
load_stage rob_top 1_floorplan [flow_sdc rob_top]

# The cluster ports' registers and their input logic are placed in a fence at the west end of
# the spine, beside their pins, so that the tree builder gives them branches of their own. The
# clock stage leads those branches (flow/rob_top/clock.tcl). The fence serves global placement
# only and is removed before the port, repair and hold buffers come in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_cells {}
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^cluster\[\d+\]\.u_port\.} [string map {\\ ""} [$inst getName]]]} {
    dict set port_cells [$inst getName] $inst
    lappend pending $inst
  }
}
# the input cones of those registers, back to the ports and to other registers
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      set driver [$source getInst]
      if {![$source isOutputSignal] || [[$driver getMaster] isSequential] || [dict exists $port_cells [$driver getName]]} {
        continue
      }
      dict set port_cells [$driver getName] $driver
      lappend pending $driver
    }
  }
}
set port_area 0
dict for {name inst} $port_cells {
  set port_area [expr {$port_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set core [$block getCoreArea]
set spine_low 1e12
set spine_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rob_slice"} {
    set box [$inst getBBox]
    if {[$box yMax] < [$core yMax] / 2} {
      set spine_low [expr {min($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {max($spine_high, [$box yMin])}]
    }
  }
}
set fence_width [expr {round($port_area / 0.5 / ($spine_high - $spine_low))}]
set fence [odb::dbRegion_create $block cluster_ports]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [$core xMin] $spine_low [expr {[$core xMin] + $fence_width}] $spine_high
set group [odb::dbGroup_create $fence cluster_ports]
dict for {name inst} $port_cells {
  $group addInst $inst
}
puts [format "cluster port fence: %d cells, %.1f um wide" [dict size $port_cells] [expr {double($fence_width) / $dbu}]]

global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
odb::dbGroup_destroy $group
odb::dbRegion_destroy $fence
save_stage 2_1_global_place

# Spares for metal-only changes. Each cluster holds one flop, and the seven core clock chains
# share them, since the last chain is the reg_clk chain.
set spare_radius 25
set spare_flops 1
source scripts/spares.tcl

# the top's own eight chains on the last eight scan pins, after those of the slices (bits 0 to
# 23 in the released top, 0 to 27 in the 512-domain derivative); the last is the reg_clk chain
set scan_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr scan_pins
  }
}
set scan_plan [list core_clk {} reg_clk [expr {$scan_pins - 1}]]
for {set bit [expr {$scan_pins - 8}]} {$bit < $scan_pins - 1} {incr bit} {
  dict lappend scan_plan core_clk $bit
}
puts "top chains: $scan_plan"
source scripts/scan_stitch.tcl

# a buffer at every port, then electrical repair and setup repair on the legal placement. The
# margins leave room for the routed wires, since the routing stage does not repair.
buffer_ports -inputs -outputs
hold_port_buffers

# Each completion data bit feeds the parity tree and the two capture entries. The entries need
# about 30 ps of hold at the fast corner, from the input budget's reference and the derates on
# the tree, which one delay cell of their own gives for both, away from the parity tree's setup
# path. It is held, so that setup repair does not take it out. Synthesis reaches some entries
# through two or three cells, so each load of the port buffer is followed that far.
proc entry_registers {iterm depth} {
  set found {}
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    if {[[$iterm getMTerm] getName] eq "D"
        && [regexp {u_skid\.(main|spare)_data\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> entry bit]
        && $bit != 79} {
      lappend found [$inst getName]
    }
    return $found
  }
  if {$depth == 0} {
    return $found
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      foreach sink [[$pin getNet] getITerms] {
        if {![$sink isOutputSignal]} {
          lappend found {*}[entry_registers $sink [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set capture_buffers 0
set entries {}
foreach bterm [$block getBTerms] {
  if {![regexp {^cpl\d+_data} [$bterm getName]]} {
    continue
  }
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set loads {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set reached [entry_registers $iterm 3]
    if {[llength $reached]} {
      lappend entries {*}$reached
      lappend loads [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if {[llength $loads]} {
    set buffer [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $loads -buffer_name capture_hold -net_name capture_hold]
    set_dont_touch $buffer
    incr capture_buffers
  }
}
set entries [lsort -unique $entries]
if {$capture_buffers != 8 * 79 || [llength $entries] != 2 * 8 * 79} {
  fail "delay cells for $capture_buffers completion data bits and [llength $entries] entries, not 632 and 1264"
}

# The FIFO march select, which the functional mode holds constant, fanned out to 177 pins from
# one inverter that placement's estimate passed and routing took to 0.50 ns. A fanout bound for
# the layout alone gives such nets a tree here, since the routing stage does not repair.
set_max_fanout 40 [current_design]
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement
fix_spares

estimate_parasitics -placement
# The reset pins have no input delay, only the bound of set_max_delay, which check_setup does not count.
check_constrained {core_rst_n reg_rst_n *_sync.first_stage*/D *_sync.u_sync.first_stage*/D}
report_stage 2_place
check_electrical 2_place
save_stage 2_place
