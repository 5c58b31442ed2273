# ECO on the routed database: repairs on extracted wires, incremental routing, fill and final views

source flow/settings.tcl
source flow/repair_cells.tcl
source flow/eco_common.tcl

set eco_start [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed.odb"}]
set block [read_eco_start $flow_dir/$eco_start $timed_modes]
keep_spare_ties
set reports $flow_dir/reports

# A later ECO starts from the final database, whose fill goes first.
remove_fillers

# timing on extracted wires
# Each scene takes its corner's parasitics.
time_extracted $flow_dir/spef/routed $timed_modes
if {$signal_slew_limit ne ""} {
  set_max_transition $signal_slew_limit [current_design]
}
write_timing_summary $reports/eco_before.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/eco_before_hold_paths.rpt

# repairs
# Slew, capacitance and setup are repaired only where they miss, then hold with the correlation
# margin on top of the routed one. Each pass logs its cells under a prefix of its own.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set cell_log [open $reports/hold_cells_eco.rpt w]
set before [instance_names]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
mark_new_cells $before eco_fix $cell_log
set before [instance_names]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_keep
mark_new_cells $before eco_hold $cell_log

# crosstalk hold
# Hold margins that the crosstalk bound found short on an earlier layout of this build are far
# below what the smallest delay cell gives, so each listed endpoint takes one in front of its pin.
if {$crosstalk_hold_repairs ne ""} {
  set repairs [open $crosstalk_hold_repairs]
  set before [instance_names]
  set repaired 0
  foreach line [split [read $repairs] \n] {
    if {![regexp {^REPAIR hold (\S+)/(\S+) margin} $line -> instance pin]} continue
    set pins [get_pins [string map {[ \\[ ] \\]} $instance]/$pin]
    if {[llength $pins] != 1} {
      error "eco: no single pin $instance/$pin for the crosstalk hold repair"
    }
    set setup_slack [get_property $pins slack_max]
    if {$setup_slack < $crosstalk_hold_setup_keep} {
      error "eco: $instance/$pin has [format %.3f $setup_slack] ns of setup, too little for a delay cell"
    }
    insert_buffer -buffer_cell $crosstalk_hold_cell -load_pins $pins -buffer_name hold_$repaired \
      -net_name xtalk_hold_net_$repaired
    incr repaired
  }
  close $repairs
  if {!$repaired} {
    error "eco: $crosstalk_hold_repairs lists no endpoint"
  }
  mark_new_cells $before eco_xtalk $cell_log
  puts "eco: $repaired crosstalk hold cells"
}
close $cell_log

# The repairs can put weak buffers into the test trees, such as a slew buffer before a clock
# mux's select, and a build may give those the noise drivers' size again.
if {$eco_noise_drivers} {
  set ::noise_tree_full $eco_noise_tree_full
  source flow/noise_drivers.tcl

  # The clock muxes' selects are leaves of the test_mode tree, but their wires run to the clock
  # pins at the edges, so their drivers take the same size.
  set select_resized 0
  foreach clock $functional_clocks {
    set mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]]
    set select [[sta::sta_to_db_pin [get_pins [get_full_name $mux]/S]] getNet]
    foreach iterm [$select getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$driver getMaster] getName] -> kind size] && $size < $noise_tree_size} {
        replace_cell [get_cells [$driver getName]] sg13g2_${kind}_$noise_tree_size
        incr select_resized
      }
    }
  }
  puts "eco: $select_resized clock mux select drivers resized"
}

# Repair moves and adds cells, some of them out of the placed spare clusters' reach, so more
# clusters go there, and their ties are routed with the repaired nets.
if {$spares_in_base} {
  set spare_pass top_up
  source flow/spares_base.tcl
}
detailed_placement

# The wires of every net on a new, moved or resized cell go, and the router lays them again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $locations $name] && [dict get $locations $name] eq $now} continue
  lappend changed $inst
}
set touched [signal_nets $changed]
drop_wires [dict values $touched]
puts "eco: [dict size $touched] nets routed again"
route_eco $reports/eco eco

# fill
# Plain fill cells only, since the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

# final views
# They are written before extraction, which drops the router's metal patches.
write_final_views $flow_dir

# timing after the ECO
time_extracted $flow_dir/spef/final $timed_modes
write_timing_summary $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $reports/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
