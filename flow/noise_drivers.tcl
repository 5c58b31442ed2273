# Stronger drivers on the nets that the noise bound holds and the clock rule does not cover

# A synchronizer's input driven straight from a flop of the sending side gets a buffer at the
# flop, so that a strong driver holds the long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  if {![regexp {\.first_stage(\\?\[\d+\\?\])?\$_DFF\w*$} [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^sg13g2_s?df} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $noise_buffer -net [$net getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name synchronizer_drive_$buffered -net_name synchronizer_drive_${buffered}_net
    incr buffered
  }
}

# Inside the scan_en and test_mode trees, each buffer or inverter that drives more of the tree
# takes the size noise_tree_size. The leaves' drivers keep their size, since their wires are
# mostly short. The trees that hold unused clears from tie cells have long leaf wires, and every
# driver there takes that size. Hold repair can put a delay cell into a test tree, since capture
# times scan_en, and the walk stops there. The full walk goes on through delay cells, leaving
# them as they are, and also sizes each leaf whose net spans more than noise_leaf_length.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc strengthen_tree {nets leaves} {
  set tree_cells [expr {$::noise_tree_full ? {^sg13g2_(buf|inv|dlygate)} : {^sg13g2_(buf|inv)_}}]
  set resized 0
  set queue $nets
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set delay [expr {$::noise_tree_full && [string match sg13g2_dlygate* $master]}]
      if {!$delay && ![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} continue
      set inner 0
      set long 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [regexp $tree_cells [[[$load getInst] getMaster] getName]]} {
              set inner 1
            }
          }
          if {$::noise_tree_full && [net_span [$output getNet]] > $::noise_leaf_length} {
            set long 1
          }
        }
      }
      if {$delay} continue
      if {($inner || $leaves || $long) && $size < $::noise_tree_size} {
        replace_cell [get_cells [$inst getName]] sg13g2_${kind}_$::noise_tree_size
        incr resized
      }
    }
  }
  return $resized
}

set test_nets {}
foreach port {scan_en test_mode} {
  lappend test_nets [[$block findBTerm $port] getNet]
}
set resized [strengthen_tree $test_nets 0]

set tied_resized 0
if {$strong_tied_clears} {
  set tie_nets {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [$iterm getNet]
      }
    }
  }
  set tied_resized [strengthen_tree $tie_nets 1]
}
puts "route: $buffered synchronizer inputs buffered, $resized test tree cells and $tied_resized tied clear tree cells resized"
