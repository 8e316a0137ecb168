# REGISTER ANCHORS
# The datapath's registers are found by name and placed, fixed, before global
# placement: each slice's two stage entries over the slice's lane pins, and
# each bit column's beat, staging-write, CRC and MSI-X beat registers in the
# column under its register file. The global placer then puts the logic
# between them, so that only the pairs' beats and the restore broadcast run
# along the strip. Registers are laid in columns of a few rows, in the order
# of the pin or bit that they serve, so that a register stands over its pin.
# At two register widths the anchors filled their bins to the placement
# density, and the global placer diverged twice (runs 74 and 75)
set anchor_spacing 4.0          ;# row length per register, in register widths

# Each column register: pattern, and whether its first index is the bit of
# the beat (1) or the column of a generate loop (0)
set column_registers {
  {u_axi_master\.m_axi_wdata 1}
  {u_axi_master\.skid_data 1}
  {u_axi_master\.stage_data 1}
  {u_axi_master\.beat_data 1}
  {u_msix\.save_data 1}
  {u_merge\.g_column 0}
  {u_crc\.g_column 0}
}
set slice_registers {held_data save_data broadcast_data restore_data}   ;# register, lane pin it stands over

# Free stretches of each row, between the rows' ends, taps and end caps
set free_rows {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free_rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# First site at or east of x in row y where width fits in a row segment and
# clear of what the row holds, or -1
proc free_site {y x width} {
  global free_rows occupied site
  foreach segment [lsort -integer -index 0 [dict get $free_rows $y]] {
    lassign $segment west east
    set x [expr {max($x, $west)}]
    set x [expr {$west + (($x - $west + $site - 1) / $site) * $site}]
    while {$x + $width <= $east} {
      set moved 0
      foreach stretch [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
        if {$x < [lindex $stretch 1] && [lindex $stretch 0] < $x + $width} {
          set x [expr {$west + (([lindex $stretch 1] - $west + $site - 1) / $site) * $site}]
          set moved 1
          break
        }
      }
      if {!$moved} {
        return $x
      }
    }
  }
  return -1
}

# Registers {key inst} in rows of the box, starting at its south (upward) or
# north edge, in columns of as few rows as hold them all, by key from west
# to east
proc anchor {registers box upward} {
  global free_rows anchor_spacing site block dbu
  lassign $box west south east north
  set ys [lsort -integer [lmap y [dict keys $free_rows] {expr {$y >= $south && $y < $north ? $y : [continue]}}]]
  if {!$upward} {
    set ys [lreverse $ys]
  }
  set registers [lsort -real -index 0 $registers]
  set width [tcl::mathfunc::max {*}[lmap entry $registers {[[lindex $entry 1] getMaster] getWidth}]]
  set pitch [expr {int(ceil($anchor_spacing * $width / double($site))) * $site}]
  set slots [expr {max(1, ($east - $west) / $pitch)}]
  set depth [expr {([llength $registers] + $slots - 1) / $slots}]
  set rows [lrange $ys 0 [expr {$depth - 1}]]
  set index 0
  foreach entry $registers {
    set inst [lindex $entry 1]
    set y [lindex $rows [expr {$index % $depth}]]
    set target [expr {$west + ($index / $depth) * $pitch}]
    set x [free_site $y $target [[$inst getMaster] getWidth]]
    # A register whose site is taken, by a tap or a macro's halo, goes to
    # the next rows of the box rather than pile up beside it
    set next $depth
    while {$x < 0 || $x >= $east || $x >= $target + $pitch} {
      if {$next >= [llength $ys]} {
        error "guide: no site for [$inst getName] in [lmap v $box {expr {$v / double($dbu)}}]"
      }
      set y [lindex $ys $next]
      set x [free_site $y $target [[$inst getMaster] getWidth]]
      incr next
    }
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    incr index
  }
  return [llength $registers]
}

set core [$block getCoreArea]
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "qsr_slice" ? $inst : [continue]}}]]
set strip_bottom [[[lindex $slices 0] getBBox] yMax]

# Lane pin centres of the slice master, by pin name
set lane_x {}
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  dict set lane_x [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Registers of the slices' stages and of the columns
set stage {}
set column {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  set name [$inst getName]
  if {[regexp {^u_merge\.g_slice\\?\[([0-3])\\?\]\.([a-z_]+)\\?\[([0-9]+)\\?\]} $name -> slice register bit]} {
    if {![dict exists $slice_registers $register]} continue
    set pin "[dict get $slice_registers $register]\[[expr {$bit % 256}]\]"
    dict lappend stage $slice [list [expr {[dict get $lane_x $pin] + 0.001 * $bit}] $inst]
    continue
  }
  foreach group $column_registers {
    lassign $group pattern by_bit
    if {[regexp "^${pattern}\\\\?\\\[(\[0-9\]+)\\\\?\\\](\\.\[a-z_\]+\\\\?\\\[(\[0-9\]+)\\\\?\\\])?" $name -> first -> second]} {
      if {$by_bit} {
        dict lappend column [expr {$first / 64}] [list [expr {$first % 64}] $inst]
      } else {
        dict lappend column $first [list [expr {$second eq "" ? 0 : $second % 64}] $inst]
      }
      break
    }
  }
}

# Stage registers in the lowest rows over the slice, in the order of their
# lane pins
dict for {index registers} $stage {
  set slice [lindex $slices $index]
  set origin [lindex [$slice getLocation] 0]
  set west [expr {[[$slice getBBox] xMin] + round(1.0 * $dbu)}]
  set east [expr {[[$slice getBBox] xMax] - round(1.0 * $dbu)}]
  set registers [lmap entry $registers {list [expr {[lindex $entry 0] + $origin}] [lindex $entry 1]}]
  set count [anchor $registers [list $west $strip_bottom $east [$core yMax]] 1]
  puts "guide: $count stage registers of [$slice getName] over [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um"
}

# Column registers under the column's register file, so that the strip's
# rows beside the files stay free for the logic between them
set file_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set file_bottom [expr {min($file_bottom, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
  }
}
dict for {index registers} $column {
  set slice [lindex $slices [expr {$index / 2}]]
  set box [$slice getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west [expr {($index % 2 ? $middle : [$box xMin]) + round(1.0 * $dbu)}]
  set east [expr {($index % 2 ? [$box xMax] : $middle) - round(1.0 * $dbu)}]
  set count [anchor $registers [list $west $strip_bottom $east $file_bottom] 0]
  puts "guide: $count registers of column $index over [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um"
}
