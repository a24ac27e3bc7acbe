if {[info exists ::env(LAYOUT_EFFORT)]} {
  set_effort $::env(LAYOUT_EFFORT)
}

# a stage run under a run record ends on these checks alone
if {[info exists ::env(RUN_CHECKS)]} {
  check_run {*}$::env(RUN_CHECKS)
}

source $::env(STAGE_SCRIPT)
