# Clock trees

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_ROOT)/flow/rules.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5: the platform's clock default of 51 ohm/um is nearly three times M5's. Against
# the extracted third full pass, M5 also gave the smallest spread of register arrival errors. A uniformly
# higher value matched that pass's skew but put the error on the M6 and M7 trunks instead.
set_wire_rc -clock -layer M5

# Keep inverted clock branches next to their registers
repair_clock_inverters

# Give each local group of a spread gate's registers its own copy of the gate, then legalize the copies
source $::env(PROJECT_ROOT)/flow/clone_gates.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(PROJECT_ROOT)/flow/rules.tcl
detailed_placement

# Build the three trees, trunks without a tool rule: the trunk rule follows below
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_EXTRA_ARGS)

# Split clock wires longer than 50 um. Before the gates were copied, each W queue entry's gated tree spanned
# the whole queue, and in the third full pass its leaf wires were routed up to 150 um long, with 117 ps of
# slew at the register pins that the placement estimate does not show. Keep SLVT out of the tree, since mixed thresholds move skew
# between corners.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_clock_nets -max_wire_length 50
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)

# Pull receive-clock buffers that landed outside the receive region back into it
proc clock_cells {root_net} {
  set found {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      if {$inst in $found} continue
      lappend found $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

set region_box [odb::dbStringProperty_find $block rx_lane_fence]
if {$region_box eq "NULL"} {
  error "cts: the receive region's box is missing from the database"
}
lassign [$region_box getValue] x_min y_min x_max y_max
set moved 0
set rx_cells [clock_cells [[$block findBTerm rx_clk] getNet]]
foreach inst $rx_cells {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr {min(max($x, $x_min), $x_max - $width)}]
  set new_y [expr {min(max($y, $y_min), $y_max - $height)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "cts: rx_clk tree has [llength $rx_cells] buffers, $moved moved into the receive region"

# Legalize before timing the trees
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(PROJECT_ROOT)/flow/rules.tcl
detailed_placement
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Switch the port budgets over to the built trees
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split the leaf nets whose register pins come near the clock slew limit. Leaf wires are routed on
# M2 and M3, and one routed leaf read 67.8 ps at the typical corner where the M5 estimate gave 54 ps
# at the slow one.
source $::env(PROJECT_ROOT)/flow/port_registers.tcl
::leaves::repair $::env(CTS_LEAF_SLEW_PS)
detailed_placement
estimate_parasitics -placement

# Even out the gated branches
source $::env(PROJECT_ROOT)/flow/balance_clocks.tcl

# Delay the port registers that end early. Balancing delays whole branches up to the latest register,
# and a branch that stays early can hold port registers 60 ps before their clock's mean.
set port_registers [::leaves::port_registers]
::leaves::report_ports $port_registers
foreach pass {1 2} {
  ::leaves::align_ports $port_registers $::env(CTS_PORT_MARGIN_PS) [lindex $::env(CTS_BALANCE_STEPS_PS) end]
  detailed_placement
  estimate_parasitics -placement
  ::leaves::report_ports $port_registers
}
::leaves::repair $::env(CTS_LEAF_SLEW_PS)
detailed_placement
estimate_parasitics -placement

# Delay cfg_clk at its root until its mean register arrival matches core_clk's, so that the
# synchronous paths between the two see no more skew than either tree has inside
proc insert_root_buffer {port_name master_name index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }
  set new_net [odb::dbNet_create $block "${port_name}_delay_$index"]
  $new_net setSigType CLOCK
  foreach iterm $loads {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    $iterm disconnect
    [$inst findITerm [$mterm getName]] connect $new_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${port_name}_delay_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  set first [[lindex $loads 0] getInst]
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
}

set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
puts [format "cts: mean register arrival at the slow corner, core_clk %.1f ps, cfg_clk %.1f ps before matching" \
  $core_mean $cfg_mean]
set added 0
set step 0.0
while {$core_mean - $cfg_mean > $::env(CTS_MATCH_STEP_PS) && $added < 24} {
  # Measure one buffer first, then add the rest that the gap calls for in one pass
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int(($core_mean - $cfg_mean) / $step))}]
  }
  set before $cfg_mean
  for {set i 0} {$i < $count} {incr i} {
    insert_root_buffer cfg_clk $::env(CTS_DELAY_BUFFER) $added
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk slow]
  set step [expr {($cfg_mean - $before) / $count}]
}
puts [format "cts: %d delay buffers at the cfg_clk root, mean arrival core_clk %.1f ps, cfg_clk %.1f ps, offset %.1f ps" \
  $added $core_mean $cfg_mean [expr {$cfg_mean - $core_mean}]]

# Port budgets again, against the matched trees
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Regroup the scan chains along the tree, then the trunk nets as the tree now stands
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/rules.tcl

# Repair setup and hold on the propagated trees
repair_design_helper
repair_timing_helper -setup

# Free the delay cells for hold repair only. The platform bars every *xp* cell, and BUFx2 then serves as the
# hold buffer: 11 ps at the fast corner for 0.073 um2, against 29 ps for 0.102 um2 in HB4xp67, so the second
# full pass spent 7,409 buffers on 4,749 endpoints, most of them in rows that were already full.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Tie the supply pins of the tree, repair and hold cells, so that every later database has its grid whole
global_connect

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
