set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set folder $::env(SAIF_DIR)

# slow corner libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# no clock is defined, because the timer gives every pin of a clock network its clock's rate and ignores the
# simulated one, which would count the stopped branches at idle as running
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# pins that can take activity
set pins [llength [get_ports *]]
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [get_property $pin direction] ne "internal"} {
      incr pins
    }
  }
}

set table [open $::env(OUT).new w]
puts $table "scope\twindow\tannotated\tpins\tcells_w\tleakage_w\tmacros_w"
foreach scope $::env(SCOPES) {
  foreach window {full idle} {
    set path TOP/prstx_tb/dut
    if {$scope ne $level} {
      append path /$scope
    }
    sta::redirect_string_begin
    read_saif -scope $path $folder/$window.saif
    set message [sta::redirect_string_end]
    if {![regexp {Annotated ([0-9]+) pin} $message -> annotated]} {
      puts "Error: $message"
      exit 1
    }

    # total, sequential, combinational, clock, macro and pad, four figures each
    set power [sta::design_power [sta::cmd_scene]]
    set macros [expr {[lindex $power 19] + [lindex $power 23]}]
    set cells [expr {[lindex $power 3] - $macros}]
    set leakage [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]
    puts [format "%s %s: %d of %d pins annotated, standard cells %.4f mW (leakage %.4f mW), macros %.4f mW" \
      $scope $window $annotated $pins [expr {1e3 * $cells}] [expr {1e3 * $leakage}] [expr {1e3 * $macros}]]
    puts $table [join [list $scope $window $annotated $pins $cells $leakage $macros] \t]
  }
}
close $table
file rename -force $::env(OUT).new $::env(OUT)
