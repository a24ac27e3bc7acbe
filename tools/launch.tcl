if {[info exists ::env(LAYOUT_EFFORT)]} {
  set_effort $::env(LAYOUT_EFFORT)
}

# a stage run under a run record ends on these checks alone
if {[info exists ::env(RUN_CHECKS)]} {
  check_run {*}$::env(RUN_CHECKS)
}

# the tree builder's own limits, which the clock tree stage asks for by this name
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew -no_gate_clones]
}

# the router's repair also buffers nets that switching neighbours could disturb (its noise cures), which no limit of
# the specification asks for; a level whose settings turn that off calls this after loading its database
proc neighbour_noise_repair_off {} {
  set_signoff_parts -noise_cures 0
}

source $::env(STAGE_SCRIPT)
