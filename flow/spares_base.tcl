# Spare clusters placed with the logic: ECO 2's mix, every logic cell within reach of a cluster
# After the last repair (spare_pass top_up) the placed clusters stay, and more go only where
# repair moved or added a cell out of their reach.

source flow/eco_common.tcl

set spare_input $flow_dir/spare_$spare_pass.def
if {$spare_pass eq "base"} {
  set spare_list $flow_dir/spare_cells.tcl
  set spare_options [list --table $flow_dir/spare_cells.csv]
} else {
  set spare_list $flow_dir/spare_top_up.tcl
  set spare_options --top-up
}
if {$spare_clock_gates} {
  lappend spare_options --gates
}
write_def $spare_input
if {[catch {exec python3 scripts/spare_base.py $spare_input $spare_list {*}$spare_options} result]} {
  error "spares: $result"
}
puts $result

set block [ord::get_db_block]
set db [ord::get_db]
set spare_cells {}
set spare_clocks {}
source $spare_list

# One tie-low and one tie-high net a cluster; every spare input is on one of them, and the
# outputs stay open.
foreach spare $spare_cells {
  lassign $spare name master_name x y orient cluster ties
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  tie_spare $inst $master_name $cluster $ties
}

# spare gates' clocks
# Each goes on its domain's clock root, which must exist, so that a wrong name stops the stage
# instead of leaving the gate on a new, undriven net.
foreach spare_clock $spare_clocks {
  lassign $spare_clock gate_name root_name domain
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "spares: no clock root $root_name of $domain for $gate_name"
  }
  [[$block findInst $gate_name] findITerm CLK] connect $root
}

# Clusters added after the tree find it built, so each of their gates takes the nearest leaf of a
# domain's tree that drives fewer than a leaf's worth of pins, and the router joins it with the
# cluster's other nets.
if {$spare_clock_gates && $spare_pass ne "base"} {
  set leaves {}
  foreach clock $functional_clocks {
    set mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]]
    set root [get_full_name [get_nets -of_objects [get_pins [get_full_name $mux]/X]]]
    foreach inst [$block getInsts] {
      if {![string match "clkbuf_leaf_*_$root" [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $inst [$iterm getNet] $clock]
        }
      }
    }
  }
  foreach spare $spare_cells {
    lassign $spare name master_name
    if {$master_name ne $clock_gate_cell} continue
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set best {}
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf driver net clock
      if {[llength [$net getITerms]] - 1 >= $cts_cluster_size} continue
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {![llength $best]} {
      error "spares: no leaf with room for $name"
    }
    lassign $best driver net clock
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    puts "spares: $name on [$net getName] ($clock), [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its driver"
  }
}
global_connect

# Repair must not size or remove them. The flops and clock gates stay free, since the tree
# builder stops on a register or gate that it may not touch.
set kept {}
foreach spare $spare_cells {
  lassign $spare name master_name
  if {![string match sg13g2_sdf* $master_name] && $master_name ne "sg13g2_slgcp_1"} {
    lappend kept $name
  }
}
if {[llength $kept]} {
  set_dont_touch [get_cells $kept]
}
file delete $spare_input
