# Before the final report

# The platform gives M8 and M9 no resistance, which stops the drop analysis; take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Tie the supply pins of every cell added since the floorplan: tree, repair, hold and filler cells
global_connect

# Take off M5 supply straps that reach nothing. A macro grid's edge strap that crosses no macro pin
# loses its only stacks where the rules script clears the pads near reserved tracks, and the drop
# analysis stops on it (PSM-0069).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set via_bins [dict create]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M5" ni $layers} continue
        for {set bin [expr {[$box xMin] / $dbu}]} {$bin <= [$box xMax] / $dbu} {incr bin} {
          dict lappend via_bins $bin [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps $box
      }
    }
  }
  set removed 0
  foreach box $straps {
    set connected 0
    for {set bin [expr {[$box xMin] / $dbu}]} {$bin <= [$box xMax] / $dbu && !$connected} {incr bin} {
      if {![dict exists $via_bins $bin]} continue
      foreach span [dict get $via_bins $bin] {
        lassign $span x1 x2 y1 y2
        if {$x1 <= [$box xMax] && $x2 >= [$box xMin] && $y1 <= [$box yMax] && $y2 >= [$box yMin]} {
          set connected 1
          break
        }
      }
    }
    if {!$connected} {
      puts [format "final: %s M5 strap at x %.3f, y %.3f to %.3f um reaches nothing, taken off" $net_name \
        [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box yMax]) / $dbu}]]
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "final: $net_name has [llength $straps] M5 strap shapes, $removed taken off"
}
