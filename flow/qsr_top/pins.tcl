# PINS
# The host bus under the middle of the north edge with the core clock at the
# centre, records east of it, the context ports on the south edge under their
# slices, APB and scan on the west edge
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -pin_size {0.048 0.48}

set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
  switch -glob $name {
    ctx0_* { dict lappend pins slice0 $name }
    ctx1_* { dict lappend pins slice1 $name }
    ctx2_* { dict lappend pins slice2 $name }
    ctx3_* { dict lappend pins slice3 $name }
    m_axi_* - core_rst_n { dict lappend pins host $name }
    doorbell_* - completion_* { dict lappend pins records $name }
    default { dict lappend pins west $name }
  }
}

foreach index {0 1 2 3} {
  set box [[$block findInst u_slice$index] getBBox]
  set_io_pin_constraint -region bottom:[expr {[$box xMin] / double($dbu)}]-[expr {[$box xMax] / double($dbu)}] \
    -pin_names [dict get $pins slice$index]
}
set_io_pin_constraint -region top:[expr {$centre - 100}]-[expr {$centre + 100}] -pin_names [dict get $pins host]
set_io_pin_constraint -region top:[expr {$centre + 100}]-[expr {$centre + 160}] -pin_names [dict get $pins records]
set_io_pin_constraint -region left:* -pin_names [dict get $pins west]
