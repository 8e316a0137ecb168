# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DATABASE
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set_dont_use $::env(FLOW_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# A name that matches nothing is only a warning to the timer, so any warning stops the flow
tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
if {[regexp {WARNING STA-[0-9]+[^\n]*} $sdc_log warning]} {
  error "constraints: $::env(FLOW_SDC): $warning"
}

# SUPPLY PINS
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "supply: [llength $floating] supply pins are unconnected, such as [lrange $floating 0 4]"
  }
}
