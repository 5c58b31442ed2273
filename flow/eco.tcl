# ECO on the routed database: repairs on extracted wires, incremental routing, fill and final views

source flow/settings.tcl
source flow/repair_cells.tcl

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $flow_dir/[expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed.odb"}]
set ::clock_tree_built 1
foreach mode $timed_modes {
  read_sdc -mode $mode [dict get $mode_sdcs $mode]
}
source flow/rc.tcl
set_routing_layers -signal $signal_layers

set reports $flow_dir/reports
set block [ord::get_db_block]

# A later ECO starts from the final database, whose fill goes first.
remove_fillers

# timing on extracted wires
# Each scene takes its corner's parasitics.
proc time_extracted {stage} {
  extract_corners $::flow_dir/spef/$stage {slow fast}
  foreach corner {slow fast} {
    read_spef -name ${stage}_$corner $::flow_dir/spef/$stage/$corner.spef
    foreach mode $::timed_modes {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] -spef ${stage}_$corner
    }
  }
}
time_extracted routed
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
close $cell_log
detailed_placement

# The wires of every net on a new, moved or resized cell go, and the router lays them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $locations $name] && [dict get $locations $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

# A block for the chip leaves detailed routing with no marker.
set drc_report [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "eco: $markers router markers"
if {$markers > 0} {
  error "eco: detailed routing left $markers markers, see $reports/eco_drc.rpt"
}

# fill
# Plain fill cells only, since the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

# final views
# They are written before extraction, which drops the router's metal patches.
file mkdir $flow_dir/final
write_db $flow_dir/final/$top.odb
write_def $flow_dir/final/$top.def
write_verilog $flow_dir/final/$top.v

# timing after the ECO
time_extracted final
write_timing_summary $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $reports/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
