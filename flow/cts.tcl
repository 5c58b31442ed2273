# Clock trees: the four functional trees from their muxes, SRAM clock pins and the scan clock's branches

source flow/settings.tcl
source flow/clock_arrivals.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/placed.odb
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $flow_dir/reports

# clock muxes
# Each functional tree hangs from the output of its domain's clock mux, whose second input is
# the scan clock.
set mux_of {}
foreach clock $functional_clocks {
  set port_net [get_nets -of_objects [get_ports $clock]]
  set mux [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
  if {[llength $mux] != 1 || [get_property $mux ref_name] ne $clock_mux_cell} {
    error "clock tree: $clock does not enter one clock mux"
  }
  dict set mux_of $clock [get_full_name $mux]
}

# mux placement
# The placer pulls each mux toward the scan clock and test_mode on the west edge. Each goes next
# to its own functional clock pin instead, so that a tree starts where its clock enters and the
# longer wire is the scan clock's, which only shifts at 25 MHz. The muxes are kept from the tree
# builder, which would otherwise move and resize them as gates of the tree.
set dbu [$block getDbUnitsPerMicron]
dict for {clock mux} $mux_of {
  set pin_box [[$block findBTerm $clock] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {$x < $core_margin_x} {
    set x [expr {$core_margin_x + $mux_inset}]
  } else {
    set y [expr {$y - $core_margin_y - $mux_inset}]
  }
  place_inst -name $mux -location [list $x $y]
  set_dont_touch [get_cells $mux]
}
detailed_placement
estimate_parasitics -placement

# functional trees
# The builder starts at each clock port, passes the mux and balances the gated branches against
# the rest. Leaves drive eight pins at most, the kit's fanout limit. Gates are not copied, so
# that each domain keeps one mux and the scan clock one branch per domain.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -buf_list $cts_buffers -apply_ndr none -no_gate_clones
dict for {clock mux} $mux_of {
  unset_dont_touch [get_cells $mux]
}

# clocks left without a tree
dict for {clock mux} $mux_of {
  set root [get_nets -of_objects [get_pins $mux/X]]
  set loads [get_pins -of_objects $root -filter "direction == input"]
  if {[llength $loads] > $cts_cluster_size} {
    puts "clock tree: $clock has no tree, buffering its root"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $root] -buffer_name ${clock}_root_buffer -net_name ${clock}_root
  }
}
estimate_parasitics -placement
set sinks [domain_sinks $functional_clocks]

# SRAM clock pins
# The tree may clock an SRAM well ahead of its own port registers, which eats the SRAM's input
# hold. Buffers in front of the clock pin bring it to within the advance that the read path
# wants, one at a time, each measured.
set advance_report [open $reports/cts_sram_clocks.rpt w]
puts $advance_report [format "%-48s %8s %9s %9s %7s %9s" pin clock registers advance buffers insertion]
foreach sram [get_cells -filter "ref_name == $sram_master"] {
  set sram_name [get_full_name $sram]
  set prefix [string range $sram_name 0 [expr {[string first sram.macro $sram_name] - 1}]]
  foreach {pin_name clock} $sram_clock_pins {
    set registers [sram_registers $sinks $sram_name $clock]
    set register_mean [lindex [arrival_spread $registers] 1]
    set pin [get_pins $sram_name/$pin_name]
    set added 0
    while {$register_mean - [get_property $pin arrival_max_rise] > $sram_clock_advance_aim && $added < 6} {
      set net [get_full_name [get_nets -of_objects $pin]]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set name [regsub -all {[^A-Za-z0-9_]} "${prefix}${pin_name}_delay_$added" _]
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [list [get_full_name $pin]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
      incr added
    }
    set advance [expr {$register_mean - [get_property $pin arrival_max_rise]}]
    puts $advance_report [format "%-48s %8s %9d %9.3f %7d %9.3f" [get_full_name $pin] $clock [llength $registers] $advance $added \
      [get_property $pin arrival_max_rise]]
  }
}
close $advance_report

# functional arrivals
set arrivals [open $reports/cts_arrivals.rpt w]
report_arrivals $sinks "functional mode, slow corner" $arrivals

# tree report, functional mode
report_cts -out_file $reports/cts.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_clock_skew -digits 3 >> $reports/cts_latency.rpt
report_worst_slack -max -digits 3 > $reports/cts_summary.rpt
report_worst_slack -min -digits 3 >> $reports/cts_summary.rpt
report_tns -digits 3 >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# shift mode
# The shift constraints replace the functional ones in this session. The next stage reads both
# modes again with the tree in place, so that port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc
estimate_parasitics -placement
report_arrivals $sinks "shift mode before the branches, slow corner" $arrivals

# scan clock trunk
# The scan clock's input buffer feeds the four muxes. Repeaters every trunk step carry it to the
# far ones, clk_pkt's at the notch above all, so that its edges stay sharp there.
set scan_driver [get_pins -of_objects [get_nets -of_objects [get_pins [dict get $mux_of clk_core]/A1]] -filter "direction == output"]
replace_cell [get_cells -of_objects $scan_driver] sg13g2_buf_4
set scan_box [[sta::sta_to_db_pin $scan_driver] getBBox]
set scan_x [expr {[$scan_box xMin] / double($dbu)}]
set scan_y [expr {[$scan_box yMin] / double($dbu)}]
dict for {clock mux} $mux_of {
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  set mux_x [expr {$mux_x / double($dbu)}]
  set mux_y [expr {$mux_y / double($dbu)}]
  set length [expr {abs($mux_x - $scan_x) + abs($mux_y - $scan_y)}]
  set repeaters [expr {int($length / $scan_trunk_step)}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set fraction [expr {double($k) / ($repeaters + 1)}]
    set x [expr {$scan_x + ($mux_x - $scan_x) * $fraction}]
    set y [expr {$scan_y + ($mux_y - $scan_y) * $fraction}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_pins $mux/A1]]] \
      -load_pins [list $mux/A1] -location [list $x $y] -buffer_name scan_clk_${clock}_trunk_$k -net_name scan_clk_${clock}_trunk_$k
  }
}
detailed_placement
estimate_parasitics -placement
report_arrivals $sinks "shift mode with the trunk, slow corner" $arrivals

