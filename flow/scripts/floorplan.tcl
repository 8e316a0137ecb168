source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set level $::env(FLOW_LEVEL)
set report [open $::env(FLOW_REPORTS)/floorplan.txt w]

# SCAN FLOPS
set scan_step swap
source $::env(FLOW_SCRIPTS)/scan.tcl

# SYNTHESIS BUFFERS
# The buffers that synthesis put on its high-fanout nets stay. Without them
# 165 nets of fanout 64 to 1,200 made timing-driven placement and
# repair_design run for many minutes each.

# CORE SIZE
# The core holds the cells (scan flops included) and the macros at the planned
# utilisation, with height over width at the planned aspect. Both edges are
# rounded to 2.16 um, a multiple of the site, the row and the M4 pitch.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set step 2.16
if {$level eq "qsr_top"} {
  # The row of slices sets the width, and the height follows the aspect.
  # Slice origins sit on the 1.728 um track period (macros.tcl), so the row
  # starts at the first period inside the core and each slice takes whole
  # periods.
  set slice [[lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "qsr_slice" ? $inst : [continue]}}] 0] getMaster]
  set slice_width [expr {[$slice getWidth] / double($dbu)}]
  set slice_height [expr {[$slice getHeight] / double($dbu)}]
  set period 1.728
  set row_start [expr {ceil($core_margin / $period - 1e-9) * $period}]
  set slice_pitch [expr {ceil(($slice_width + $channel) / $period - 1e-9) * $period}]
  set row_end [expr {$row_start + 3 * $slice_pitch + $slice_width}]
  set core_width [expr {ceil(($row_end - $core_margin) / $step - 1e-9) * $step}]
  set core_height [expr {round($core_width * $aspect / $step) * $step}]
  # The row stands on the port buffer rows and the halo, rounded up to the
  # 4.32 um origin period
  set row_bottom [expr {ceil(($core_margin + $buffer_rows * 0.27 + $macro_halo) / 4.32 - 1e-9) * 4.32}]
  set strip [expr {$core_margin + $core_height - $row_bottom - $slice_height}]
  puts $report [format "slices %.3f um apart, row %.3f to %.3f um, strip %.2f um" \
    [expr {$slice_pitch - $slice_width}] $row_start $row_end $strip]
  set slice_area [expr {4 * $slice_width * $slice_height}]
  set macro_area [expr {$macro_area - $slice_area}]
  set free_area [expr {$core_width * $core_height - $slice_area}]
  puts $report [format "free area %.0f um2, top cells and macros %.0f um2, %.1f%% of it (planned %.0f%%)" \
    $free_area [expr {$cell_area + $macro_area}] [expr {100 * ($cell_area + $macro_area) / $free_area}] [expr {100 * $utilisation}]]
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilisation}]
  set core_width [expr {round(sqrt($core_area / $aspect) / $step) * $step}]
  set core_height [expr {round($core_width * $aspect / $step) * $step}]
  if {$core_height < $min_core_height} {
    set core_height [expr {ceil($min_core_height / $step) * $step}]
    set core_width [expr {round($core_height / $aspect / $step) * $step}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2" [llength [$block getInsts]] $cell_area $macro_area]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core [$block getCoreArea]

# MACROS
source $::env(FLOW_CONFIG)/macros.tcl

# Macros must sit inside the core, on the manufacturing grid, apart from each other
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set grid_step [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  puts $report [format "macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# TAPS
# Rows are cut around the macros with the halo, and taps every 25 um keep
# every cell within the kit's 30 um
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
source $::env(FLOW_CONFIG)/pins.tcl

# Pins on each edge, and how densely they sit
set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    if {[$box yMax] >= [$die yMax]} {
      dict incr edges north
    } elseif {[$box yMin] <= [$die yMin]} {
      dict incr edges south
    } elseif {[$box xMin] <= [$die xMin]} {
      dict incr edges west
    } else {
      dict incr edges east
    }
  }
}
dict for {edge count} $edges {
  set length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
  puts $report [format "%s edge: %d pins, %.1f per um" $edge $count [expr {$count * $dbu / double($length)}]]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
if {$level ne "qsr_top"} {
  puts $report [format "utilisation %.1f%% of the core (cells and macros), rows %.1f um2" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $row_area]
}
close $report
write_db $::env(FLOW_OUT)
