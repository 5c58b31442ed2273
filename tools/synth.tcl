# Synthesis of the block, with the flow's settings in the environment

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# The first Liberty sets the units, so the cells come before the SRAM.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# cells left to the flow
# Scan flops are swapped in after the floorplan, delay cells belong to hold repair, and clock
# gates and latches come only through the wrappers that name them.
set dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2}

# clock gating
# Release 2.1 infers gates for registers that share an enable, from eight bits on. The kit bars
# the gate cell, so it is freed here. With the block's constraints the inference takes no enable
# (SEQ-011), since every unit's clear is the synchronized reset ORed with test_mode, so the gated
# build times one period for all clocks instead; the layout is timed and repaired with the
# block's constraints as always.
set clock_gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)}]
if {$clock_gating} {
  set dont_use [lsearch -all -inline -not -exact $dont_use sg13g2_slgcp_1]
}
set_dont_use $dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers keep their names and polarity, and equal or constant ones stay, so that the
# sign-off's RTL check and the equivalence check pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules only so that their cells can be counted. Logic is still optimized across
# them, and the netlist is written flat with each cell named under its unit.
set_keep_hierarchy -all -across

read_rtl -top $top -include $::env(RTL_DIR) {*}$::env(RTL_FILES)

if {$clock_gating} {
  set ungated {}
  set list [open $::env(UNGATED_REGISTERS)]
  foreach line [split [read $list] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend ungated [string trim $line]
    }
  }
  close $list
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -except $ungated
  synthesize -period $::env(SYNTH_PERIOD) -stages $out_dir/stages
  write_hints $out_dir/hints
} else {
  read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
  synthesize -stages $out_dir/stages
}

report_results > $out_dir/results.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_cell_usage > $out_dir/module_cells.rpt
write_netlist -flat -paths $out_dir/$top.v

# cells per unit
set units {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name /.] 0]
  if {$unit eq $name} {
    set unit (top)
  }
  regsub {\[[0-9]+\]$} $unit {[*]} unit
  dict incr units $unit
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-32s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-32s %8d" $unit [dict get $units $unit]]
}
set total 0
foreach count [dict values $units] {
  incr total $count
}
puts $report [format "%-32s %8d" total $total]
close $report
