# REGISTER ANCHORS
# The datapath's registers are found by name and placed, fixed, before global
# placement: each slice's stage registers over the slice's lane pins, and each
# bit column's beat, staging-write, CRC and MSI-X save registers at the north
# edge of the column. The global placer then puts the logic between them, so
# that a beat's bits stay in their column. Each entry gives a name pattern
# whose first index is a bit, or a slice or column where that index is the
# generate loop's, and the indices that one slice or column holds.
set slice_registers {
  {u_merge\.g_slice 1}
}
set column_registers {
  {u_axi_master\.m_axi_wdata 64}
  {u_axi_master\.skid_data 64}
  {u_axi_master\.stage_data 64}
  {u_axi_master\.beat_data 64}
  {u_merge\.g_column 1}
  {u_crc\.g_column 1}
  {u_msix\.save_data 64}
}
set anchor_spacing 2.0          ;# row length per register, in register widths
set lane_pins {restore_data* save_data*}

# Registers of each group by the slice or column that their bit falls in.
# Anchors are set once, at the floorplan, and later sessions find them fixed.
proc registers_by_index {block groups} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach group $groups {
      lassign $group pattern bits
      if {[regexp "^${pattern}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" $name -> bit]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
          dict lappend found [expr {$bit / $bits}] [list $bit $inst]
        }
        break
      }
    }
  }
  return $found
}

# Occupied stretches of each row, from the taps and end caps
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Place the registers in row order inside the box, from the top down or the
# bottom up, each on the site grid and clear of what the row already holds
proc anchor {registers box downward} {
  global block occupied anchor_spacing dbu
  lassign $box west south east north
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $south || [$row_box yMax] > $north} continue
    if {[$row_box xMax] <= $west || [$row_box xMin] >= $east} continue
    lappend rows [list [$row_box yMin] [$row_box xMin] $row]
  }
  set rows [lsort -integer -index 0 {*}[expr {$downward ? "-decreasing" : ""}] [lsort -integer -index 1 $rows]]
  set registers [lsort -integer -index 0 $registers]
  set next 0
  foreach entry $rows {
    lassign $entry y row_west row
    set site [[$row getSite] getWidth]
    set row_east [[$row getBBox] xMax]
    set x [expr {$row_west + max(0, ($west - $row_west + $site - 1) / $site) * $site}]
    while {$next < [llength $registers]} {
      set inst [lindex $registers $next 1]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > min($east, $row_east)} break
      set clear 1
      foreach stretch [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
        if {$x < [lindex $stretch 1] && [lindex $stretch 0] < $x + $width} {
          set x [expr {$row_west + (([lindex $stretch 1] - $row_west + $site - 1) / $site) * $site}]
          set clear 0
          break
        }
      }
      if {!$clear} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      incr next
      set x [expr {$x + (int(ceil($anchor_spacing * $width / double($site)))) * $site}]
    }
    if {$next == [llength $registers]} break
  }
  if {$next < [llength $registers]} {
    error "guide: [expr {[llength $registers] - $next}] registers found no site in [lmap v $box {expr {$v / double($dbu)}}]"
  }
  return $next
}

set core [$block getCoreArea]
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "qsr_slice" ? $inst : [continue]}}]]
set strip_bottom [[[lindex $slices 0] getBBox] yMax]

# Stage registers over the span of the slice's lane pins
set groups [registers_by_index $block $slice_registers]
dict for {index registers} $groups {
  set slice [lindex $slices $index]
  set origin [lindex [$slice getLocation] 0]
  set west [[$slice getBBox] xMax]
  set east [[$slice getBBox] xMin]
  foreach mterm [[$slice getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match [lindex $lane_pins 0] $name] && ![string match [lindex $lane_pins 1] $name]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set west [expr {min($west, $origin + [$box xMin])}]
    set east [expr {max($east, $origin + [$box xMax])}]
  }
  set count [anchor $registers [list $west $strip_bottom $east [$core yMax]] 0]
  puts "guide: $count stage registers of [$slice getName] over [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um"
}

# Column registers at the north edge of their column
set groups [registers_by_index $block $column_registers]
dict for {index registers} $groups {
  set slice [lindex $slices [expr {$index / 2}]]
  set box [$slice getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west [expr {$index % 2 ? $middle : [$box xMin]}]
  set east [expr {$index % 2 ? [$box xMax] : $middle}]
  set count [anchor $registers [list $west $strip_bottom $east [$core yMax]] 1]
  puts "guide: $count registers of column $index over [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um"
}
