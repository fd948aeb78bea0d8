# Outline check against the synthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the site and the reserved-track period of the kit
foreach library [$db getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tech [$db getTech]
set period [expr {4 * [[$tech findLayer M6] getPitch]}]
if {[[$tech findLayer M7] getPitch] * 4 != $period} {
  error "outline: M6 and M7 reserved-track periods differ"
}

# Check the fixed outline: each edge 0.032 um past a whole number of periods
lassign $::env(OUTLINE_DIE_UM) die_width die_height
set margin $::env(OUTLINE_MARGIN_UM)
foreach {edge value} [list width $die_width height $die_height] {
  set remainder [expr {round($value * $dbu) % $period}]
  if {$remainder != round(0.032 * $dbu)} {
    error [format "outline: die %s %.3f um is %d dbu past a period of %d dbu, not 32" $edge $value $remainder $period]
  }
}

# Fit whole sites and an even number of rows inside the margin
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width + 1e-6))}]
set rows [expr {2 * int(floor(($die_height - 2 * $margin) / $row_height / 2 + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Report the utilization that the netlist reaches outside the keep-out
set free_share [expr {1.0 - $::env(KEEPOUT_WIDTH_FRACTION) * $::env(KEEPOUT_HEIGHT_FRACTION)}]
set achieved [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height * $free_share)}]
puts [format "Outline: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "Outline: core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
  $core_width $core_height $sites $rows $die_width $die_height [expr {$die_width * $die_height}] $achieved]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "DIE_AREA := 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "CORE_AREA := %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out [format "OUTLINE_CELL_AREA := %.3f" $cell_area]
puts $out [format "OUTLINE_MACRO_AREA := %.3f" $macro_area]
close $out
