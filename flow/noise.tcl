# Pins, constants and driver slews of every net for the noise bound, one mode at one corner

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set noise_dir $::env(NOISE_DIR)
set spef $::env(NOISE_SPEF)
set stage $flow_dir/final/$top.odb

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $stage
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $mode]
read_spef $spef

proc driver_row {net pin cell} {
  list $net [get_full_name $pin] $cell output [sta::pin_sim_logic_value $pin] \
    [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]
}

# every pin of every net
# A driver carries the mode's constant value (0, 1 or X) and its fastest slews in ns. Loads carry
# only their cell, since the bound takes their capacitance from the Liberty and the SPEF.
file mkdir $noise_dir/sessions
set name $noise_dir/sessions/noise_${mode}_$corner.tsv
set table [open $name.partial w]
puts $table "# mode $mode corner $corner database $stage parasitics $spef"
puts $table [join {net pin cell direction value slew_min_rise slew_min_fall} \t]
set rows 0
foreach net [get_nets *] {
  set net_name [get_full_name $net]
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[get_property $pin direction] eq "output"} {
      puts $table [join [driver_row $net_name $pin $cell] \t]
    } else {
      puts $table [join [list $net_name [get_full_name $pin] $cell [get_property $pin direction]] \t]
    }
    incr rows
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      puts $table [join [driver_row $net_name [sta::get_port_pin $port] port] \t]
    } else {
      puts $table [join [list $net_name [get_full_name $port] port input] \t]
    }
    incr rows
  }
}
puts $table "end $rows"
close $table
file rename -force $name.partial $name
