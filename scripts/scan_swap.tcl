set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Every DFFHQN flop becomes the SDFH of its drive and threshold, with SE on scan_en.
# Until the chains are stitched each SI is tied to the flop's own QN, which leaves no
# input floating and keeps the shift path timed.
set swapped 0
foreach inst [$block getInsts] {
  set old_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $old_name -> drive threshold]} {
    continue
  }
  # a build may give its regular-threshold flops another threshold (FLOW_FLOP_VT)
  if {$threshold eq "R" && [info exists ::env(FLOW_FLOP_VT)]} {
    set threshold $::env(FLOW_FLOP_VT)
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]

  # remember the connections, then rebuild the instance under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {![dict exists $connections QN]} {
    dict set connections QN [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_flop findITerm QN] connect [dict get $connections QN]
  }
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan flops: $swapped"
