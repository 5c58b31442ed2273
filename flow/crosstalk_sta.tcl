# Crosstalk bound on the final layout's netlist and parasitics, one mode at one corner, in OpenSTA

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set crosstalk_dir $::env(CROSSTALK_DIR)
set netlist $::env(CROSSTALK_NETLIST)
set sdc $::env(CROSSTALK_SDC_DIR)/${top}_$mode.sdc
set spef $::env(CROSSTALK_SPEF)
set late_spef $::env(CROSSTALK_LATE_SPEF)
set early_spef $::env(CROSSTALK_EARLY_SPEF)
set name ${mode}_$corner
set reports $crosstalk_dir/reports/crosstalk_$name

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# The hand-off's SDC of the mode names the register whose clock pin each port budget counts from,
# as the sign-off chose it at each corner. The constraints' at_mean_arrival, run in OpenSTA, chose
# an SRAM's clock pin in shift and capture at the fast corner, which read setup 1.4 ps above the
# sign-off there.
set ::clock_tree_built 1
set ::ingoda_tae_corner $corner
read_sdc $sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
# Crossings are timed by their max_delay alone, yet the timer warns for every path between two
# clocks without a common period, some ten thousand times a session.
suppress_msg 1010

file mkdir $crosstalk_dir/reports
set report [open $reports.rpt w]
puts $report "mode $mode corner $corner netlist $netlist constraints $sdc parasitics $spef late $late_spef early $early_spef"
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] period [get_property $clock period]"
}

proc report_figures {report label} {
  set figures [list $label]
  foreach {check side} {setup max hold min} {
    lappend figures $check [format %.4f [sta::worst_slack -$side]]
  }
  foreach {check side} {setup max hold min} {
    lappend figures ${check}_tns [format %.4f [sta::total_negative_slack -$side]]
    lappend figures ${check}_misses [sta::endpoint_violation_count $side]
  }
  puts $report [join $figures " "]
}

# Late minus early clock arrival at every register's clock pin, for each edge
proc clock_spreads {} {
  set spreads [dict create]
  foreach pin [all_registers -clock_pins] {
    set edges {}
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      # An edge that never reaches the pin reads as infinite.
      if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
        lappend edges [expr {$late - $early}]
      } else {
        lappend edges 0.0
      }
    }
    dict set spreads [get_full_name $pin] $edges
  }
  return $spreads
}

# The timer's read_spef applies a coupling factor of 0 and reads 2 (or 0.5) as 1, so the late and
# early sides read copies of the SPEF with their couplings already scaled.
proc read_bound {} {
  read_spef -max $::late_spef
  read_spef -min $::early_spef
}

# A path's reconvergence credit in ns, which the timer gives only in the path's report. A path
# without a clock at its capture, such as a max_delay from a port, shows no credit line and has
# none.
proc path_credit {path_end} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 6
  sta::set_report_path_fields 0 0 0 0 0 0 0 0
  sta::redirect_string_begin
  set failed [catch {sta::report_path_end $path_end} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  if {![regexp -line {^\s*-?[0-9.]+\s+slack \(} $text]} {
    error "no slack in the report of the path to [get_full_name [get_property $path_end endpoint]]"
  }
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    return [expr {abs($credit)}]
  }
  return 0.0
}

# Worst path from each startpoint to each of its endpoints: slack and credit in ns, and the pins
# after the startpoint where the slack is below route_limit. The timer searches from the
# startpoint for each query, which took about 50 ms, so each startpoint is timed to all its
# endpoints at once. A path end is valid only until the next query.
proc time_from_starts {side targets route_limit} {
  set timed [dict create]
  dict for {start_name entry} $targets {
    lassign $entry start endpoints
    foreach path_end [find_timing_paths -path_delay $side -from $start -to $endpoints -endpoint_path_count 1 \
      -group_path_count 1000000] {
      set endpoint_name [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $timed [list $start_name $endpoint_name]]} {
        continue
      }
      set slack [expr {[$path_end slack] * 1e9}]
      set route {}
      if {$slack < $route_limit} {
        set pins [lreverse [[$path_end path] pins]]
        set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start_name]
        if {$first < 0} {
          error "the path from $start_name to $endpoint_name does not pass its startpoint"
        }
        set route [lrange $pins $first+1 end-1]
      }
      dict set timed [list $start_name $endpoint_name] [list $slack [path_credit $path_end] $route]
    }
  }
  return $timed
}

