# ECO 1 on the released database: capture hold mended at the capture side, released cells locked

source flow/settings.tcl
source flow/repair_cells.tcl
set eco1_dir $::env(ECO1_DIR)
set reports $eco1_dir/reports
file mkdir $reports $eco1_dir/final

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $flow_dir/final/$top.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
read_sdc -mode capture $capture_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set modes {func shift capture}

# timing on extracted wires
# Each scene takes its corner's parasitics.
proc time_extracted {stage} {
  extract_corners $::eco1_dir/spef/$stage {slow fast}
  foreach corner {slow fast} {
    read_spef -name ${stage}_$corner $::eco1_dir/spef/$stage/$corner.spef
    foreach mode $::modes {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] -spef ${stage}_$corner
    }
  }
}

proc write_summary {path} {
  close [open $path w]
  foreach corner {slow fast} {
    foreach mode $::modes {
      report_checks -path_delay max -scenes ${mode}_$corner -format slack_only -digits 3 >> $path
      report_checks -path_delay min -scenes ${mode}_$corner -format slack_only -digits 3 >> $path
    }
  }
  report_tns -max -digits 3 >> $path
  report_tns -min -digits 3 >> $path
}

time_extracted start
write_summary $reports/eco1_before.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/eco1_before_hold_paths.rpt

# released cells
# Every cell of the released layout stays where it is while the new ones are legalized, the
# clock tree included, and takes its own status back afterwards.
set released {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set released [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# The fill goes, since the repair needs free sites and the block is filled again with decap cells.
remove_fillers

# The repair places its cells with the released ones locked, since it would otherwise move
# neighbours to make room.
dict for {name place} $released {
  [$block findInst $name] setPlacementStatus LOCKED
}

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
if {[llength $new_cells] > 0} {
  detailed_placement
}
dict for {name place} $released {
  [$block findInst $name] setPlacementStatus [lindex $place 0]
}

# A released cell that moved fails the stage ahead of routing.
set moved 0
dict for {name place} $released {
  set inst [$block findInst $name]
  set now [expr {$inst eq "NULL" ? "removed" : [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]}]
  if {$now ne $place} {
    puts "eco1: $name was $place, now $now"
    incr moved
  }
}
if {$moved > 0} {
  error "eco1: $moved released cells moved or changed"
}

# routing
# The nets on a new cell lose their wires, and the router lays them again.
set touched {}
foreach inst $new_cells {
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
puts "eco1: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
check_antennas -report_file $reports/eco1_antenna.rpt

# A block for the chip leaves detailed routing with no marker.
set drc_report [open $reports/eco1_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "eco1: $markers router markers"
if {$markers > 0} {
  error "eco1: detailed routing left $markers markers, see $reports/eco1_drc.rpt"
}

# fill
# Decap cells go wherever they fit and plain fill closes the rest. The fill keeps off sites under
# routed Metal1, so it comes after detailed routing without a marker. fill_8 and fill_4 stay out,
# since one call closes every gap with the widest master first and fill_8 would take decap_8's
# places.
set eco1_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $eco1_fill_cells
set fill_counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $eco1_fill_cells} {
    dict incr fill_counts $master
  }
}
puts "eco1: fill $fill_counts"
global_connect
check_placement

# final views
write_db $eco1_dir/final/$top.odb
write_def $eco1_dir/final/$top.def
write_verilog $eco1_dir/final/$top.v

time_extracted final
write_summary $reports/eco1_after.rpt
report_design_area >> $reports/eco1_after.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/eco1_hold_paths.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $reports/eco1_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.rpt
