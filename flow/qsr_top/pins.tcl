# PIN GROUPS
# The AXI beat pins over their bit columns, the AXI control, response and
# user pins with the doorbell and completion pins in a window at the centre
# of the north edge, the core clock in its middle, the context ports on the
# south edge under their slices, APB and scan on the west edge
set core [$block getCoreArea]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set window_west [expr {$centre - $centre_pin_span / 2}]
set window_east [expr {$centre + $centre_pin_span / 2}]

set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "qsr_slice" ? $inst : [continue]}}]]
set strip_bottom 0
set columns {}
foreach slice $slices {
  set box [$slice getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set east [expr {[$box xMax] / double($dbu)}]
  lappend columns [list $west $middle] [list $middle $east]
  set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu))}]
}

set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
  switch -glob $name {
    core_clk { }
    ctx0_* - ctx1_* - ctx2_* - ctx3_* { dict lappend pins context $name }
    m_axi_wdata* - m_axi_rdata* {
      regexp {\[([0-9]+)\]} $name -> bit
      dict lappend pins column[expr {$bit / 64}] $name
    }
    m_axi_* - core_rst_n - doorbell_* - completion_* { dict lappend pins centre $name }
    default { dict lappend pins west $name }
  }
}

# Each column's beat pins stay off the centre window
proc column_span {column} {
  global window_west window_east
  lassign $column west east
  set west [expr {$west + 1.0}]
  set east [expr {$east - 1.0}]
  if {$west < $window_west && $east > $window_west} {
    set east [expr {$window_west - 1.0}]
  }
  if {$west < $window_east && $east > $window_east} {
    set west [expr {$window_east + 1.0}]
  }
  return [list $west $east]
}

set_io_pin_constraint -region bottom:* -pin_names [dict get $pins context]
set_io_pin_constraint -region top:$window_west-$window_east -pin_names [dict get $pins centre]
foreach index {0 1 2 3 4 5 6 7} {
  lassign [column_span [lindex $columns $index]] west east
  set_io_pin_constraint -region top:$west-$east -pin_names [dict get $pins column$index]
}
# West pins stay beside the strip above the slices, where their logic and
# the slices' north pins are; beside a slice, a net from them has no
# horizontal track over it
set_io_pin_constraint -region left:[expr {$strip_bottom + $macro_halo}]-* -pin_names [dict get $pins west]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude top:[expr {$centre - 1}]-[expr {$centre + 1}]

# FIXED PINS
# place_pins fails (PPL-0107) while any pin is fixed, so these follow it.
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.2} -force_to_die_boundary

# Beat pins in bit order over their column, wdata and rdata of a bit side
# by side, on M5 tracks
set m5_offset 0.012
set m5_pitch 0.048
foreach index {0 1 2 3 4 5 6 7} {
  lassign [column_span [lindex $columns $index]] west east
  set names {}
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
    lappend names "m_axi_wdata\[$bit\]" "m_axi_rdata\[$bit\]"
  }
  set step [expr {($east - $west) / [llength $names]}]
  set x [expr {$west + $step / 2}]
  foreach name $names {
    set track [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $track $die_height] -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Each context pin sits straight under its slice pin, on M5, so that its port
# buffer and wires run up through the buffer rows
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  set origin [lindex [$slice getLocation] 0]
  foreach mterm [[$slice getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match ctx_* $name]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {($origin + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    place_pin -pin_name ctx${index}[string range $name 3 end] -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.2} -force_to_die_boundary
  }
}

# REGISTER ANCHORS
if {$guide_registers} {
  source $::env(FLOW_CONFIG)/guide.tcl
}
