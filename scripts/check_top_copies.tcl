# Four copies in a top

set lef_path $::env(ABSTRACT_LEF)
set handoff $::env(HANDOFF_DIR)
foreach path [list $::env(TECH_LEF) $lef_path $::env(MAKE_TRACKS)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "top_copies: FAIL missing input $path"
  }
}

# Read the kit and the abstract
puts "top_copies: reading $lef_path"
read_lef $::env(TECH_LEF)
read_lef $lef_path
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster elvan_d2d]
if {$master eq "NULL"} {
  error "top_copies: FAIL $lef_path holds no macro elvan_d2d"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
puts "top_copies: elvan_d2d is [microns $width] x [microns $height] um"

# Check the Liberty models against the abstract's pins
set failures {}
foreach corner {slow typical fast} {
  set lib_path $handoff/elvan_d2d_$corner.lib
  if {![file isfile $lib_path]} {
    error "top_copies: FAIL missing input $lib_path"
  }
  read_liberty $lib_path
  set cell [[sta::find_liberty elvan_d2d_$corner] find_liberty_cell elvan_d2d]
  set missing {}
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signals
    if {[$cell find_liberty_port [$mterm getName]] eq "NULL"} {
      lappend missing [$mterm getName]
    }
  }
  if {[llength $missing]} {
    lappend failures "$corner model lacks [llength $missing] pins of the abstract, for example [lrange $missing 0 4]"
  }
  puts "top_copies: elvan_d2d_$corner has [expr {$signals - [llength $missing]}] of the $signals signal pins"
}

# Create the top with the kit's tracks
set placement_grid [expr {round(0.768 * $dbu)}]
set margin [expr {14 * $placement_grid}]
set column [expr {(($margin + $width + $margin + $placement_grid - 1) / $placement_grid) * $placement_grid}]
set row [expr {(($margin + $height + $margin + $placement_grid - 1) / $placement_grid) * $placement_grid}]
set chip [odb::dbChip_create $db $tech top]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::new_Rect 0 0 [expr {$column + $width + $margin}] [expr {$row + $height + $margin}]]
source $::env(MAKE_TRACKS)
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set axis($name) y
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set axis($name) x
  }
  set track_origin($name) $origin
  set track_step($name) $step
  puts "top_copies: kit $name tracks at [microns $origin] + [microns $step]k um in $axis($name)"
}

# Place the copies on the 0.768 um grid
set copies [list \
  R0 [list $margin $margin] \
  MY [list $column $margin] \
  MX [list $margin $row] \
  R180 [list $column $row]]
foreach {orient location} $copies {
  set inst [odb::dbInst_create $block $master u_copy_[string tolower $orient]]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "top_copies: $orient copy at ([microns [$box xMin]], [microns [$box yMin]]) um"
}

# Find the reserved tracks of M6 and M7, the openings between the abstract's obstruction stripes
foreach name {M6 M7} {
  set spans {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $name} continue
    if {$axis($name) eq "y"} {
      lappend spans [list [$box yMin] [$box yMax]]
    } else {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $spans] < 2} {
    error "top_copies: FAIL the abstract has [llength $spans] $name obstructions, no reserved tracks to check"
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  set edge [expr {$axis($name) eq "y" ? $height : $width}]
  set previous 0
  foreach span $spans {
    lassign $span low high
    if {$low > $previous} {
      lappend gaps [list $previous $low]
    }
    set previous [expr {max($previous, $high)}]
  }
  if {$previous < $edge} {
    lappend gaps [list $previous $edge]
  }

  # Take the opening width from the inner gaps, since a gap at the edge is cut short
  set inner [lmap gap $gaps {
    lassign $gap low high
    if {$low == 0 || $high == $edge} continue
    expr {$high - $low}
  }]
  set opening [lindex [lsort -integer $inner] end]
  set reserved($name) {}
  foreach gap $gaps {
    lassign $gap low high
    if {$low == 0} {
      lappend reserved($name) [expr {$high - $opening / 2}]
    } elseif {$high == $edge} {
      lappend reserved($name) [expr {$low + $opening / 2}]
    } else {
      lappend reserved($name) [expr {($low + $high) / 2}]
    }
  }
  puts "top_copies: abstract leaves [llength $reserved($name)] reserved $name tracks open,\
    [microns $opening] um wide"
}

# Check every copy's reserved tracks against the kit's grid and a common reserved phase
set phases {}
foreach inst [$block getInsts] {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  foreach name {M6 M7} {
    set mirrored [expr {$axis($name) eq "y" ? $orient in {MX R180} : $orient in {MY R180}}]
    set start [expr {$axis($name) eq "y" ? [$box yMin] : [$box xMin]}]
    set period [expr {4 * $track_step($name)}]
    set off 0
    set first ""
    foreach centre $reserved($name) {
      set position [expr {$mirrored ? $start + ($axis($name) eq "y" ? $height : $width) - $centre : $start + $centre}]
      set residue [expr {($position - $track_origin($name)) % $track_step($name)}]
      if {$residue != 0} {
        incr off
        if {$first eq ""} {
          set first "[microns $position] um, [microns $residue] um past a kit track"
        }
      }
      dict set phases $name [expr {($position - $track_origin($name)) % $period}] 1
    }
    if {$off} {
      lappend failures "$orient copy has $off of [llength $reserved($name)] reserved $name tracks off the kit grid,\
        first at $axis($name) = $first"
    }
    puts "top_copies: $orient copy, $name reserved tracks off the kit grid: $off"
  }
}
foreach name {M6 M7} {
  set found [lsort -integer [dict keys [dict get $phases $name]]]
  if {[llength $found] != 1} {
    lappend failures "the copies' reserved $name tracks take [llength $found] phases of the 4-track period,\
      [lmap phase $found {microns $phase}] um past the kit origin"
  } else {
    puts "top_copies: every copy's reserved $name tracks lie [microns [lindex $found 0]] um past a 4-track period"
  }
}

# Check the M4 and M5 pins: on the kit's tracks, or at 0.004 um past a multiple of 0.048 um where mirrored
set mirrored_position [expr {round(0.004 * $dbu)}]
foreach inst [$block getInsts] {
  set orient [$inst getOrient]
  foreach name {M4 M5} {
    set mirrored [expr {$axis($name) eq "y" ? $orient in {MX R180} : $orient in {MY R180}}]
    set expected [expr {$mirrored ? ($mirrored_position - $track_origin($name)) % $track_step($name) : 0}]
    set count 0
    set wrong 0
    set first ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set layer ""
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [[$shape getTechLayer] getName]
        }
      }
      if {$layer ne $name} continue
      incr count
      set pin_box [$iterm getBBox]
      if {$axis($name) eq "y"} {
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
      set residue [expr {($centre - $track_origin($name)) % $track_step($name)}]
      if {$residue != $expected} {
        incr wrong
        if {$first eq ""} {
          set first "[$mterm getName] at $axis($name) = [microns $centre] um, [microns $residue] um past a kit track"
        }
      }
    }
    set where [expr {$mirrored ? "at [microns $mirrored_position] + [microns $track_step($name)]k um" : "on the kit's tracks"}]
    if {$wrong} {
      lappend failures "$orient copy has $wrong of $count $name pins not $where, first $first"
    }
    puts "top_copies: $orient copy, $count $name pins, [expr {$count - $wrong}] $where"
  }
}

# Report
foreach failure $failures {
  puts "top_copies: FAIL $failure"
}
if {[llength $failures]} {
  error "top_copies: [llength $failures] failures"
}
puts "top_copies: PASS four copies keep their reserved tracks on the kit grid and their pins where stated"
