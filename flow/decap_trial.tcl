# Decap trial: the released final layout filled again, the kit's decap cells ahead of plain fill

source flow/settings.tcl

read_db $::env(DECAP_FROM)
set_routing_layers -signal $signal_layers

set variant $::env(DECAP_VARIANT)
if {$variant ni {placed rerouted}} {
  error "decap trial: unknown variant $variant"
}
set reports $flow_dir/reports
file mkdir $reports $flow_dir/final
set block [ord::get_db_block]

# fill again
# A filler_placement call must close every gap and takes its widest master first. fill_8 is a
# site wider than decap_8, so the decap cells go with only the narrow fill cells that close the
# gaps they leave.
remove_fillers
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
filler_placement [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
check_placement

# router's view of the filled layout
detailed_route -check_only -output_drc $reports/decap_check.rpt -verbose 1

# repair around the decap cells
if {$variant eq "rerouted"} {
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $reports/decap_route.rpt -verbose 1
}

# final views
write_db $flow_dir/final/$top.odb
write_def $flow_dir/final/$top.def
write_verilog $flow_dir/final/$top.v

# decap and fill summary
set counts {}
set areas {}
foreach name [concat $decap_cells $fill_cells] {
  dict set counts $name 0
  dict set areas $name 0.0
}
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $counts $name]} continue
  dict incr counts $name
  dict set areas $name [expr {[dict get $areas $name] + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
}
set summary [open $reports/decap_cells.rpt w]
foreach name [concat $decap_cells $fill_cells] {
  puts $summary [format "%-16s %8d %12.2f um2" $name [dict get $counts $name] [dict get $areas $name]]
}
foreach file {decap_check decap_route} {
  if {[file exists $reports/$file.rpt]} {
    set report [open $reports/$file.rpt]
    puts $summary [format "%-16s %8d markers" $file [regexp -all -line {^violation type} [read $report]]]
    close $report
  }
}
close $summary
puts [exec cat $reports/decap_cells.rpt]
