# Floorplan: the L outline, rows, tracks, SRAM stacks, pins and keep-outs

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $flow_dir/synth/$top.v
link_design $top
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$clock_gate_sets} {
  source flow/clock_gates.tcl
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target_area [expr {($cell_area + $macro_area) / $utilization}]

# stack height
# Streams pair up across a pin channel, and the pairs stand back to back.
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set stack_count [expr {([llength $srams] + 1) / 2}]
set pair_count [expr {($stack_count + 1) / 2}]
set stack_height [expr {$stack_count * $sram_height + $pair_count * $pin_channel + ($pair_count - 1) * $back_to_back}]

# L outline
# The notch is the north-east quarter of the bounding box. The outline is frozen in the settings.
# Its derivation stays here for the record: the height is that of a square L of the target
# area, or that of the SRAM stacks if they need more, in steps that keep the notch corner on the
# row grid, and the width is then the least that reaches the target area, in steps that keep
# the corner on the site grid.
proc core_l_area {width height} {
  upvar core_margin_x margin_x core_margin_y margin_y
  set south [expr {($width - 2 * $margin_x) * ($height / 2 - 2 * $margin_y)}]
  set west [expr {($width / 2 - 2 * $margin_x) * $height / 2}]
  expr {$south + $west}
}

# A derivative keeps the notch at a fixed size and grows the arms instead.
proc notched_l_area {width height} {
  upvar core_margin_x margin_x core_margin_y margin_y notch_width notch_width notch_height notch_height
  set arm_height [expr {$height - $notch_height}]
  set south [expr {($width - 2 * $margin_x) * ($arm_height - 2 * $margin_y)}]
  set west [expr {($width - $notch_width - 2 * $margin_x) * $notch_height}]
  expr {$south + $west}
}
set fixed_notch [info exists notch_width]
set width_step [expr {2 * $site_width}]
set height_step [expr {2 * $row_height}]
set stack_span [expr {2 * ($stack_height + 2 * $core_margin_y)}]
if {$fixed_notch} {
  # The spare clusters are counted in, at the share of the L that each took on the six-stream
  # layout, and the arms grow together, each on its own grid, until the L reaches the target.
  set spare_area 0.0
  for {set pass 0} {$pass < 8} {incr pass} {
    set target_area [expr {($cell_area + $macro_area + $spare_area) / $utilization}]
    set spare_clusters [expr {int(ceil(($target_area - $macro_area) / $spare_share))}]
    set spare_area [expr {$spare_clusters * $spare_cluster_area}]
  }
  set arm [expr {$sram_width + 2 * $core_margin_x}]
  while {1} {
    set derived_width [expr {$notch_width + ceil($arm / $width_step) * $width_step}]
    set derived_height [expr {$notch_height + ceil($arm / $height_step) * $height_step}]
    if {[notched_l_area $derived_width $derived_height] >= $target_area} break
    set arm [expr {$arm + $site_width}]
  }
} else {
  set square_side [expr {sqrt($target_area / 0.75)}]
  set derived_height [expr {ceil(max($square_side, $stack_span) / $height_step) * $height_step}]
  set derived_width [expr {ceil(2 * ($sram_width + 2 * $core_margin_x) / $width_step) * $width_step}]
  while {[core_l_area $derived_width $derived_height] < $target_area} {
    set derived_width [expr {$derived_width + $width_step}]
  }
}

if {$fixed_notch} {
  set notch_x [expr {$die_width - $notch_width}]
  set notch_y [expr {$die_height - $notch_height}]
} else {
  set notch_x [expr {$die_width / 2}]
  set notch_y [expr {$die_height / 2}]
}
if {$die_height < $stack_span} {
  error "floorplan: the SRAM stacks need a die height of $stack_span um"
}
if {$notch_x - 2 * $core_margin_x - $sram_width < $min_logic_width} {
  error "floorplan: the west arm leaves under $min_logic_width um beside the SRAM stack"
}

set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
initialize_floorplan -die_area $die -core_area $core -site $site

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# SRAM stacks
# Streams are numbered from the instance names. The lower half sits in the north-west stack,
# flush with the west and north edges, and the upper half in the south-east stack, flush with
# the east and south edges. A stack holds a facing pair (R0 over MX) across a pin channel and
# one more macro, which stands back to back with the pair on its logic side and faces the logic
# across a channel of its own. Every channel opens toward the central column.
proc stream_number {inst} {
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> number
  return $number
}
set srams [lsort -command {apply {{a b} {expr {[stream_number $a] - [stream_number $b]}}}} $srams]
set west_stack [lrange $srams 0 [expr {$stack_count - 1}]]
set east_stack [lrange $srams $stack_count end]

set west_x $core_left
set east_x [expr {$core_right - $sram_width}]
set west_top $core_top
set east_bottom $core_bottom
# A derivative may seat its stacks toward the inner ends of the arms.
if {[info exists west_stack_top]} {
  set west_top $west_stack_top
}
if {[info exists east_stack_x]} {
  set east_x $east_stack_x
}
set channel_sites {}
set channel_sides {}
set back_sites {}

# The north-west stack is built from the north edge down: R0 on top, its MX partner below the
# channel, and any lone macro last, turned R0, so that its pins face south into the west arm.
set slot 0
set y [expr {$west_top - $sram_height}]
foreach inst $west_stack {
  set orientation [expr {$slot % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  if {$slot % 2 == 0} {
    lappend channel_sites [list $west_x [expr {$y - $pin_channel}] [expr {$west_x + $sram_width}] $y]
    lappend channel_sides east
    set y [expr {$y - $pin_channel - $sram_height}]
  } elseif {$slot < [llength $west_stack] - 1} {
    lappend back_sites [list $west_x [expr {$y - $back_to_back}] [expr {$west_x + $sram_width}] $y]
    set y [expr {$y - $back_to_back - $sram_height}]
  }
  incr slot
}

# The south-east stack mirrors it from the south edge up: MX at the bottom, R0 over the
# channel, and a lone macro on top turned MX, so that its pins face north toward the notch.
set slot 0
set y $east_bottom
foreach inst $east_stack {
  set orientation [expr {$slot % 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  if {$slot % 2 == 0} {
    lappend channel_sites [list $east_x [expr {$y + $sram_height}] [expr {$east_x + $sram_width}] [expr {$y + $sram_height + $pin_channel}]]
    lappend channel_sides west
    set y [expr {$y + $sram_height + $pin_channel}]
  } elseif {$slot < [llength $east_stack] - 1} {
    lappend back_sites [list $east_x [expr {$y + $sram_height}] [expr {$east_x + $sram_width}] [expr {$y + $sram_height + $back_to_back}]]
    set y [expr {$y + $sram_height + $back_to_back}]
  }
  incr slot
}

# keep-outs
# Rows stop short of every macro, and the strip between two backs holds no cells at all, since
# nothing there reaches a pin.
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout
foreach box $back_sites {
  create_blockage -region $box
}

# channel mouths
# Every wire into a channel enters at its open end beside the stack, so cells there are held to
# half density over the channel's height and a margin above and below it.
foreach box $channel_sites side $channel_sides {
  lassign $box left bottom right top
  if {$side eq "east"} {
    set mouth [list [expr {$right + $macro_keepout}] [expr {$bottom - $mouth_margin}] \
      [expr {$right + $macro_keepout + $mouth_depth}] [expr {$top + $mouth_margin}]]
  } else {
    set mouth [list [expr {$left - $macro_keepout - $mouth_depth}] [expr {$bottom - $mouth_margin}] \
      [expr {$left - $macro_keepout}] [expr {$top + $mouth_margin}]]
  }
  create_blockage -region $mouth -max_density $mouth_density
}

# notch corner
# A build may hold cells to half density around the notch's inner corner, where clk_pkt, its
# reset and the ingress bus enter the L from the notch's two inner edges.
if {$notch_corner_reach > 0} {
  set reach $notch_corner_reach
  create_blockage -region [list [expr {$notch_x - $reach}] [expr {$notch_y - $reach}] [expr {$notch_x + 2 * $reach}] $notch_y] \
    -max_density $mouth_density
  create_blockage -region [list [expr {$notch_x - $reach}] $notch_y $notch_x [expr {$notch_y + 2 * $reach}]] \
    -max_density $mouth_density
}
set_routing_layers -signal $signal_layers

# pins
# Ingress and clk_pkt take the notch's two inner edges from the inner corner outward, the output
# stream the west half of the south edge, and the other clocks, resets, pps, the ring and test the
# lower half of the west edge, where the south-west quarter's units sit.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
# Each pin lies inside the die with one end on the edge, on a track of its layer.
proc place_row {names edge along step} {
  upvar notch_x notch_x notch_y notch_y
  upvar horizontal_pin_layer horizontal_layer vertical_pin_layer vertical_layer
  set half_length 0.4
  foreach name $names {
    switch $edge {
      west {
        set layer $horizontal_layer
        set location [list $half_length [expr {round($along / 0.42) * 0.42}]]
      }
      notch_west {
        set layer $horizontal_layer
        set location [list [expr {$notch_x - $half_length}] [expr {round($along / 0.42) * 0.42}]]
      }
      south {
        set layer $vertical_layer
        set location [list [expr {round($along / 0.48) * 0.48}] $half_length]
      }
      notch_south {
        set layer $vertical_layer
        set location [list [expr {round($along / 0.48) * 0.48}] [expr {$notch_y - $half_length}]]
      }
    }
    set size [expr {$layer eq $vertical_layer ? {0.2 0.8} : {0.8 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set along [expr {$along + $step}]
  }
}

set notch_south [port_names {clk_pkt rst_pkt_n s_axis_tvalid s_axis_tlast s_axis_tready}]
set notch_west {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend notch_south "s_axis_tdata\[$bit\]"
  lappend notch_west "s_axis_tdata\[[expr {$bit + 16}]\]"
}
place_row $notch_south notch_south [expr {$notch_x + $corner_offset}] $pin_pitch
place_row $notch_west notch_west [expr {$notch_y + $corner_offset}] $pin_pitch

set south [port_names {m_axis_tvalid m_axis_tuser* m_axis_tdata*}]
place_row $south south [expr {$die_width / 4 - [llength $south] * $pin_pitch / 2}] $pin_pitch

set west_core [port_names {clk_core rst_core_n}]
set west_test [port_names {test_mode scan_en scan_clk scan_in* scan_out*}]
set west_time [port_names {clk_ref rst_ref_n pps}]
set west_ring [port_names {clk_ring rst_ring_n ring_frame_in ring_data_in* ring_frame_out ring_data_out*}]
# A derivative may set where each west row starts, the clock pin's above all.
set west_starts [dict create core [expr {$notch_y - $corner_offset}] test [expr {$notch_y * 0.75}] \
  time [expr {$notch_y * 0.45}] ring [expr {$notch_y * 0.30}]]
if {[info exists west_pin_starts]} {
  set west_starts [dict merge $west_starts $west_pin_starts]
}
place_row $west_core west [dict get $west_starts core] [expr {-$pin_pitch}]
place_row $west_test west [dict get $west_starts test] [expr {-$pin_pitch}]
place_row $west_time west [dict get $west_starts time] [expr {-$pin_pitch}]
place_row $west_ring west [dict get $west_starts ring] [expr {-$pin_pitch}]

# floorplan record
set core_l [expr {$fixed_notch ? [notched_l_area $die_width $die_height] : [core_l_area $die_width $die_height]}]
set record [open $flow_dir/reports/floorplan.rpt w]
puts $record "die_width_um $die_width"
puts $record "die_height_um $die_height"
puts $record "derived_width_um [format %.2f $derived_width]"
puts $record "derived_height_um [format %.2f $derived_height]"
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "core_l_area_um2 [format %.1f $core_l]"
puts $record "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_l}]]"
if {$fixed_notch} {
  puts $record "notch_width_um $notch_width"
  puts $record "notch_height_um $notch_height"
  puts $record "spare_clusters_estimated $spare_clusters"
  puts $record "spare_area_estimated_um2 [format %.1f $spare_area]"
  puts $record "utilization_with_spares [format %.4f [expr {($cell_area + $macro_area + $spare_area) / $core_l}]]"
}
foreach box $channel_sites {
  puts $record "pin_channel [format {%.3f %.3f %.3f %.3f} {*}$box]"
}
close $record

source flow/scan_swap.tcl
source flow/pdn.tcl

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
