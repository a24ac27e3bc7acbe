source $::env(FLOW_DIR)/common.tcl

load_stage

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grids: the standard cell grid, then a grid of its own over each kind of macro
foreach {grid setup} $power_grids {
  set kind [dict get $setup kind]
  if {$kind eq "core"} {
    set pins [expr {[dict exists $setup pins] ? [list -pins [dict get $setup pins]] : {}}]
    define_pdn_grid -name $grid -voltage_domains CORE {*}$pins
    add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
  } else {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [dict get $setup cells] \
      -halo [dict get $setup halo]
  }
  foreach {layer strap} [dict get $setup straps] {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  }
  foreach {lower upper cut_pitch} [dict get $setup connections] {
    set cuts [expr {$cut_pitch eq "" ? {} : [list -cut_pitch $cut_pitch]}]
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$cuts
  }
}

pdngen

# where a trimmed M7 strap ends on an M6 strap, a second, shorter via array lands on the full one and breaks cut
# spacing, so the shorter of two overlapping arrays is taken out
set block [ord::get_db_block]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set arrays {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [string match "via6_7*" [[$sbox getBlockVia] getName]]} {
        lappend arrays $sbox
      }
    }
    set gone {}
    foreach first $arrays {
      foreach second $arrays {
        if {$first eq $second || $first in $gone || $second in $gone} {
          continue
        }
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] &&
            [$first getDY] < [$second getDY]} {
          lappend gone $first
        }
      }
    }
    foreach sbox $gone {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "power: $removed overlapping M6 to M7 via arrays removed"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
