# Crosstalk bound on the final layout, one mode at one corner

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set crosstalk_dir $::env(CROSSTALK_DIR)
set stage $flow_dir/final/$top.odb
set name ${mode}_$corner

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $stage
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $mode]
set_operating_conditions -analysis_type on_chip_variation

source flow/rc.tcl
set spef_dir $crosstalk_dir/spef/$name
extract_corners $spef_dir [list $corner]
set spef $spef_dir/$corner.spef

file mkdir $crosstalk_dir/reports
set report [open $crosstalk_dir/reports/crosstalk_$name.rpt w]
puts $report "mode $mode corner $corner database $stage"
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] period [get_property $clock period]"
}

proc report_figures {report label} {
  set figures [list $label]
  foreach {check side} {setup max hold min} {
    lappend figures $check [format %.4f [sta::worst_slack -$side]]
  }
  foreach {check side} {setup max hold min} {
    lappend figures ${check}_tns [format %.4f [sta::total_negative_slack -$side]]
    lappend figures ${check}_misses [sta::endpoint_violation_count $side]
  }
  puts $report [join $figures " "]
}

# coupling to ground at factor 1
read_spef $spef
report_figures $report factor1

# bound
# Late delays see every coupling capacitance doubled and early delays see none. Under on-chip
# variation each side of a check takes its own parasitics, so setup times the launch clock and data
# late and the capture clock early, and hold the other way round. Clock reconvergence pessimism
# removal stays on, since a shared clock net cannot be early and late on one edge.
read_spef -max -coupling_reduction_factor 2 $spef
read_spef -min -coupling_reduction_factor 0 $spef
report_figures $report bound

set paths $crosstalk_dir/reports/crosstalk_${name}_paths.rpt
report_checks -path_delay max -group_path_count 2 -sort_by_slack -fields {capacitance slew} -digits 4 > $paths
report_checks -path_delay min -group_path_count 2 -sort_by_slack -fields {capacitance slew} -digits 4 >> $paths

# worst path to every endpoint that misses, for the analysis
set miss_limit 5000
report_checks -path_delay max -slack_max 0 -group_path_count $miss_limit -endpoint_path_count 1 \
  -format json > $crosstalk_dir/reports/crosstalk_${name}_setup.json
report_checks -path_delay min -slack_max 0 -group_path_count $miss_limit -endpoint_path_count 1 \
  -format json > $crosstalk_dir/reports/crosstalk_${name}_hold.json
set missed [dict create]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $miss_limit -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    dict set missed [get_full_name $endpoint] [list $endpoint [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
  }
}

# switching windows
# Every driver's earliest and latest arrival under the bound, its clocks and its value where the
# mode holds it constant. A pin reached by several clocks gets the union of their windows.
set windows [open $crosstalk_dir/reports/crosstalk_${name}_windows.tsv w]
puts $windows [join {net driver value data_clocks tree_clocks min_rise max_rise min_fall max_fall slew} \t]
set drivers [get_pins -hierarchical * -filter "direction==output"]
foreach port [get_ports -filter "direction==input"] {
  lappend drivers [sta::get_port_pin $port]
}
# An open output, such as a spare cell's, has the net NULL.
foreach driver $drivers {
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    continue
  }
  set data_clocks {}
  foreach clock [get_property $driver clock_domains] {
    lappend data_clocks [get_name $clock]
  }
  set tree_clocks {}
  foreach clock [get_property $driver clocks] {
    lappend tree_clocks [get_name $clock]
  }
  set row [list [get_full_name $net] [get_full_name $driver] [sta::pin_sim_logic_value $driver] \
    [join $data_clocks ,] [join $tree_clocks ,]]
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall slew_max} {
    lappend row [get_property $driver $property]
  }
  puts $windows [join $row \t]
}
close $windows

# probe
# The data net of the worst setup path with the most coupling shows its wire capacitance on each
# side, which must be the grounded capacitance plus twice the coupling (late) and without it
# (early). The path itself is reported under the bound and then at factor 1.
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set probe ""
set probe_coupling 0.0
foreach pin [[$worst path] pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {![$pin is_driver] || $net in {"" NULL}} {
    continue
  }
  set coupling [expr {[$net wire_capacitance [sta::cmd_scene] max] - [$net wire_capacitance [sta::cmd_scene] min]}]
  if {$coupling > $probe_coupling} {
    set probe $net
    set probe_coupling $coupling
  }
}
if {$probe eq ""} {
  error "no net with coupling on the worst setup path to $name"
}
# The timer gives capacitance in farads, and the report in pF.
set early [$probe wire_capacitance [sta::cmd_scene] min]
set late [$probe wire_capacitance [sta::cmd_scene] max]
set probe_paths $crosstalk_dir/reports/crosstalk_${name}_probe.rpt
set worst_endpoint [get_property $worst endpoint]
report_checks -path_delay max -to $worst_endpoint -fields {capacitance slew} -digits 4 > $probe_paths
read_spef $spef
report_checks -path_delay max -to $worst_endpoint -fields {capacitance slew} -digits 4 >> $probe_paths
set grounded_min [$probe wire_capacitance [sta::cmd_scene] min]
set grounded_max [$probe wire_capacitance [sta::cmd_scene] max]
puts $report [format "probe %s factor1 %.5f %.5f early %.5f late %.5f" [get_full_name $probe] \
  [expr {$grounded_min * 1e12}] [expr {$grounded_max * 1e12}] [expr {$early * 1e12}] [expr {$late * 1e12}]]
close $report

# the missed endpoints' setup and hold slack under the bound and at factor 1
set endpoints [open $crosstalk_dir/reports/crosstalk_${name}_endpoints.tsv w]
puts $endpoints [join {endpoint bound_setup bound_hold factor1_setup factor1_hold} \t]
dict for {endpoint figures} $missed {
  lassign $figures pin bound_setup bound_hold
  puts $endpoints [join [list $endpoint $bound_setup $bound_hold [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
close $endpoints
