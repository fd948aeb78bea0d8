# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
  load_design 5_4_eco_grt.odb 5_route.sdc
} else {
  load_design 5_3_fillcell.odb 5_route.sdc
}

# Extract the routed input in a child run of this script. extract_parasitics rewrites every routed
# wire of the database it runs on into ordered form and drops the detailed router's patch
# rectangles, after which the router finds the old wiring broken everywhere. The stage therefore
# never routes or writes a database that it has extracted.
if {[info exists ::env(ECO_EXTRACT_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
if {![info exists ::env(ECO_START_TIME)]} {
  set ::env(ECO_START_TIME) [clock seconds]
}

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::env(ECO_START_TIME)) / 60.0}]]
}

# Keep the trunk rule that detailed routing used
namespace eval ::rules {}
set ::rules::assign_trunk_rule 1
source $::env(PROJECT_ROOT)/flow/rules.tcl
set_propagated_clock [all_clocks]

# Extraction and reports
define_process_corner -ext_model_index 0 X

# The kit has one set of extraction rules, so sign-off reads the same parasitics into its slow and
# its fast corner. Each corner gets its own read_spef here too: one read would leave the other corner
# on estimates.
proc read_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  file delete $spef
}

proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  read_parasitics $spef
}

# Port budgets count from the mean register arrival of each clock. The loaded SDC keeps the reference
# registers that the tree step chose on placement estimates, while sign-off chooses them on the extracted
# wires, so the constraints are read again once the parasitics are in.
proc renew_port_budgets {} {
  set ::clock_tree_built 1
  array unset ::clock_arrival::chosen
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "eco: port budget reference [lindex [split $key ,] 0] at [lindex [split $key ,] 1]"
  }
}

proc count_violators {scene check} {
  set report $::env(REPORTS_DIR)/5_4_eco_check.rpt
  report_check_types -scenes $scene $check -violators > $report
  set stream [open $report]
  set count [regexp -all {VIOLATED} [read $stream]]
  close $stream
  return $count
}

proc report_eco {stage} {
  foreach scene [sta::scenes] {
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
    set setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
    set hold_tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]
    puts "eco: $stage $scene: setup WNS $setup TNS $setup_tns, hold WNS $hold TNS $hold_tns,\
      [count_violators $scene -max_slew] slew, [count_violators $scene -max_capacitance] capacitance,\
      [count_violators $scene -max_fanout] fanout violations ([elapsed])"
  }
}

proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set code {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

# Route attempt, run as a child of this script on the repaired database. A detailed_route that stops
# keeps its markers in the session, and a second one in the same session counts them to the end as
# violations that it cannot find, so every attempt gets a process of its own.
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
  set attempt $::env(ECO_ROUTE_ATTEMPT)

  # In its first three iterations the router keeps every net that still has wires and routes only
  # the others. Later iterations repair violations and can move old wires next to them.
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }

  # The router can stop with DRT-1231 (a pin without an access point inside its routing window) on a
  # net that was not touched. Take that net's wires off too and leave it to the next attempt.
  set route_log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
  file delete $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  puts "eco: detailed route, attempt $attempt of $::env(ECO_ROUTE_ATTEMPTS) ([elapsed])"
  if {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    set stream [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![llength $pins]} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: DRT-1231 on $pin, wires of [$net getName] taken off"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
    exit 3
  }
  puts "eco: detailed route done ([elapsed])"

  # Stop on violations or open nets that the router left, so that no stage after this one reads them
  set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  set routed [design_is_routed]
  puts "eco: $violations routing violations left, [expr {$routed ? {no} : {some}}] nets open"
  if {$violations > 0 || !$routed} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "eco: detailed route left $violations violations (5_4_eco_drc.rpt)[expr {$routed ? {} : { and open nets}}]"
  }

  # Fill the rows again and tie the new cells to the grid
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Check that the trunks kept their rule. Their wires are judged by the rules report on the final
  # database: the router writes every net's wire anew, in another order, so comparing the encoded
  # wires of before and after (as an earlier draft did) reports every trunk net as changed.
  set trunks_changed 0
  foreach net $::rules::trunks {
    if {[$net getNonDefaultRule] ne $::rules::ndr} {
      incr trunks_changed
      puts "eco: trunk net [$net getName] lost its rule"
    }
  }
  puts "eco: $trunks_changed of [llength $::rules::trunks] trunk nets lost their rule"

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  # Figures on the new wires. The database is already written, so a failed extraction costs only the
  # figures.
  if {[catch {extract_and_read 5_4_eco_after} message]} {
    puts "eco: extraction after routing failed, $message"
  } else {
    renew_port_budgets
    report_eco after
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }
  exit
}

# Extract the input database in a child run
set spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
set ::env(ECO_EXTRACT_SPEF) $spef
puts "eco: extracting 5_3_fillcell.odb in a child run, log 5_4_eco_extract.log"
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] \
  >& $::env(LOG_DIR)/5_4_eco_extract.log
unset ::env(ECO_EXTRACT_SPEF)
read_parasitics $spef
renew_port_budgets
report_eco before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Take the fillers out, so that new cells find room
remove_fillers

# State before repair
proc master_shape {master} {
  set name [$master getName]
  if {![info exists ::master_shapes($name)]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::master_shapes($name) [lsort $shape]
  }
  return $::master_shapes($name)
}

# A cell that kept its place, orientation and pin shapes keeps its wires, so a threshold voltage swap
# on a footprint of the same layout leaves the routing alone
proc instance_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [master_shape [$inst getMaster]]]
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

set old_states [dict create]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_states [$inst getName] [instance_state $inst]
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_terms [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set old_terms [$net getName] [net_terms $net]
}

