# SLICES
# Four slices in a row in the middle of the south edge, west to east in slice
# order, all R0, over the rows of port buffers. The tap step cuts the rows within a halo of
# every macro, so the buffer rows lie below that halo. Origins are on
# multiples of 1.728 um in x and 4.32 um in y, where the slice's tracks meet
# the top's.
set track_x [expr {round(1.728 * $dbu)}]
set track_y [expr {round(4.32 * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "qsr_slice" ? $inst : [continue]}}]
if {[llength $slices] != 4} {
  error "floorplan: expected four slices, found [llength $slices]"
}
set row_width [expr {4 * [[[lindex $slices 0] getMaster] getWidth] + 3 * round($channel * $dbu)}]
set x [expr {[$core xMin] + ([$core dx] - $row_width) / 2}]
set y [expr {[$core yMin] + $buffer_rows * $row_height + round($macro_halo * $dbu)}]
set y [expr {(($y + $track_y - 1) / $track_y) * $track_y}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
  set x [expr {(($x + $track_x - 1) / $track_x) * $track_x}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + round($channel * $dbu)}]
}
set strip_bottom [expr {$y + [[[lindex $slices 0] getMaster] getHeight]}]

# MSI-X TABLE
# Both halves at the far west of the north strip, pins toward the east, with a
# channel between them for the first one's pins
set grid [expr {round(2.16 * $dbu)}]
set msix [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]]
if {[llength $msix] != 2} {
  error "floorplan: expected two fakeram_256x64, found [llength $msix]"
}
set x [$core xMin]
foreach inst $msix {
  set height [[$inst getMaster] getHeight]
  set y [expr {(([$core yMax] - $height) / $grid) * $grid}]
  if {$y < $strip_bottom} {
    error "floorplan: the north strip is too low for [$inst getName]"
  }
  $inst setOrient MY
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set msix_east [expr {$x + [[$inst getMaster] getWidth]}]
  set x [expr {((($x + [[$inst getMaster] getWidth] + round($msix_gap * $dbu)) + $track_x - 1) / $track_x) * $track_x}]
}

# STAGING BUFFER
# Two groups of four register files toward the ends of the north strip, the
# west one just east of the MSI-X table's logic and the east one its mirror
# image about the centre. A group blocks M2 and M4 over the top 30 um of the
# strip, and in the middle, where most of the strip's nets cross, that left
# the router too few horizontal tracks. The kit puts the pins on the left
# edge, so the west group is mirrored and both groups face the centre. Each
# file keeps a routing channel on its pin side.
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue]}}]]
if {[llength $staging] != 8} {
  error "floorplan: expected eight fakeregfile_64x64, found [llength $staging]"
}
set width [[[lindex $staging 0] getMaster] getWidth]
set height [[[lindex $staging 0] getMaster] getHeight]
set step [expr {(($width + round($staging_channel * $dbu) + $track_x - 1) / $track_x) * $track_x}]
set y [expr {(([$core yMax] - $height) / $grid) * $grid}]
set west [expr {(($msix_east + round($staging_msix_gap * $dbu) + $track_x - 1) / $track_x) * $track_x}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set east [expr {((2 * $centre - $west - 3 * $step - $width) / $track_x) * $track_x}]
foreach inst $staging index {0 1 2 3 4 5 6 7} {
  if {$index < 4} {
    set x [expr {$west + $index * $step}]
    $inst setOrient MY
  } else {
    set x [expr {$east + ($index - 4) * $step}]
    $inst setOrient R0
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# The channels between the register files have no rows, so each group is a
# placement blockage. Otherwise the global placer fills the channels and the
# legaliser has to carry those cells out past the macros. The blockages end
# exactly at the halos, where the tap step cuts the rows, so that no end cap
# stands inside one.
set halo [expr {round($macro_halo * $dbu)}]
foreach start [list $west $east] {
  odb::dbBlockage_create $block [expr {$start - $halo}] [expr {$y - $halo}] \
    [expr {$start + 3 * $step + $width + $halo}] [$core yMax]
}
