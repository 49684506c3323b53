source flow/common.tcl

# the macro check of the flow on a stage's database, with a case's change first
load_stage $::env(CHECK_DESIGN) $::env(CHECK_STAGE) [flow_sdc $::env(CHECK_DESIGN)]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
check_macros
