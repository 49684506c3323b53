# usage: BUFFER_STAGE=STAGE.def FLOW_LEFS="LEFS" BUFFER_DUMP=FILE [BUFFER_TREES=FILE] [BUFFER_PLOT=FOLDER]
#   openroad -exit scripts/buffer_groups.tcl
# At the top, FLOW_LEFS must include the slice's LEF.
# The router's databases cannot be read by OpenROAD, which takes the stage's DEF instead.
set stage $::env(BUFFER_STAGE)
if {![file exists $stage]} {
  error "buffer groups: no stage $stage"
}
if {[file extension $stage] eq ".odb"} {
  read_db $stage
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $stage
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {box} {
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

proc outline {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set dump $::env(BUFFER_DUMP)
set stream [open $dump w]
puts $stream "C [outline [$block getCoreArea]]"

# instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  puts $stream "I [$inst getName] [$master getName] [$master isBlock] [$inst getPlacementStatus] [outline [$inst getBBox]]"
}

# signal nets, standard cells at their centre and macro pins at their shapes
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $stream "N [$net getName] [$net getSigType]"
  foreach bterm [$net getBTerms] {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "o" : "i"}]
    lassign [$bterm getFirstPinLocation] found x y
    puts $stream "P PIN [$bterm getName] $direction [um $x] [um $y]"
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set direction [expr {[$iterm isOutputSignal] ? "o" : "i"}]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set place "[um $x] [um $y]"
    } else {
      set place [centre [$inst getBBox]]
    }
    puts $stream "P [$inst getName] [$mterm getName] $direction $place"
  }
}
close $stream

set arguments [list $dump --stage [file rootname [file tail $stage]]]
if {[info exists ::env(BUFFER_TREES)] && $::env(BUFFER_TREES) ne ""} {
  lappend arguments --trees $::env(BUFFER_TREES)
}
if {[info exists ::env(BUFFER_PLOT)] && $::env(BUFFER_PLOT) ne ""} {
  lappend arguments --plot $::env(BUFFER_PLOT)
}
exec python3 [file join [file dirname [info script]] buffer_groups.py] {*}$arguments >@ stdout 2>@ stderr
