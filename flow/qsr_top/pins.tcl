# PIN GROUPS
# The host bus at the middle of the north edge with the core clock at the
# centre, records east of it, the context ports on the south edge under their
# slices, APB and scan on the west edge
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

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
    m_axi_* - core_rst_n { dict lappend pins host $name }
    doorbell_* - completion_* { dict lappend pins records $name }
    default { dict lappend pins west $name }
  }
}

set_io_pin_constraint -region bottom:* -pin_names [dict get $pins context]
set host_half [expr {$host_span / 2}]
set_io_pin_constraint -region top:[expr {$centre - $host_half}]-[expr {$centre + $host_half}] -pin_names [dict get $pins host]
set_io_pin_constraint -region top:[expr {$centre + 100}]-[expr {$centre + 160}] -pin_names [dict get $pins records]
# West pins stay beside the strip above the slices, where their logic and
# the slices' north pins are; beside a slice, a net from them has no
# horizontal track over it
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qsr_slice"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set_io_pin_constraint -region left:[expr {$strip_bottom + $macro_halo}]-* -pin_names [dict get $pins west]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude top:[expr {$centre - 1}]-[expr {$centre + 1}]

# FIXED PINS
# place_pins fails (PPL-0107) while any pin is fixed, so these follow it.
# Each context pin sits straight under its slice pin, on M5, so that its port
# buffer and wires run up through the buffer rows.
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.2} -force_to_die_boundary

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
