# SLICES
# Four slices in a row along the south edge, west to east in slice order, all
# R0, over the rows of port buffers. The tap step cuts the rows within a halo
# of every macro, so the buffer rows lie below that halo. Origins are on
# multiples of 1.728 um in x and 4.32 um in y, where the slice's tracks meet
# the top's, so a slice 116.64 um wide leaves at least 0.864 um between
# neighbours even at a channel of 0.
set track_x [expr {round(1.728 * $dbu)}]
set track_y [expr {round(4.32 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}

proc insts_of {block master} {
  lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}
}

set slices [lsort -command $by_name [insts_of $block qsr_slice]]
if {[llength $slices] != 4} {
  error "floorplan: expected four slices, found [llength $slices]"
}
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set x [expr {(([$core xMin] + $track_x - 1) / $track_x) * $track_x}]
set y [expr {[$core yMin] + $buffer_rows * $row_height + round($macro_halo * $dbu)}]
set y [expr {(($y + $track_y - 1) / $track_y) * $track_y}]
set slice_x {}
foreach inst $slices {
  set x [expr {(($x + $track_x - 1) / $track_x) * $track_x}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend slice_x $x
  set x [expr {$x + $slice_width + round($channel * $dbu)}]
}
if {[lindex $slice_x 3] + $slice_width > [$core xMax]} {
  error "floorplan: the row of slices is wider than the core"
}
set strip_bottom [expr {$y + $slice_height}]

# BIT COLUMNS
# Column c (bits 64c to 64c+63) is the west or east half of slice c/2
set columns {}
foreach x $slice_x {
  lappend columns [list $x [expr {$x + $slice_width / 2}]]
  lappend columns [list [expr {$x + $slice_width / 2}] [expr {$x + $slice_width}]]
}

# MSI-X TABLE
# Both halves at the far west of the strip, pins toward the east, with a
# channel between them for the first one's pins
set grid [expr {round(2.16 * $dbu)}]
set msix [lsort -command $by_name [insts_of $block fakeram_256x64]]
if {[llength $msix] != 2} {
  error "floorplan: expected two fakeram_256x64, found [llength $msix]"
}
set x [$core xMin]
foreach inst $msix {
  set height [[$inst getMaster] getHeight]
  set y [expr {(([$core yMax] - $height) / $grid) * $grid}]
  if {$y < $strip_bottom + round($macro_halo * $dbu)} {
    error "floorplan: the strip is too low for [$inst getName]"
  }
  $inst setOrient MY
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set msix_east [expr {$x + [[$inst getMaster] getWidth]}]
  set x [expr {((($msix_east + round($msix_gap * $dbu)) + $track_x - 1) / $track_x) * $track_x}]
}

# STAGING BUFFER
# Lane c's register file stands at the north edge in column c, under the
# column's data pins, upright with its pins toward the centre. A file on its
# side (MXR90) blocks only 8.36 um of the strip's height, but its pins then
# lie 96 nm apart along its south edge, and the detailed route left 1,295
# end-of-line and spacing faults on M4 at those pins (run 112). The files of
# staging_outer_lanes stand at the outer edge of their column, away from the
# most crossing nets.
set staging {}
foreach inst [insts_of $block fakeregfile_64x64] {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "floorplan: no lane index in [$inst getName]"
  }
  dict set staging $lane $inst
}
if {[dict size $staging] != 8} {
  error "floorplan: expected eight fakeregfile_64x64, found [dict size $staging]"
}
set west_limit [expr {$msix_east + round($staging_msix_gap * $dbu)}]
foreach lane [lsort -integer [dict keys $staging]] {
  set inst [dict get $staging $lane]
  set master [$inst getMaster]
  if {$lane in $staging_upright_lanes} {
    set orient [expr {$lane < 4 ? "MY" : "R0"}]
    set width [$master getWidth]
    set height [$master getHeight]
  } else {
    set orient MXR90
    set width [$master getHeight]
    set height [$master getWidth]
  }
  lassign [lindex $columns $lane] left right
  set x [expr {max(($left + $right - $width) / 2, $west_limit)}]
  if {$lane in $staging_outer_lanes} {
    if {$lane < 4} {
      set x [expr {max($left + round($macro_halo * $dbu), $west_limit)}]
    } else {
      set x [expr {$right - round($macro_halo * $dbu) - $width}]
    }
  }
  set x [expr {(($x + $track_x - 1) / $track_x) * $track_x}]
  set y [expr {(([$core yMax] - $height) / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set west_limit [expr {$x + $width + 2 * round($macro_halo * $dbu)}]
}
