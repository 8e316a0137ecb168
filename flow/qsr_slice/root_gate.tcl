# ROOT CLOCK GATE
# The root gate is the clock gate on the clock pin's net whose gated clock
# has the most loads. It stands in the top row under the pin, held in place,
# so that placement draws its enable logic and the ungated branch to the pin
# and the trunk of the gated tree starts at the pin.
set clock_pin [$block findBTerm core_clk]
set root_gate NULL
set root_loads 0
foreach iterm [[$clock_pin getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > $root_loads} {
    set root_gate $inst
    set root_loads [llength [$gated getITerms]]
  }
}
if {$root_gate eq "NULL"} {
  error "root_gate: no clock gate on core_clk"
}
$root_gate swapMaster [[ord::get_db] findMaster $cts_root_gate_master]

set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_row NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax] && ($top_row eq "NULL" || [$box yMin] > [[$top_row getBBox] yMin])} {
    set top_row $row
  }
}
set row_box [$top_row getBBox]
set site [[$top_row getSite] getWidth]
set width [[$root_gate getMaster] getWidth]

# Nearest free sites beside the pin, clear of the row's taps
set step 0
while 1 {
  set offset [expr {$step % 2 ? -($step + 1) / 2 : $step / 2}]
  set x [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site + $offset) * $site}]
  set clear [expr {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]}]
  foreach inst [$block getInsts] {
    if {!$clear} break
    if {$inst eq $root_gate || ![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      set clear 0
    }
  }
  if {$clear} break
  incr step
}
$root_gate setOrient [$top_row getOrient]
$root_gate setLocation $x [$row_box yMin]
$root_gate setPlacementStatus FIRM
puts [format "root_gate: %s at %.3f %.3f um, %d loads" [$root_gate getName] \
  [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] $root_loads]
