# Hold in scan capture by class: the clock branch of the launch and of the capture register
#
# In capture every clock mux passes scan_clk, so a path between two functional domains becomes a
# path between two branches of one tree. For each endpoint whose worst hold slack lies below
# CLASS_LIMIT, its worst path is classed by the domain whose clock mux feeds the launch and the
# capture clock pin (or "port" for an input). The report lists count, misses and worst slack per
# class, and the worst paths' lines.

source flow/settings.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$flow_dir/final/$top.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$flow_dir/spef/classes"}]
set report_file $::env(CLASS_REPORT)
set limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0.5}]

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $stage
set ::clock_tree_built 1
read_sdc $capture_sdc
source flow/rc.tcl
extract_for_timing $spef_dir $corner

set block [ord::get_db_block]
set clock_pins {CLK A_CLK B_CLK}

# the domain of a clock pin: the clock mux found upstream through buffers, inverters and gates
array set net_domain {}
proc net_domain {net} {
  global net_domain
  set name [$net getName]
  if {[info exists net_domain($name)]} {
    return $net_domain($name)
  }
  set domain "none"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^u_(clk_[a-z]+)_mux[.]mux_cell$} [$inst getName] -> clock]} {
      set domain $clock
      break
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set domain [net_domain [$input getNet]]
        break
      }
    }
  }
  if {$domain eq "none" && [$net getBTerms] ne {}} {
    set domain [[lindex [$net getBTerms] 0] getName]
  }
  set net_domain($name) $domain
  return $domain
}

proc pin_domain {inst_name port} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return "none"
  }
  set iterm [$inst findITerm $port]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "none"
  }
  return [net_domain [$iterm getNet]]
}

# the launch clock pin of a path, in start-to-end order: a clock pin followed by an output of the
# same instance that is not a gated clock
proc launch_of {pins} {
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set here [get_full_name [lindex $pins $i]]
    set next [get_full_name [lindex $pins [expr {$i + 1}]]]
    if {[regexp {^(.*)/([A-Z_]+)$} $here -> inst port] && $port in $::clock_pins
        && [regexp {^(.*)/([A-Z_]+)(\[[0-9]+\])?$} $next -> next_inst next_port] && $next_inst eq $inst
        && $next_port ne "GCLK"} {
      return [list $inst $port]
    }
  }
  return {}
}

set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
array set count {}
array set misses {}
array set worst {}
array set example {}
array set example_end {}
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e9}]
  set pins [lreverse [[$path_end path] pins]]
  set end_pin [get_full_name [lindex $pins end]]
  set launch [launch_of $pins]
  if {$launch eq {}} {
    set from "port"
    set start [get_full_name [lindex $pins 0]]
  } else {
    set from [pin_domain {*}$launch]
    set start [lindex $launch 0]
  }
  set to "port"
  if {[regexp {^(.*)/([A-Z_]+)(\[[0-9]+\])?$} $end_pin -> end_inst end_port]} {
    set inst [$block findInst $end_inst]
    set to "none"
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {$port in $clock_pins && ($end_port ni {A_DIN A_ADDR A_MEN A_WEN A_REN A_BM} || $port eq "A_CLK")
          && ($end_port ni {B_DIN B_ADDR B_MEN B_WEN B_REN B_BM} || $port eq "B_CLK")} {
        set to [pin_domain $end_inst $port]
        break
      }
    }
  }
  set class "$from -> $to"
  incr count($class)
  if {$slack < 0} {
    incr misses($class)
  }
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end_pin"
    set example_end($class) $end_pin
  }
}

set report [open $report_file w]
puts $report "capture hold by class, corner $corner, database [file tail $stage], endpoints below $limit ns"
puts $report [format "%-24s %8s %7s %9s  %s" "launch -> capture" endpoints misses worst "worst path"]
foreach class [lsort [array names count]] {
  set missed [expr {[info exists misses($class)] ? $misses($class) : 0}]
  puts $report [format "%-24s %8d %7d %+9.3f  %s" $class $count($class) $missed $worst($class) $example($class)]
}
puts $report "worst hold [format %+.3f [sta::worst_slack -min]] ns, setup [format %+.3f [sta::worst_slack -max]] ns"
close $report

# the worst path of every class that crosses between branches
foreach class [lsort [array names count]] {
  lassign [split [string map {" -> " " "} $class]] from to
  if {$from eq $to} continue
  set end_pin $example_end($class)
  if {[string first / $end_pin] >= 0} {
    set target [get_pins $end_pin]
  } else {
    set target [get_ports $end_pin]
  }
  set report [open $report_file a]
  puts $report "\nclass $class"
  close $report
  report_checks -path_delay min -to $target -digits 3 >> $report_file
}
