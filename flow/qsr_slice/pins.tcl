# PINS
# The context port on the south edge, every other pin on the north edge
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match ctx_* [$bterm getName]]} {
    lappend south [$bterm getName]
  } else {
    lappend north [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north
