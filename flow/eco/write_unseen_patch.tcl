# Every scan flop has only QN, and so has every flop of the synthesised
# netlist, so the patch works on inverted outputs
proc register_qn {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/QN drives no net"
  }
  return $net
}

proc add_cell {master name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# PATCH
# paddr_q[15:8] feed only the test for a register word (address bits 15:8
# zero), so bit 8 forced high turns a write whose setup phase was not seen
# into an access to no register, which the APB state machine answers with
# pslverr and does not forward. The decode takes paddr_q[8] | write_unseen,
# whose inverse is QN & !write_unseen, with write_unseen = psel_q & penable_q
# & !apb_pready & !pready_q & pwrite_q. A scan input on the same net keeps
# the register's own output. Returns the new cells, the registers' nets and
# the moved decode pins.
proc patch_write_unseen {} {
  set block [ord::get_db_block]
  set address_qn [register_qn {u_apb_regs.paddr_q\[8\]$_DFF_P_}]
  set select_qn [register_qn {u_apb_regs.psel_q$_SDFF_PN0_}]
  set enable_qn [register_qn {u_apb_regs.penable_q$_SDFF_PN0_}]
  set write_qn [register_qn {u_apb_regs.pwrite_q$_DFF_P_}]
  set ready_qn [register_qn {u_apb_regs.apb_pready$_SDFF_PN0_}]
  set ready_last_qn [register_qn {u_apb_regs.pready_q$_SDFF_PN0_}]

  set decode_loads {}
  foreach iterm [$address_qn getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    lappend decode_loads $iterm
  }
  if {[llength $decode_loads] == 0} {
    error "eco: paddr_q\[8\] drives no decode gate"
  }
  puts "eco: paddr_q\[8\] decode loads: [join [lmap iterm $decode_loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"

  set access_write [odb::dbNet_create $block u_apb_regs.eco_access_write]
  set write_unseen_n [odb::dbNet_create $block u_apb_regs.eco_write_unseen_n]
  set address_unseen_qn [odb::dbNet_create $block u_apb_regs.eco_paddr_unseen_qn]
  set cells [list \
    [add_cell NOR3x1_ASAP7_75t_R u_apb_regs.eco_access_write_nor [dict create A $select_qn B $enable_qn C $write_qn Y $access_write]] \
    [add_cell NAND3x1_ASAP7_75t_R u_apb_regs.eco_write_unseen_nand [dict create A $access_write B $ready_qn C $ready_last_qn Y $write_unseen_n]] \
    [add_cell AND2x2_ASAP7_75t_R u_apb_regs.eco_paddr_unseen_and [dict create A $address_qn B $write_unseen_n Y $address_unseen_qn]]]
  foreach iterm $decode_loads {
    $iterm disconnect
    $iterm connect $address_unseen_qn
  }
  return [dict create cells $cells loads $decode_loads \
    registers [list $address_qn $select_qn $enable_qn $write_qn $ready_qn $ready_last_qn] \
    nets [list $address_qn $select_qn $enable_qn $write_qn $ready_qn $ready_last_qn $access_write $write_unseen_n $address_unseen_qn]]
}
