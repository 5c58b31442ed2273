# Clock skew, insertion delay and clock slew of one mode at one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set layout $::env(CHECK_DEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
# Extracted parasitics may be given as a file name in which % stands for the kit's corner name,
# as the sign-off names its files, or {corner} for the hand-off's (slow, typ, fast).
set kit_corners [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C]
set handoff_corners [dict create slow slow typical typ fast fast]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set spef_file [string map [list % [dict get $kit_corners $corner] "{corner}" [dict get $handoff_corners $corner]] $spef_file]

set max_skew 0.6
set max_insertion 2.7
set insertion_clocks {clk_core clk_pkt}
set mode_clocks [dict create func {clk_core clk_pkt clk_ref clk_ring} shift {scan_clk} capture {scan_clk}]
set mode_sdc [dict create func constraints/ingoda_tae_func.sdc shift constraints/ingoda_tae_shift.sdc \
  capture constraints/ingoda_tae_capture.sdc]
set corner_libs [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
  typical [list sg13g2_stdcell_typ_1p20V_25C ${sram_master}_typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]

set faults {}
set lines {}
proc note {text} {
  lappend ::lines $text
  puts $text
}
proc figure {name value} {
  note [format "FIGURE %s %.3f" $name $value]
}

# views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
lassign [dict get $corner_libs $corner] cell_lib sram_lib
read_liberty $platform/lib/$cell_lib.lib
read_liberty $sram_views/lib/$sram_lib.lib
read_def $layout

# constraints, with the tree counted as built
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [dict get $mode_sdc $mode]}]
set ::clock_tree_built 1
read_sdc $sdc

# parasitics
# A routed layout is extracted, unless sign-off's parasitics for the corner are given, because
# wire estimates would hide the routing detours.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  note "parasitics from $spef_file"
} elseif {$routed} {
  # One extraction serves every mode and corner of the layout.
  set spef_file [file join [file dirname $report_file] extracted.spef]
  if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $layout]} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file.partial
    file rename -force $spef_file.partial $spef_file
  }
  read_spef $spef_file
  note "parasitics extracted with the platform's nominal rules"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}

# sinks by clock
# Every register and SRAM clock pin counts, behind gates and muxes alike. Arrivals are the late
# ones at the rising edge, so the skew is the tree's own spread without the OCV derate.
set sram_pins {}
foreach pin [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}] {
  if {[get_property [get_property $pin instance] ref_name] eq $sram_master} {
    lappend sram_pins $pin
  }
}
if {![llength $sram_pins]} {
  lappend faults "no SRAM clock pins found"
}
set seen_sram {}
foreach clock [dict get $mode_clocks $mode] {
  # A macro clocked by two domains lists both its clock pins under each.
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    lappend faults "$clock reaches no register"
    continue
  }
  set earliest {}
  set latest {}
  set total 0.0
  set spare_sinks {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival > 1e6} {
      lappend faults "$clock: no arrival at [get_full_name $pin] ($arrival)"
      continue
    }
    set total [expr {$total + $arrival}]
    if {[string match spare_* [get_full_name $pin]]} {
      lappend spare_sinks [list [get_full_name $pin] $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {[lsearch -exact $sram_pins $pin] >= 0} {
      lappend seen_sram [get_full_name $pin]
    }
  }
  if {$latest eq ""} {
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set insertion [lindex $latest 0]
  note "$clock: [llength $sinks] sinks, earliest [format %.3f [lindex $earliest 0]] at [lindex $earliest 1],\
    latest [format %.3f $insertion] at [lindex $latest 1]"
  figure clock_skew_${mode}_${corner}_${clock}_ns $skew
  figure clock_insertion_${mode}_${corner}_${clock}_ns $insertion
  foreach spare $spare_sinks {
    note [format "spare flop %s: %.3f ns, against the mean of %s's sinks %.3f ns" [lindex $spare 0] [lindex $spare 1] $clock \
      [expr {$total / [llength $sinks]}]]
  }
  if {$skew > $max_skew} {
    lappend faults [format "%s skew %.3f ns over %.1f ns" $clock $skew $max_skew]
  }
  if {$clock in $insertion_clocks && $insertion > $max_insertion} {
    lappend faults [format "%s insertion delay %.3f ns over %.1f ns" $clock $insertion $max_insertion]
  }
}

# spare flops
# A spare flop is no sink until a change clocks it. Its clock pin is tied low, or its spare clock
# gate's enable is, and the timer then takes its clock as a constant. One that a change clocks
# counts like any register above.
set spare_flops [get_cells -quiet spare_*_dff*]
set unclocked 0
foreach cell $spare_flops {
  if {![llength [get_property [get_pins [get_full_name $cell]/CLK] clocks]]} {
    incr unclocked
  }
}
note "[llength $spare_flops] spare flops, [expr {[llength $spare_flops] - $unclocked}] clocked and counted above,\
  $unclocked unclocked and no sinks"

foreach pin $sram_pins {
  if {[get_full_name $pin] ni $seen_sram} {
    lappend faults "SRAM clock pin [get_full_name $pin] is no sink of any $mode clock"
  }
}

# clock slew
# Only a limit that the constraints put on clock paths is judged, at every pin of each tree.
set slew_limit ""
set sdc_text [read [set channel [open $sdc]]]
close $channel
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match {*-clock_path*} $arguments]} {
    foreach word $arguments {
      if {[string is double -strict $word]} {
        set slew_limit $word
      }
    }
    if {$slew_limit eq ""} {
      lappend faults "unparsed clock slew limit: $line"
    }
  }
}
if {$slew_limit eq ""} {
  note "no clock-path slew limit in $sdc"
} else {
  # The walk goes from each clock's source through buffers, muxes and gates to the register
  # clock pins, and takes every pin on the way.
  set worst {0.0 none}
  set tree_pins {}
  foreach clock [dict get $mode_clocks $mode] {
    set pending [get_property [get_clocks $clock] sources]
    while {[llength $pending]} {
      set pin [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $tree_pins [get_full_name $pin]]} continue
      dict set tree_pins [get_full_name $pin] $pin
      if {[get_property $pin is_register_clock]} continue
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        lappend pending {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend pending {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
      }
    }
  }
  dict for {name pin} $tree_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
  }
  set tree_pins [dict size $tree_pins]
  note "clock slew over $tree_pins tree pins, worst [format %.3f [lindex $worst 0]] at [lindex $worst 1]"
  figure clock_slew_${mode}_${corner}_ns [lindex $worst 0]
  if {$tree_pins == 0 || [lindex $worst 0] > $slew_limit} {
    lappend faults "clock slew [format %.3f [lindex $worst 0]] ns over $slew_limit ns, or no tree pins"
  }
}

# verdict
foreach fault [lrange $faults 0 19] {
  note "MISS $fault"
}
if {[llength $faults]} {
  note "clock tree $mode $corner: FAIL, [llength $faults] misses"
} else {
  note "clock tree $mode $corner: PASS"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
exit [expr {[llength $faults] ? 1 : 0}]
