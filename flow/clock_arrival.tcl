# clock arrival, early and late, at the register nearest the mean of each clock, which the port budgets of the
# hand-off constraints count from; one line a clock for the level's arrival file
proc write_clock_arrivals {file level mode corner} {
  set arrivals [open $file.new w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set early 0
    set late 0
    set reference [at_mean_arrival $clock]
    if {[llength $reference] == 4} {
      utl::redirectStringBegin
      report_arrival [lindex $reference 3]
      set text [utl::redirectStringEnd]
      if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name [lindex $reference 3]]"
      }
    }
    puts $arrivals [format "dict set ::${level}_clock_arrival %s %s %s {%.1f %.1f}" $mode $corner $clock $early $late]
  }
  close $arrivals
  file rename -force $file.new $file
}