proc add_target {targets_name start endpoint} {
  upvar 1 $targets_name targets
  set start_name [get_full_name $start]
  if {[dict exists $targets $start_name]} {
    dict set targets $start_name [list $start [list {*}[lindex [dict get $targets $start_name] 1] $endpoint]]
  } else {
    dict set targets $start_name [list $start [list $endpoint]]
  }
}

# factor 1
report_figures $report factor1
set factor1_spreads [clock_spreads]

# bound
# Late delays see every coupling capacitance doubled and early delays see none. Under on-chip
# variation each side of a check takes its own parasitics, so setup times the launch clock and data
# late and the capture clock early, and hold the other way round.
read_bound
report_figures $report bound

# reconvergence credit
# The timer removes the pessimism of the clock path shared by launch and capture, which under the
# bound includes the coupling of that path. For hold that is right, since both checks see one edge.
# For setup the edges are a period apart, so each setup path loses what its credit gained from the
# bound: its slack is reduced by its credit under the bound less its credit at factor 1. The gain
# grows along the tree, so no path gains more than the largest gain at a register's clock pin.
set credit_limit 0.0
set credit_pin ""
dict for {pin edges} [clock_spreads] {
  foreach bound_spread $edges factor1_spread [dict get $factor1_spreads $pin] {
    if {$bound_spread - $factor1_spread > $credit_limit} {
      set credit_limit [expr {$bound_spread - $factor1_spread}]
      set credit_pin $pin
    }
  }
}
puts $report "credit_limit [format %.4f $credit_limit] pin $credit_pin"

# Every endpoint below the limit can miss once corrected, so each is examined, and so are the
# worst 20 endpoints and every hold miss. The worst path to an endpoint can come from another
# startpoint once corrected, so each startpoint in its fan-in is timed on its own.
set examined [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $credit_limit -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  dict set examined [get_full_name $endpoint] $endpoint
}
# The timer names a path's group only in its report, which lists the same paths in the same order.
set ranked {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 21 -endpoint_path_count 1] {
  lappend ranked [list [get_property $path_end slack] [get_property $path_end endpoint]]
}
sta::redirect_string_begin
set failed [catch {report_checks -path_delay max -group_path_count 21 -endpoint_path_count 1 -format json} message]
set text [sta::redirect_string_end]
if {$failed} {
  error $message
}
set groups [regexp -all -inline {"path_group": "([^"]*)"} $text]
set ends [regexp -all -inline {"endpoint": "([^"]*)"} $text]
if {[llength $groups] != 2 * [llength $ranked] || [llength $ends] != 2 * [llength $ranked]} {
  error "the report of the ranked endpoints holds [expr {[llength $groups] / 2}] paths, the search [llength $ranked]"
}
set group_slacks [dict create]
foreach entry $ranked {group_match group} $groups {end_match end} $ends {
  if {$end ne [get_full_name [lindex $entry 1]]} {
    error "the ranked endpoints' report has $end where the search has [get_full_name [lindex $entry 1]]"
  }
  dict lappend group_slacks $group [lindex $entry 0]
}
set ranked [lsort -real -index 0 $ranked]
foreach entry [lrange $ranked 0 19] {
  dict set examined [get_full_name [lindex $entry 1]] [lindex $entry 1]
}

# An endpoint left out has at least the limit, at least the slack of the first ranked endpoint left
# out, and in a group cut at 21 endpoints at least that group's 21st.
set floor_slack 1e30
foreach entry $ranked {
  if {![dict exists $examined [get_full_name [lindex $entry 1]]]} {
    set floor_slack [lindex $entry 0]
    break
  }
}
dict for {group slacks} $group_slacks {
  if {[llength $slacks] == 21} {
    set floor_slack [expr {min($floor_slack, max($credit_limit, [tcl::mathfunc::max {*}$slacks]))}]
  }
}

foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  dict set examined [get_full_name $endpoint] $endpoint
}

set endpoint_bound [dict create]
dict for {endpoint_name endpoint} $examined {
  dict set endpoint_bound $endpoint_name [list [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
}

# Fan-in pairs of each endpoint, timed under the bound: startpoint, endpoint, slack and credit in ns, and
# the pins after the startpoint where the slack is below route_limit, so that the same route can be
# timed at factor 1.
proc time_pairs {endpoints side limit route_limit} {
  set targets [dict create]
  set order {}
  dict for {endpoint_name endpoint} $endpoints {
    foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
      add_target targets $start $endpoint
      lappend order [list $start $endpoint [list [get_full_name $start] $endpoint_name]]
    }
  }
  set timed [time_from_starts $side $targets $route_limit]
  set pairs {}
  foreach entry $order {
    lassign $entry start endpoint key
    if {![dict exists $timed $key]} {
      continue
    }
    lassign [dict get $timed $key] slack credit route
    if {$slack < $limit} {
      lappend pairs [list $start $endpoint $slack $credit $route]
    }
  }
  return $pairs
}

proc through {route} {
  set options {}
  foreach pin $route {
    lappend options -through $pin
  }
  return $options
}
set setup_pairs [time_pairs $examined max 1e30 $credit_limit]
set hold_margin 0.01
set hold_near [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  dict set hold_near [get_full_name $endpoint] $endpoint
}
set hold_pairs [time_pairs $hold_near min $hold_margin 0.0]

# the same pairs' credit at factor 1
read_spef $spef
set targets [dict create]
foreach pair $setup_pairs {
  add_target targets {*}[lrange $pair 0 1]
}
set timed [time_from_starts max $targets -1e30]
set corrected_pairs {}
set unmatched 0
foreach pair $setup_pairs {
  lassign $pair start endpoint bound_slack bound_credit
  set key [list [get_full_name $start] [get_full_name $endpoint]]
  if {![dict exists $timed $key]} {
    incr unmatched
    continue
  }
  lassign [dict get $timed $key] factor1_slack factor1_credit
  lappend corrected_pairs [list $start $endpoint $bound_slack $bound_credit $factor1_credit \
    $factor1_slack [expr {$bound_slack - $bound_credit + $factor1_credit}] [lindex $pair 4]]
}

# corrected slack of each examined endpoint, and the worst pair that loses credit
set corrected [dict create]
set worst_pair {}
foreach pair $corrected_pairs {
  set endpoint_name [get_full_name [lindex $pair 1]]
  set value [lindex $pair 6]
  if {![dict exists $corrected $endpoint_name] || $value < [lindex [dict get $corrected $endpoint_name] 0]} {
    dict set corrected $endpoint_name [list $value $pair]
  }
  if {[lindex $pair 3] > [lindex $pair 4] && ($worst_pair eq "" || $value < [lindex $worst_pair 6])} {
    set worst_pair $pair
  }
}
# The worst of an endpoint's pairs under the bound must be the endpoint's own slack, or a
# startpoint was missed.
set bound_worst [dict create]
foreach pair $setup_pairs {
  set endpoint_name [get_full_name [lindex $pair 1]]
  if {![dict exists $bound_worst $endpoint_name] || [lindex $pair 2] < [dict get $bound_worst $endpoint_name]} {
    dict set bound_worst $endpoint_name [lindex $pair 2]
  }
}
set uncovered 0
dict for {endpoint_name endpoint} $examined {
  set own [lindex [dict get $endpoint_bound $endpoint_name] 0]
  if {![string is double -strict $own] || abs($own) > 1e6} {
    continue
  }
  if {![dict exists $bound_worst $endpoint_name] || abs([dict get $bound_worst $endpoint_name] - $own) > 0.0005} {
    incr uncovered
  }
}

set corrected_tns 0.0
set corrected_misses 0
set corrected_worst [expr {$floor_slack - $credit_limit}]
dict for {endpoint_name entry} $corrected {
  set value [lindex $entry 0]
  set corrected_worst [expr {min($corrected_worst, $value)}]
  if {$value < 0} {
    set corrected_tns [expr {$corrected_tns + $value}]
    incr corrected_misses
  }
}
# Where every endpoint was examined, nothing is left out and the floor is infinite.
set floor [expr {$floor_slack < 1e29 ? [format %.4f [expr {$floor_slack - $credit_limit}]] : "inf"}]
puts $report [format "corrected setup %.4f setup_tns %.4f setup_misses %d examined %d pairs %d unmatched %d uncovered %d floor %s" \
  $corrected_worst $corrected_tns $corrected_misses [dict size $examined] [llength $corrected_pairs] $unmatched $uncovered \
  $floor]

# the worst corrected path that loses credit, at factor 1 and under the bound, for the check by hand
set credit_paths ${reports}_crpr.rpt
if {$worst_pair ne ""} {
  lassign $worst_pair start endpoint bound_slack bound_credit factor1_credit factor1_slack value
  puts $report [format "crpr_path %s %s bound_slack %.4f bound_crpr %.4f factor1_crpr %.4f factor1_slack %.4f corrected %.4f" \
    [get_full_name $start] [get_full_name $endpoint] $bound_slack $bound_credit $factor1_credit $factor1_slack $value]
  report_checks -path_delay max -from $start -to $endpoint -format full_clock_expanded -digits 4 > $credit_paths
}

# the paths that miss, at factor 1, to weigh clock against data in each loss
set json ${reports}_setup_factor1.json
close [open $json w]
foreach pair $corrected_pairs {
  lassign $pair start endpoint
  if {[lindex $pair 6] < 0} {
    report_checks -path_delay max -from $start {*}[through [lindex $pair 7]] -to $endpoint -fields {capacitance slew} \
      -format json >> $json
  }
}
set json ${reports}_hold_factor1.json
close [open $json w]
foreach pair $hold_pairs {
  lassign $pair start endpoint slack credit route
  if {$slack < 0} {
    report_checks -path_delay min -from $start {*}[through $route] -to $endpoint -fields {capacitance slew} \
      -format json >> $json
  }
}

# endpoint figures at factor 1
set endpoint_factor1 [dict create]
dict for {endpoint_name endpoint} $examined {
  dict set endpoint_factor1 $endpoint_name [list [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
}

# the rest under the bound
read_bound
if {$worst_pair ne ""} {
  lassign $worst_pair start endpoint
  report_checks -path_delay max -from $start -to $endpoint -format full_clock_expanded -digits 4 >> $credit_paths
}

set pairs_file [open ${reports}_crpr.tsv w]
puts $pairs_file [join {endpoint startpoint bound_slack bound_crpr factor1_crpr factor1_slack corrected} \t]
foreach pair $corrected_pairs {
  lassign $pair start endpoint
  puts $pairs_file [join [list [get_full_name $endpoint] [get_full_name $start] {*}[lmap value [lrange $pair 2 6] {
    format %.4f $value
  }]] \t]
}
close $pairs_file

set paths ${reports}_paths.rpt
report_checks -path_delay max -group_path_count 2 -sort_by_slack -fields {capacitance slew} -digits 4 > $paths
report_checks -path_delay min -group_path_count 2 -sort_by_slack -fields {capacitance slew} -digits 4 >> $paths

# paths within the margin of a miss
# Setup pairs whose corrected slack is below 0.05 ns and hold pairs below 0.01 ns, one JSON
# document per path, for the slew report and the analysis.
set setup_margin 0.05
set json ${reports}_setup.json
close [open $json w]
foreach pair $corrected_pairs {
  lassign $pair start endpoint
  if {[lindex $pair 6] < $setup_margin} {
    report_checks -path_delay max -from $start -to $endpoint -fields {capacitance slew} -format json >> $json
  }
}
set json ${reports}_hold.json
close [open $json w]
foreach pair $hold_pairs {
  lassign $pair start endpoint
  report_checks -path_delay min -from $start -to $endpoint -fields {capacitance slew} -format json >> $json
}

# switching windows
# Every driver's earliest and latest arrival under the bound, its clocks and its value where the
# mode holds it constant. A pin reached by several clocks gets the union of their windows.
set windows [open ${reports}_windows.tsv w]
puts $windows [join {net driver value data_clocks tree_clocks min_rise max_rise min_fall max_fall slew slew_min} \t]
set drivers [get_pins -hierarchical * -filter "direction==output"]
foreach port [get_ports -filter "direction==input"] {
  lappend drivers [sta::get_port_pin $port]
}
# An open output, such as a spare cell's, has the net NULL.
foreach driver $drivers {
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    continue
  }
  set data_clocks {}
  foreach clock [get_property $driver clock_domains] {
    lappend data_clocks [get_name $clock]
  }
  set tree_clocks {}
  foreach clock [get_property $driver clocks] {
    lappend tree_clocks [get_name $clock]
  }
  set row [list [get_full_name $net] [get_full_name $driver] [sta::pin_sim_logic_value $driver] \
    [join $data_clocks ,] [join $tree_clocks ,]]
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall slew_max slew_min} {
    lappend row [get_property $driver $property]
  }
  puts $windows [join $row \t]
}
close $windows

# probe
# The data net of the worst setup path with the most coupling shows its wire capacitance on each
# side, which must be the grounded capacitance plus twice the coupling (late) and without it
# (early). The path itself is reported under the bound and then at factor 1.
# A path end is only valid until the next timing query, so its endpoint and pins are taken first.
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set worst_endpoint [get_property $worst endpoint]
set worst_pins [[$worst path] pins]
set probe ""
set probe_coupling 0.0
foreach pin $worst_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {![$pin is_driver] || $net in {"" NULL}} {
    continue
  }
  set coupling [expr {[$net wire_capacitance [sta::cmd_scene] max] - [$net wire_capacitance [sta::cmd_scene] min]}]
  if {$coupling > $probe_coupling} {
    set probe $net
    set probe_coupling $coupling
  }
}
if {$probe eq ""} {
  error "no net with coupling on the worst setup path to $name"
}
# The timer gives capacitance in farads, and the report in pF.
set early [$probe wire_capacitance [sta::cmd_scene] min]
set late [$probe wire_capacitance [sta::cmd_scene] max]
set probe_paths ${reports}_probe.rpt
report_checks -path_delay max -to $worst_endpoint -fields {capacitance slew} -digits 4 > $probe_paths
read_spef $spef
report_checks -path_delay max -to $worst_endpoint -fields {capacitance slew} -digits 4 >> $probe_paths
set grounded_min [$probe wire_capacitance [sta::cmd_scene] min]
set grounded_max [$probe wire_capacitance [sta::cmd_scene] max]
puts $report [format "probe %s factor1 %.5f %.5f early %.5f late %.5f" [get_full_name $probe] \
  [expr {$grounded_min * 1e12}] [expr {$grounded_max * 1e12}] [expr {$early * 1e12}] [expr {$late * 1e12}]]
close $report

# examined endpoints and hold misses: slack under the bound, at factor 1 and corrected
set endpoints [open ${reports}_endpoints.tsv w]
puts $endpoints [join {endpoint bound_setup bound_hold factor1_setup factor1_hold corrected_setup} \t]
dict for {endpoint_name endpoint} $examined {
  set value [expr {[dict exists $corrected $endpoint_name] ? [format %.4f [lindex [dict get $corrected $endpoint_name] 0]] : "none"}]
  puts $endpoints [join [list $endpoint_name {*}[dict get $endpoint_bound $endpoint_name] \
    {*}[dict get $endpoint_factor1 $endpoint_name] $value] \t]
}
close $endpoints
