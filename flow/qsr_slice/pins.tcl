# FROZEN PINS
# Once the top is placed against the slice's view, the pins keep their places
if {[file exists $::env(FLOW_CONFIG)/pin_positions.tcl]} {
  source $::env(FLOW_CONFIG)/pin_positions.tcl
  source $::env(FLOW_CONFIG)/root_gate.tcl
  return
}

# PIN SIDES
# The context port on the south edge, every other pin on the north edge over
# the logic. North pins over the macro column drew their nets across the
# descriptor store, where only M6 is left for horizontal wires, and that was
# where the global route overflowed.
set column_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set logic_west [expr {($column_east + round($macro_halo * $dbu)) / double($dbu)}]
set logic_east [expr {[$core xMax] / double($dbu)}]

set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
  if {[string match ctx_* [$bterm getName]]} {
    lappend south [$bterm getName]
  } else {
    lappend north [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:$logic_west-$logic_east -pin_names $north

# CLOCK PIN
# core_clk takes the middle of the north edge, so that the trunk to the
# slice's centre is half the height. At the north-east corner the trunk
# ran about 130 um and the insertion reached 506 ps (run 64). The slot is
# kept free of other pins and the clock pin is moved into it afterwards.
set die [$block getDieArea]
set clock_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_slot [format "top:%.2f-%.2f" [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]
# Three tracks apart, the 1,154 north pins of the 512-bit streams filled
# about nine in ten of the slots over the logic, so they spread over its
# whole width. At two tracks apart they gathered over its west half, and
# their nets' descent overflowed the vertical layers there (run 33). The
# 256-bit lanes leave 644 north pins, about half the slots.
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 3 -min_distance_in_tracks -exclude $clock_slot

# CONTEXT PORT ORDER
# The context pins are then spread in name order over the south edge of the
# logic, east of the macro column, alternating M3 and M5. The top's port
# buffers and pins follow the same order. place_pins fails (PPL-0107) while
# any pin is fixed, so every pin is released above and the context pins are
# fixed after it.
set south_first $logic_west
set south_last [expr {[$core xMax] / double($dbu) - 1.0}]
set south [lsort -dictionary $south]
set pitch [expr {($south_last - $south_first) / ([llength $south] - 1)}]
set x $south_first
set layer M3
foreach name $south {
  set size [expr {$layer eq "M3" ? {0.018 0.2} : {0.024 0.2}}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
  set x [expr {$x + $pitch}]
  set layer [expr {$layer eq "M3" ? "M5" : "M3"}]
}
# Clock pin into its slot
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

source $::env(FLOW_CONFIG)/root_gate.tcl
