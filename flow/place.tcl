# Placement: first global placement, scan stitch, placement with the chains, legal rows, timing

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/floorplan.odb
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers

# The first placement only gives the flops places for the stitch.
global_placement -density $place_density

source flow/scan_stitch.tcl

# The placer judges congestion with the router's own layer adjustments, and swells cells where
# the first global routes showed a few datapath clusters one track over.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# padded cells
if {[info exists placement_padding]} {
  foreach {instance_pattern master_pattern sites} $placement_padding {
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $instance_pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
        lappend padded [string map {[ \[ ] \]} [$inst getName]]
      }
    }
    puts "placement: [llength $padded] cells $instance_pattern $master_pattern padded by $sites sites each side"
    set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
  }
}
global_placement -incremental -timing_driven -routability_driven -density $place_density
buffer_ports
repair_design
if {$spares_in_base} {
  set spare_pass base
  source flow/spares_base.tcl
}
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
set reports $flow_dir/reports
foreach clock {clk_core clk_pkt clk_ref clk_ring} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_setup_$clock.rpt
}
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold.rpt
report_tns -digits 3 > $reports/place_summary.rpt
report_wns -digits 3 >> $reports/place_summary.rpt
report_worst_slack -max -digits 3 >> $reports/place_summary.rpt
report_worst_slack -min -digits 3 >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area >> $reports/place_summary.rpt

write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v

# The equivalence check compares the functional ports alone, so its copy of the netlist has no
# scan outputs. This comes last, after the database is saved.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
write_verilog $flow_dir/placed_func.v
