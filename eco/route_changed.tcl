source $::env(FLOW_DIR)/common.tcl

# a scratch session from the DEF, because the router moves the wires of nets that it was not asked to route; every
# net that keeps its pins becomes special, with its wires as special shapes, so that the router sees them as fixed
# metal and routes the changed nets alone
load_platform
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $::env(ECO_CHANGED_NETS)]
set changed {}
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

set held 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set rule [$net getNonDefaultRule]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        odb::dbSBox_create $special $via $x $y NONE
        set metal {}
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getType] eq "ROUTING"} {
            lappend metal [list [$via_box getTechLayer] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
              [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
          }
        }
      } else {
        odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        set metal [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      # special wires carry no rule of their own, so the extra spacing of a clock net's rule is drawn as wider metal
      if {$rule ne "NULL"} {
        foreach piece $metal {
          lassign $piece layer x_min y_min x_max y_max
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule eq "NULL"} {
            continue
          }
          set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
          if {$extra > 0} {
            odb::dbSBox_create $special $layer [expr {$x_min - $extra}] [expr {$y_min - $extra}] \
              [expr {$x_max + $extra}] [expr {$y_max + $extra}] NONE
          }
        }
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires, [dict size $changed] to route"

global_route -verbose
detailed_route -output_drc $::env(BUILD_DIR)/route_changed_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_routing_layer -verbose 1

# the routed nets alone are taken from here
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "eco: net $name has no wires after routing"
  }
}
write_def $::env(BUILD_DIR)/route_changed.def
