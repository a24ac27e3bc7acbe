source $::env(FLOW_DIR)/common.tcl

# a bad input of the read-in: the fast view written in a session that holds the slow corner as well and takes its
# delays from it, the first corner of the session, which the flow avoids with a session for each corner
define_corners SS FF
read_db $build/final.odb
foreach corner {SS FF} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
source $platform/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $::env(HANDOFF_SET)/${level}_$corner.spef
}
write_timing_model -library_name ${level}_FF -corner SS $::env(BAD_LIBRARY)