set trunk_wires [dict create]
foreach net $::rules::trunks {
  dict set trunk_wires [$net getName] [wire_code $net]
}
puts "eco: state of [dict size $old_states] cells and [dict size $old_terms] nets recorded ([elapsed])"

# Move the listed cells onto their nearest VSS strap on M5. They stand at a row end beside a macro, past
# the last strap, where their current crosses the thin M1 and M2 rails to it. Legalization places them
# with the repaired cells, and their nets are routed again.
set vss_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend vss_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
set strap_moves [dict create]
foreach name [split $::env(ECO_STRAP_CELLS) ,] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to move onto a strap"
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest {}
  foreach strap $vss_straps {
    lassign $strap x bottom top
    if {$bottom > [$box yMin] || $top < [$box yMax]} continue
    if {$nearest eq {} || abs($x - $center) < abs($nearest - $center)} {
      set nearest $x
    }
  }
  if {$nearest eq {}} {
    error "eco: no VSS strap on M5 crosses $name"
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $nearest - $center}] $y
  dict set strap_moves $name 1
  set dbu [$block getDbUnitsPerMicron]
  puts "eco: $name moved by [format %.2f [expr {double($nearest - $center) / $dbu}]] um onto the VSS strap at\
    x [format %.3f [expr {double($nearest) / $dbu}]] um"
}

# Repair slew and capacitance, then setup
repair_design_helper

# Slew that repair_design leaves at the far end of a long net. On the extracted wires of full_pass_5, the
# test enable net of the W queue's gate copies (a BUFx24 with 87 loads) reached its farthest SE pins at up
# to 0.327 ns at FF, against 0.32 ns, from 16 ps at the driver; repair_design sees the net's driver slew and
# leaves it. Each net with such pins gets one buffer, placed among its far loads, which drives the loads
# whose slew is within a quarter of the limit.
proc slew_violators {scene} {
  set report $::env(REPORTS_DIR)/5_4_eco_check.rpt
  report_check_types -scenes $scene -max_slew -violators > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins $pin $limit
    }
  }
  close $stream
  return $pins
}

proc repair_far_loads {} {
  set limits [dict create]
  foreach scene [sta::scenes] {
    foreach {name limit} [slew_violators $scene] {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input"} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $limits $net] || $limit < [dict get $limits $net]} {
        dict set limits $net $limit
      }
    }
  }
  set added 0
  dict for {net limit} $limits {
    set loads {}
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {[get_property $pin slew_max] > 0.75 * $limit} {
        lappend loads $pin
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $loads]} continue
    set count [llength $loads]
    set x [expr {[tcl::mathop::+ {*}$xs] / $count / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / $count / 1000.0}]
    incr added
    insert_buffer -buffer_cell $::env(ECO_FAR_LOAD_BUFFER) -net [get_nets $net] -load_pins $loads \
      -location [list $x $y] -buffer_name eco_far_load_$added -net_name eco_far_load_net_$added
    puts "eco: net $net, buffer eco_far_load_$added at ([format %.1f $x], [format %.1f $y]) drives $count loads\
      whose slew is over 75% of [format %.1f $limit]"
  }
  puts "eco: $added far-load buffers on nets with slew violations left after repair_design"
}
repair_far_loads
repair_timing_helper -setup

# Free the delay cells for hold repair only, as the clock tree step does
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold

# Repair once more where hold repair left endpoints behind (RSZ-0064)
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene min] < 0} {
    puts "eco: hold misses left at $scene, second hold round"
    repair_timing_helper -hold
    break
  }
}
set_dont_use $delay_cells
report_eco repaired

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name]
      && [dict get $old_masters $name] eq [[$inst getMaster] getName] && ![dict exists $strap_moves $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Count the cells that repair added or changed
set added [dict create]
set resized 0
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_states $name]} {
    regexp {^[A-Z]+} [[$inst getMaster] getName] kind
    dict incr added $kind
    dict set changed_cells $name 1
    continue
  }
  if {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $old_states $name] ne [instance_state $inst]} {
    dict set changed_cells $name 1
  }
}
set removed 0
foreach name [dict keys $old_states] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: cells added $added, $resized resized, $removed removed, [dict size $changed_cells] moved or changed in shape"

# Take the wires off every net whose pins changed, moved or changed shape
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $old_terms $name] || [dict get $old_terms $name] ne [net_terms $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set trunks_touched 0
foreach name $rerouted {
  if {[dict exists $trunk_wires $name]} {
    incr trunks_touched
  }
}
puts "eco: [llength $rerouted] nets lose their wires, $trunks_touched of them trunk nets ([elapsed])"

# Global route the nets without wires. A plain global route leaves every net that still has wires,
# and its guides, as they are. The incremental mode is not used because it takes the wires off every
# net of a resized cell, threshold voltage swaps included. Congestion is allowed so that an overflow
# left among the old wires does not stop the stage, since the detailed router can still resolve it.
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unwired
  }
}
puts "eco: $unwired nets of two or more pins without wires before detailed routing ([elapsed])"

# Hand the repaired database to the route attempts
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# Route in child runs, one an attempt
set attempts $::env(ECO_ROUTE_ATTEMPTS)
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set ::env(ECO_ROUTE_ATTEMPT) $attempt
  if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] \
    >@ stdout 2>@ stderr} message options]} {
    break
  }
  lassign [dict get $options -errorcode] kind process status
  if {$kind ne "CHILDSTATUS" || $status != 3 || $attempt == $attempts} {
    error "eco: route attempt $attempt failed: $message"
  }
}
puts "eco: done ([elapsed])"
