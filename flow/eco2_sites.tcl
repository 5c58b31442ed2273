# ECO 2: rows, cells, routed Metal1 and Metal2, and SRAM pins of release 1.1's final database,
# for the choice of spare sites

source flow/settings.tcl
set sites_dir $::env(ECO2_DIR)/sites
file mkdir $sites_dir

read_db $::env(ECO2_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows
set out [open $sites_dir/rows.txt w]
puts $out "# row x y orient site_width sites height (database units, $dbu a micron)"
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $out "[$row getName] $x $y [$row getOrient] [$site getWidth] [$row getSiteCount] [$site getHeight]"
}
close $out

# cells
set out [open $sites_dir/cells.txt w]
puts $out "# instance master type x_low y_low x_high y_high orient"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "[$inst getName] [$master getName] [$master getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
}
close $out

# placement blockages
set out [open $sites_dir/blockages.txt w]
puts $out "# kind x_low y_low x_high y_high"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "[expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

# SRAM pins
# Each signal pin of an SRAM is a point of its pin edge, which the coverage counts too.
set out [open $sites_dir/macro_pins.txt w]
puts $out "# instance pin x y"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      puts $out "[$inst getName] [[$iterm getMTerm] getName] $x $y"
    }
  }
}
close $out

# routed shapes on Metal1 and Metal2
# Signal wires and vias, and the supply grid's vias, whose lower plates sit on the rails.
proc put_via_boxes {out net via x y} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {Metal1 Metal2}} {
      puts $out "$net $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
    }
  }
}

set out [open $sites_dir/metal.txt w]
puts $out "# net layer x_low y_low x_high y_high"
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          put_via_boxes $out $name $via $x $y
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      put_via_boxes $out $name $via $x $y
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer in {Metal1 Metal2}} {
        puts $out "$name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $out
puts "eco2_sites: [llength [$block getRows]] rows, [llength [$block getInsts]] cells"
