# Threshold-voltage ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

# Extract in a child run, because extract_parasitics rewrites the routed wires of the database it
# runs on (see flow/eco.tcl). This stage changes no wire: an SLVT cell and its LVT twin share the
# footprint and every pin shape, so a swap leaves the routing as it is.
if {[info exists ::env(ECO_VT_EXTRACT_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_VT_EXTRACT_SPEF)
  exit
}

set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set spef $::env(OBJECTS_DIR)/5_5_eco_vt.spef
set ::env(ECO_VT_EXTRACT_SPEF) $spef
puts "eco_vt: extracting 5_4_eco.odb in a child run, log 5_5_eco_vt_extract.log"
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] \
  >& $::env(LOG_DIR)/5_5_eco_vt_extract.log
unset ::env(ECO_VT_EXTRACT_SPEF)
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}
file delete $spef

# Take the port budgets from the extracted trees, as sign-off does
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold is repaired to this margin at every scene, and a swap stands only if setup through the cell
# keeps the setup margin at every scene
set hold_margin [expr {$::env(ECO_VT_HOLD_MARGIN) * 1e-12}]
set setup_margin [expr {$::env(ECO_VT_SETUP_MARGIN) * 1e-12}]

proc report_vt {stage} {
  foreach scene [sta::scenes] {
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
    puts "eco_vt: $stage $scene: setup WNS $setup, hold WNS $hold"
  }
}

proc worst_through {pin delay} {
  set worst 1.0
  foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

report_vt before

# Swap SLVT cells on the worst hold path of each endpoint below the margin to their LVT twins
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $master]} {
        continue
      }
      set twin [$db findMaster [regsub {_SL$} $master {_L}]]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      if {[worst_through $pin max] < $setup_margin} {
        $inst swapMaster [$db findMaster $master]
        puts "eco_vt: [$inst getName] kept as $master, setup through it would fall below the margin"
        continue
      }
      puts "eco_vt: [$inst getName] $master -> [$twin getName] for hold at $endpoint"
      incr swapped
      incr changed
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts "eco_vt: $swapped cells swapped"
report_vt after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_vt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_vt.sdc
