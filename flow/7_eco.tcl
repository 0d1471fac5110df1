# Timing ECO on the routed database, with extracted parasitics
source flow/settings.tcl
set rc_rules {ss_100C_1v60 max ff_n40C_1v95 min}

# Parasitics, one session a corner
# Each corner is extracted with its own rules in a session of its own, and the ECO reads the SPEF of both.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  read_db $build_dir/6_route.odb
  define_corners $corner
  read_liberty $cell_lib($corner)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
  write_spef $build_dir/7_eco_$corner.spef
  exit
}
foreach corner $corners {
  exec env CORNER=$corner openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
}

read_db $build_dir/6_route.odb
read_timing_views
set ::clock_tree_built 1
read_constraints func
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count $threads
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_eco_$corner.spef
}

# Scan paths
# func holds scan_en at 0, so the shift paths from each flop's Q to the next one's SI would get no hold
# repair. The case analysis is lifted for the ECO, which then times them with the func clocks.
unset_case_analysis [get_ports scan_en]

proc hold_summary {stage} {
  global report_dir corners
  set summary [open $report_dir/${stage}_hold.txt w]
  foreach corner $corners {
    set worst [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set failing [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    set line [format "%-13s hold wns %8.3f ns  failing %6d" $corner $wns $failing]
    puts "$stage: $line"
    puts $summary $line
  }
  close $summary
}
report_timing_summary 7_eco_before
hold_summary 7_eco_before

# Repair
# Unchanged cells are locked while the new and resized ones are legalized, and placed again after.
set block [ord::get_db_block]
set routing_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -hold_margin 0.03 -repair_tns 100 -max_utilization 75

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Routing again
# An incremental detailed route on this database stopped with DRT-1231 (a pin without access point) on
# a net that the ECO had not touched, so every signal wire is drawn again from a new global route.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_iterations 20 -congestion_report_file $report_dir/7_eco_congestion.rpt -allow_congestion

# Detailed route and antennas
# Each antenna round reroutes the nets that it changes. Four rounds are allowed here, since this is the
# last routing before sign-off.
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
for {set round 0} {$round < 4 && [check_antennas -report_file $report_dir/7_eco_antennas.txt]} {incr round} {
  repair_antennas -ratio_margin 30 -allow_congestion
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/7_eco_antennas.txt

# Filler
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Reports on global-route parasitics of the new routing
estimate_parasitics -global_routing
report_timing_summary 7_eco_after
hold_summary 7_eco_after
report_design_area

write_db $build_dir/7_eco.odb
