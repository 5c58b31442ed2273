# Routing: global route, hold on global routes, detailed route and antennas

source flow/settings.tcl
source flow/repair_cells.tcl

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $flow_dir/repaired.odb
keep_spare_ties
set ::clock_tree_built 1
foreach mode $timed_modes {
  read_sdc -mode $mode [dict get $mode_sdcs $mode]
}
foreach corner {slow fast} {
  foreach mode $timed_modes {
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
  }
}
source flow/rc.tcl

set reports $flow_dir/reports
set block [ord::get_db_block]

# notch keep-outs
# The L outline leaves an obstruction on every layer over the notch, with no spacing of its own,
# so the router holds it off by the layer's spacing like another net's metal, and each port that
# ends on a notch edge counts as a short. Spacing 0 lets metal reach the die edge but not cross it.
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setMinSpacing 0
  }
}

# noise drivers
# The whole test trees wait for the ECO stage, since sizing them here crowded global routing.
if {$strong_noise_drivers} {
  set ::noise_tree_full 0
  source flow/noise_drivers.tcl
  detailed_placement
}

# global route
# Metal2 and Metal3 carry most pin access in IHP's rows, so they keep the most room in hand.
if {[info exists clock_layers]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  set_routing_layers -signal $signal_layers
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router's early end leaves a track or two over capacity beside the SRAMs, so it gets its
# full rounds. It writes the congestion report only for edges over their adjusted capacity, and
# more of them than the build allows stop the flow.
proc route_globally {} {
  upvar reports reports groute_rounds rounds groute_overflow_edges allowed
  file delete -force $reports/congestion.rpt
  global_route -congestion_iterations $rounds -congestion_report_file $reports/congestion.rpt -verbose
  set overflow 0
  if {[file exists $reports/congestion.rpt]} {
    set congestion [open $reports/congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $congestion]]
    close $congestion
  }
  puts "global route: $overflow gcell edges over capacity, $allowed allowed"
  if {$overflow > $allowed} {
    error "global route: $overflow gcell edges over capacity, see $reports/congestion.rpt"
  }
}
route_globally

# hold on global routes
# The routes cost the scan and ingress ports about 0.2 ns of hold that the placement estimate
# did not see. Hold is repaired on them once more, and the design is routed again.
estimate_parasitics -global_routing
set before [instance_names]
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $setup_keep
set hold_log [open $reports/hold_cells_groute.rpt w]
mark_new_cells $before hold_groute $hold_log
close $hold_log
detailed_placement
route_globally

estimate_parasitics -global_routing
write_timing_summary $reports/groute_summary.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $reports/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 > $reports/groute_hold_paths.rpt

# Detailed routing starts only on a design that times nearly clean at global route.
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
puts "global route: worst setup $setup_worst, worst hold $hold_worst"
if {$setup_worst < -$route_slack_allowance || $hold_worst < -$route_slack_allowance} {
  error "global route: timing too far off for detailed routing"
}
write_db $flow_dir/groute.odb

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# antennas
# Diodes go where the router's own cure left a violation, and the touched nets are routed again.
set violations [check_antennas -report_file $reports/antenna_first.rpt]
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

# A build that lets global routing end over capacity holds detailed routing to no violation.
if {$groute_overflow_edges > 0} {
  set drc [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
  puts "detailed route: $violations violations"
  if {$violations > 0} {
    error "detailed route: $violations violations, see $reports/route_drc.rpt"
  }
}

# routed repair
# A tool set may bring its own repair on extracted wires as a hook. The ECO stage repairs what
# is left with plain commands.
if {[info exists ::env(ROUTED_REPAIR)]} {
  source $::env(ROUTED_REPAIR)
}

# routed database
write_db $flow_dir/routed.odb
