# Clock routing rule: twice the minimum spacing on every net of the clock trees

# On the 0.42 and 0.48 um tracks, twice the minimum spacing keeps the next track on each side free.
set clock_rule double_spacing
create_ndr -name $clock_rule \
  -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42} \
  -width {Metal1 0.16 Metal2 0.20 Metal3 0.20 Metal4 0.20 Metal5 0.20}

# Nets from the clock ports through buffers, inverters, delay cells, clock muxes and clock gates,
# down to the register and SRAM clock pins
proc clock_nets {ports} {
  set block [ord::get_db_block]
  set passes {^sg13g2_(buf|inv|dlygate|mux2|lgcp|slgcp)}
  set found {}
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp $passes [[$inst getMaster] getName]]} continue
      # A clock gate passes the clock from CLK alone, a mux from its data inputs.
      if {[[$iterm getMTerm] getName] in {GATE SCE S}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}
