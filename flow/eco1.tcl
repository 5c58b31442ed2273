# ECO 1 on the released database: capture hold mended at the capture side, released cells locked

source flow/settings.tcl
source flow/repair_cells.tcl
source flow/eco_common.tcl
set eco1_dir $::env(ECO1_DIR)
set reports $eco1_dir/reports
file mkdir $reports

set modes {func shift capture}
set block [read_eco_start $flow_dir/final/$top.odb $modes]

time_extracted $eco1_dir/spef/start $modes
write_mode_summary $reports/eco1_before.rpt $modes
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/eco1_before_hold_paths.rpt

# released cells
# Every cell of the released layout stays where it is while the new ones are legalized, the
# clock tree included. The fill goes, since the repair needs free sites and the block is filled
# again with decap cells.
set released [lock_released_cells]

# hold repair
# Func and shift already hold the ECO's margin, so only capture paths below it take cells, and
# each goes in front of the capturing pin. Setup keeps the repair stage's margin. A trial may
# raise the margin (ECO1_HOLD_MARGIN) to exercise the stage on a layout without misses.
set hold_margin [expr {[info exists ::env(ECO1_HOLD_MARGIN)] ? $::env(ECO1_HOLD_MARGIN) : $eco_hold_margin}]
global_route -start_incremental
set cell_log [open $reports/hold_cells_eco1.rpt w]
set before [instance_names]
set capture_hold {}
foreach corner {slow fast} {
  lappend capture_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene capture_$corner] min]]
}
puts "eco1: worst capture hold [format "%.3f and %.3f" {*}$capture_hold] ns at slow and fast, margin [format %.3f $hold_margin] ns"

# The repair also pads endpoints that already meet the margin, in any mode, so it runs only
# when capture misses it.
if {[tcl::mathfunc::min {*}$capture_hold] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_keep
}
lassign [mark_new_cells $before eco1_hold $cell_log] added added_area
close $cell_log
puts "eco1: $added hold cells, [format %.1f $added_area] um2"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new_cells $inst
  }
}

# legalization
# A released cell that moved fails the stage ahead of routing.
if {[llength $new_cells] > 0} {
  detailed_placement
}
unlock_released_cells $released eco1

# routing
# The nets on a new cell lose their wires, and the router lays them again.
set touched [signal_nets $new_cells]
drop_wires [dict values $touched]
puts "eco1: [dict size $touched] nets routed again"
route_eco $reports/eco1 eco1

# fill
fill_with_decap eco1

# final views
write_final_views $eco1_dir

time_extracted $eco1_dir/spef/final $modes
write_mode_summary $reports/eco1_after.rpt $modes
report_design_area >> $reports/eco1_after.rpt
write_path_reports $reports/eco1
