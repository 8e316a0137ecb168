# MACRO COLUMN
# One column on the west edge, mirrored (MY) so that the pins, which the kit
# puts on the left edge on M4, face the logic. The context bank sits at the
# south end beside the context port, the descriptor store on top of it.
# Origins lie on multiples of 2.16 um so that the pins meet M4 tracks and the
# macros' edges meet row boundaries.
set grid [expr {round(2.16 * $dbu)}]
set column_x [$core xMin]

set bank {}
set store {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend bank $inst }
    fakeram_256x64 { lappend store $inst }
  }
}
if {[llength $bank] != 4 || [llength $store] != 1} {
  error "floorplan: expected four fakeram7_128x64 and one fakeram_256x64, found [llength $bank] and [llength $store]"
}

# Names sort the two halves of each deep bank next to each other. Stacked
# macros keep a gap of one grid step: where they abutted, the wire into the
# upper macro's lowest pin (read_data[0], at its south-west corner) came
# within M4 spacing of the obstruction of the macro under it, four markers in
# run 50's route. The rows in the gap fall inside the halos and are cut.
set stack_gap [expr {round($macro_stack_gap * $dbu)}]
set y [$core yMin]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank] {
  $inst setOrient MY
  $inst setLocation $column_x $y
  $inst setPlacementStatus FIRM
  set y [expr {$y + [[$inst getMaster] getHeight] + $stack_gap}]
}
set bank_top $y

# The store stands on the bank, not at the north edge: at the north edge its
# pin edge met the descent of the stream pins into the logic, and the global
# route overflowed vertically there (run 33). The corner above it is logic.
set inst [lindex $store 0]
set y $bank_top
if {$y + [[$inst getMaster] getHeight] > [$core yMax]} {
  error "floorplan: the core is too low for the macro column"
}
$inst setOrient MY
$inst setLocation $column_x $y
$inst setPlacementStatus FIRM
