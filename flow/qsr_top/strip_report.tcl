# STRIP CROSSINGS AND LOCAL UTILISATION
# A strip net has a pin at or above the slices' north edge. It crosses a
# vertical line when its pins lie on both sides, so it needs a horizontal
# track there. Lines: the core's centre, each staging register file's
# centre, and every 4.32 um along the strip for the worst one.
set core [$block getCoreArea]
set slices {}
set files {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    qsr_slice { lappend slices $inst }
    fakeregfile_64x64 { lappend files $inst }
  }
}
set strip_bottom [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMax}]]

set west_ends {}
set east_ends {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set top 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    set top [expr {max($top, $y)}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  if {[llength $xs] < 2 || $top < $strip_bottom} continue
  lappend west_ends [tcl::mathfunc::min {*}$xs]
  lappend east_ends [tcl::mathfunc::max {*}$xs]
}
set west_ends [lsort -integer $west_ends]
set east_ends [lsort -integer $east_ends]

# Nets that start west of the line, less those that also end west of it.
# The line lies half a database unit east of x, so no pin sits on it.
proc crossings {x} {
  global west_ends east_ends
  set started [expr {[lsearch -sorted -integer -bisect $west_ends $x] + 1}]
  set ended [expr {[lsearch -sorted -integer -bisect $east_ends $x] + 1}]
  return [expr {$started - $ended}]
}

set stream [open $::env(FLOW_REPORTS)/strip.txt w]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
puts $stream [format "strip %.2f um high, %d strip nets" \
  [expr {([$core yMax] - $strip_bottom) / double($dbu)}] [llength $west_ends]]
puts $stream [format "nets across the centre (x = %.2f um): %d" [expr {$centre / double($dbu)}] [crossings $centre]]
foreach file [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $files] {
  set box [$file getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  puts $stream [format "nets across %s (x = %.2f um): %d" [$file getName] [expr {$x / double($dbu)}] [crossings $x]]
}
set worst 0
set worst_x 0
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x [expr {round(4.32 * $dbu)}]} {
  set count [crossings $x]
  if {$count > $worst} {
    set worst $count
    set worst_x $x
  }
}
puts $stream [format "most nets across one line: %d at x = %.2f um" $worst [expr {$worst_x / double($dbu)}]]

# Utilisation of each quarter of the core, over its area less the slices.
# A cell counts in the quarter that holds its centre, a macro by its overlap.
set quarter_width [expr {[$core dx] / 4.0}]
set used {0 0 0 0}
set free {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set west [expr {[$core xMin] + $quarter * $quarter_width}]
  set east [expr {$west + $quarter_width}]
  set area [expr {$quarter_width * [$core dy]}]
  foreach slice $slices {
    set box [$slice getBBox]
    set overlap [expr {max(0, min($east, [$box xMax]) - max($west, [$box xMin]))}]
    set area [expr {$area - $overlap * double([$box getDY])}]
  }
  lappend free $area
}
set total_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "qsr_slice"} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set total_used [expr {$total_used + $area}]
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set west [expr {[$core xMin] + $quarter * $quarter_width}]
    set east [expr {$west + $quarter_width}]
    set overlap [expr {max(0, min($east, [$box xMax]) - max($west, [$box xMin]))}]
    if {[$master isBlock]} {
      lset used $quarter [expr {[lindex $used $quarter] + $overlap * double([$box getDY])}]
    } elseif {$overlap * 2 > [$box getDX] || ($overlap * 2 == [$box getDX] && $quarter == 0)} {
      lset used $quarter [expr {[lindex $used $quarter] + $area}]
    }
  }
}
set scale [expr {double($dbu) * $dbu}]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  puts $stream [format "quarter %d (over slice %d): %.1f%% of %.0f um2" $quarter $quarter \
    [expr {100 * [lindex $used $quarter] / [lindex $free $quarter]}] [expr {[lindex $free $quarter] / $scale}]]
}
set free_area [tcl::mathop::+ {*}$free]
puts $stream [format "free area: %.1f%% of %.0f um2" [expr {100 * $total_used / $free_area}] [expr {$free_area / $scale}]]
close $stream