# scan clock branches
# In shift, scan_clk reaches every domain through its mux. Delay cells ahead of each mux's test
# input hold back the shallow domains until every domain's mean arrival is within the tolerance
# of the deepest one. The functional trees stay as they are.
for {set step 0} {$step < $scan_branch_steps} {incr step} {
  set means {}
  dict for {clock pins} $sinks {
    dict set means $clock [lindex [arrival_spread $pins] 1]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {clock mean} $means {
    set gap [expr {$latest - $mean - ([dict exists $scan_branch_lead $clock] ? [dict get $scan_branch_lead $clock] : 0.0)}]
    if {$gap <= $scan_match_tolerance} continue
    set cell [expr {$gap > 0.5 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    set mux [dict get $mux_of $clock]
    set location [[$block findInst $mux] getLocation]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_pins $mux/A1]]] \
      -load_pins [list $mux/A1] -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name scan_clk_${clock}_delay_$step -net_name scan_clk_${clock}_$step
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_arrivals $sinks "shift mode after the branches, slow corner" $arrivals
close $arrivals

# clock routing rule
# Hold repair and routing then see the clock wires that will be built.
if {$clock_routing_rule} {
  source flow/clock_rule.tcl
  set ruled [clock_nets [concat $functional_clocks scan_clk]]
  foreach net $ruled {
    assign_ndr -ndr $clock_rule -net [$net getName]
  }
  puts "clock tree: [llength $ruled] clock nets under $clock_rule"
}

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
