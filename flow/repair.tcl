# Timing repair behind the tree: design rules, setup, SRAM input delay cells, then hold by corner

source flow/settings.tcl
source flow/repair_cells.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/cts.odb
keep_spare_ties
source flow/rc.tcl
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1

# design rules
# scan_en and test_mode are constant in each mode, so under case analysis their nets get no
# estimate and no repair, though they cross the whole die to every SRAM wrapper and scan flop
# and their edges still count at sign-off. The rules are repaired with the functional clocks
# and without that case analysis, and both modes are read afresh after it.
read_sdc $func_sdc
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design

foreach lib $fast_libs {
  read_liberty $lib
}
foreach mode $timed_modes {
  read_sdc -mode $mode [dict get $mode_sdcs $mode]
}

# slow scenes
# Every mode is timed at the slow corner first. The fast scenes join for the second hold pass,
# so that each pass's cells can be told apart.
foreach mode $timed_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports

set hold_log [open $reports/hold_cells.rpt w]

# setup
repair_timing -setup -setup_margin 0.0
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/repair_setup.rpt
report_tns -digits 3 >> $reports/repair_setup.rpt

# SRAM input delay cells
# The SRAM's input hold binds at the slow corner (about 1 ns on data and address). Each driven
# input gets one delay cell at its pin, in the channel, sized by its slow hold slack, before the
# general hold repair sees it.
set before [instance_names]
set sram_log [open $reports/sram_hold.rpt w]
puts $sram_log [format "%-56s %9s %-22s" pin "slack" cell]
foreach sram [get_cells -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] || [get_property [get_cells -of_objects $driver] ref_name] in {sg13g2_tiehi sg13g2_tielo}} continue
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "INF"} continue
    set needed [expr {$hold_margin - $slack}]
    set cell ""
    foreach {reach candidate} $sram_hold_cells {
      if {$needed <= $reach} {
        set cell $candidate
        break
      }
    }
    if {$needed <= 0.0} {
      puts $sram_log [format "%-56s %9.3f %-22s" [get_full_name $pin] $slack none]
      continue
    }
    # The cell stands in the channel in front of the pin, which lies on the macro's pin edge.
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set macro_box [[sta::sta_to_db_inst $sram] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
      set y [expr {[$macro_box yMin] / double($dbu) - $sram_channel_depth}]
    } else {
      set y [expr {[$macro_box yMax] / double($dbu) + $sram_channel_depth}]
    }
    set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]
    insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list [get_full_name $pin]] \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delayed
    puts $sram_log [format "%-56s %9.3f %-22s" [get_full_name $pin] $slack $cell]
  }
}
close $sram_log
detailed_placement
estimate_parasitics -placement
lassign [mark_new_cells $before hold_sram $hold_log] sram_count sram_area

# hold, slow corner
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_keep
lassign [mark_new_cells $before hold_slow $hold_log] slow_count slow_area

# hold, fast corner
foreach mode $timed_modes {
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
estimate_parasitics -placement
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_keep
lassign [mark_new_cells $before hold_fast $hold_log] fast_count fast_area
close $hold_log

detailed_placement
estimate_parasitics -placement

# reports
write_timing_summary $reports/repair_summary.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/repair_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/repair_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.rpt
report_clock_skew -digits 3 > $reports/repair_clocks.rpt
report_design_area >> $reports/repair_summary.rpt

# hold cells against the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set hold_report [open $reports/hold_area.rpt w]
puts $hold_report [format "%-10s %7s %10s %8s" pass cells "area um2" "share"]
foreach {pass count area} [list sram $sram_count $sram_area slow $slow_count $slow_area fast $fast_count $fast_area] {
  puts $hold_report [format "%-10s %7d %10.1f %7.2f%%" $pass $count $area [expr {100.0 * $area / $cell_area}]]
}
puts $hold_report [format "%-10s %7s %10.1f" "all cells" "" $cell_area]
close $hold_report

write_db $flow_dir/repaired.odb
write_def $flow_dir/repaired.def
