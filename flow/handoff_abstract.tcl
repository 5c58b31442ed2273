# Abstract LEF of the final layout

source flow/settings.tcl
read_db $::env(HANDOFF_FROM)/$top.odb
set lef $::env(HANDOFF_DIR)/$top.lef
write_abstract_lef $lef.partial

# outline and notch
# The notch lies between the inner corner of the L and the corner of the box that the L lacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
if {[llength $points] != 6} {
  error "handoff abstract: the outline has [llength $points] corners, an L has 6"
}
set box [$block getDieArea]
set box_xs [list [$box xMin] [$box xMax]]
set box_ys [list [$box yMin] [$box yMax]]
foreach point $points {
  lassign $point x y
  if {$x ni $box_xs && $y ni $box_ys} {
    set inner $point
  }
}
foreach x $box_xs {
  foreach y $box_ys {
    if {[list $x $y] ni $points} {
      set missing [list $x $y]
    }
  }
}
lassign $inner inner_x inner_y
lassign $missing missing_x missing_y
set notch [lmap value [list [expr {min($inner_x, $missing_x)}] [expr {min($inner_y, $missing_y)}] \
  [expr {max($inner_x, $missing_x)}] [expr {max($inner_y, $missing_y)}]] {format %.10g [expr {$value / double($dbu)}]}]
set outline [lmap value [concat {*}$points] {format %.10g [expr {$value / double($dbu)}]}]

# notch opened
# The writer merges shapes across the notch and even blocks it whole on some layers. The chip
# places the packet engine there, so every obstruction is cut back to the L, and the L is given
# on the overlap layer.
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
set source [open $lef.partial r]
set lines {}
set in_obstructions 0
set cut 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
      && $x2 > $notch_x1 && $x1 < $notch_x2 && $y2 > $notch_y1 && $y1 < $notch_y2} {
    incr cut
    set parts {}
    if {$x1 < $notch_x1} {
      lappend parts [list $x1 $y1 $notch_x1 $y2]
    }
    if {$x2 > $notch_x2} {
      lappend parts [list $notch_x2 $y1 $x2 $y2]
    }
    set middle_x1 [expr {max($x1, $notch_x1)}]
    set middle_x2 [expr {min($x2, $notch_x2)}]
    if {$y1 < $notch_y1} {
      lappend parts [list $middle_x1 $y1 $middle_x2 $notch_y1]
    }
    if {$y2 > $notch_y2} {
      lappend parts [list $middle_x1 $notch_y2 $middle_x2 $y2]
    }
    foreach part $parts {
      lappend lines "${indent}RECT  [join $part { }] ;"
    }
    continue
  }
  # a layer left without shapes goes too
  if {[regexp {^\s*(LAYER\s|END\s*$)} $line] && [regexp {^\s*LAYER\s} [lindex $lines end]]} {
    set lines [lrange $lines 0 end-1]
  }
  lappend lines $line
  if {[regexp {^\s*OBS\s*$} $line]} {
    lappend lines "    LAYER OVERLAP ;" "     POLYGON $outline ;"
  }
}
close $source
set target [open $lef w]
puts $target [join $lines \n]
close $target
file delete $lef.partial
puts "handoff abstract: $cut obstructions cut back from the notch $notch"
