# NAMES
# Verilog and SPEF keep instances and nets in one namespace, and the scan
# enable leaves and fanout trees name a buffer after its net. Such instances
# are renamed before any extraction: with both names alike the SPEF reader
# missed their pins (STA-1652), and a fanout tree's net was timed at 17.0 fF
# where its whole extraction gives 53.4 fF (run 126).
proc rename_net_namesakes {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename [$inst getName]_buffer
      incr renamed
    }
  }
  return $renamed
}
