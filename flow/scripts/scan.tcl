# SWAP
# Every plain flop becomes the mux-scan flop of the same drive. SDFH has only
# QN, like DFFHQN, so the function is unchanged. SE goes to scan_en now and SI
# stays open until the chains are stitched after global placement.
if {$scan_step eq "swap"} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> tail]} continue
    set scan_master [$db findMaster SDFH$tail]
    if {$scan_master eq "NULL"} {
      error "scan: no scan flop for $master_name"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Flops without a scan twin would leave holes in the chains
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# STITCH
# Chains of each clock run in a U through vertical strips of the core: down the
# west half of the strip and up the east half, so both ends lie near the north
# edge where the scan pins are. Within a half, bands of 2.16 um are walked in
# alternating directions.
if {$scan_step eq "stitch"} {
  set band [expr {round(2.16 * $dbu)}]
  set port $scan_first_port
  dict for {clock count} $scan_chains {
    set flops {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "lib_pin_name == SI"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
    if {![llength $flops]} {
      error "scan: no scan flop is clocked by $clock"
    }

    # First stages of synchronisers take data from another clock or an asynchronous pin
    set foreign {}
    foreach other [dict keys $scan_chains] {
      if {$other eq $clock} continue
      foreach cell [all_registers -cells -clock $other] {
        dict set foreign [get_full_name $cell] 1
      }
    }
    foreach name $asynchronous_inputs {
      dict set foreign $name 1
    }
    set first_stages {}
    if {[dict size $foreign]} {
      foreach data [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "lib_pin_name == D"] {
        foreach start [get_fanin -to $data -startpoints_only] {
          set name [get_full_name $start]
          if {![llength [get_ports -quiet $name]]} {
            set name [get_full_name [$start instance]]
          }
          if {[dict exists $foreign $name]} {
            lappend first_stages [[sta::sta_to_db_inst [get_cells -of_objects $data]] getName]
          }
        }
      }
    }

    # Strips of equal flop count, west to east
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $strip] / 2}]
      set order {}
      foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {down up} {
        set keyed {}
        foreach flop $part {
          lassign $flop inst x y
          set row [expr {$y / $band}]
          set sweep [expr {$row % 2 ? -$x : $x}]
          set rank [expr {$direction eq "down" ? -$row : $row}]
          lappend keyed [list $rank $sweep $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
          lappend order [lindex $item 2]
        }
      }

      # Never end on a synchroniser's first stage
      if {[[lindex $order end] getName] in $first_stages} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
      }

      set scan_in [$block findBTerm "scan_in\[$port\]"]
      set scan_out [$block findBTerm "scan_out\[$port\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: no scan_in\[$port\] or scan_out\[$port\] port"
      }
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$port"]
        $scan_in connect $previous
      }
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_chain_${port}_[$inst getId]"]
          [$inst findITerm QN] connect $previous
        }
      }

      # The scan output leaves its tie cell and joins the chain's last flop
      set tied [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
          foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tied
        }
      }
      puts "scan: chain $port on $clock has [llength $order] flops"
      incr port
    }
  }
}

# ENABLE LEAVES
# scan_en reaches every scan flop and clock gate, some 7,200 pins, and the
# resizer takes many minutes over a net of that size. So its leaves are built
# here, one buffer at the centre of the SE pins in each square tile, and
# repair_design drives the leaf buffers.
if {$scan_step eq "enable"} {
  set db [ord::get_db]
  set tile [expr {round($scan_enable_tile * $dbu)}]
  set trunk [[$block findBTerm scan_en] getNet]
  set leaf_master [$db findMaster BUFx6f_ASAP7_75t_R]
  set tiles {}
  # A macro's enable pin counts where the pin is, not at the macro's corner:
  # a slice's pin on its north edge, tiled at the slice's south-west corner,
  # got a leaf under the slice, and the net from there ran across it (run 51)
  proc sink_location {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
    return [[$iterm getInst] getLocation]
  }
  foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [sink_location $iterm] x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
  }
  set leaf 0
  dict for {key sinks} $tiles {
    set x_sum 0
    set y_sum 0
    foreach iterm $sinks {
      lassign [sink_location $iterm] x y
      incr x_sum $x
      incr y_sum $y
    }
    set buffer [odb::dbInst_create $block $leaf_master scan_enable_leaf_$leaf]
    set net [odb::dbNet_create $block scan_enable_leaf_$leaf]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr leaf
  }
  puts "scan: scan_en drives $leaf leaf buffers"
}
