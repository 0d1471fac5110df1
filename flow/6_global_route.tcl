# Global route, timing repair on its parasitics and antennas
source flow/settings.tcl
read_db $build_dir/5_cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints func
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count $threads

# Routing layers
# Signals and clocks stay on met1 to met4, since met5 carries only the supply straps.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Layer adjustments
# Reserving part of met1 and met2 for pin access keeps detailed routing short. They are set here
# rather than before placement, so that the placer does not inflate cells for them.
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slew and capacitance repair on the placement estimate
# The tree stage stitched the scan chains again, and the repair after global routing below only
# resized the long scan and bus nets that this left (2.5 ns of slew on net4746 once routed), so they
# are buffered first. Clock nets are left to the tree. In the tree stage's own session, after the
# chains were stitched, repair_design crashed (signal 11 in repairDriver).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement

# Global route
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
pin_access
file delete -force $report_dir/6_route_congestion.rpt $report_dir/6_route_congestion_repair.rpt
global_route -congestion_iterations 20 -congestion_report_file $report_dir/6_route_congestion.rpt -allow_congestion -verbose

# Overflow check
# The global router gives the cell row that holds an SRAM's pin edge no vertical capacity, although
# the macro's met4 pins end in it, so cells along those edges report an overflow of one or two. Those
# are left to the detailed router, as are up to 80 cells elsewhere; more than that stops the run. The
# report lists cells whose overflow the router's later iterations went on to clear: 57 cells of one
# track each, with none left in its final table, in the run record Stop, disable and video FIFO repairs.
proc overflow_outside_macros {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {7 * $dbu}]
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set text [read $file]
  close $file
  set outside 0
  set inside 0
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set near 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x2 * $dbu >= [$box xMin] - $margin && $x1 * $dbu <= [$box xMax] + $margin &&
          $y2 * $dbu >= [$box yMin] - $margin && $y1 * $dbu <= [$box yMax] + $margin} {
        set near 1
        break
      }
    }
    incr [expr {$near ? "inside" : "outside"}]
  }
  puts "global route: $inside overflow cells at SRAM edges, $outside elsewhere"
  return $outside
}
set overflow_allowance 80
if {[overflow_outside_macros $report_dir/6_route_congestion.rpt] > $overflow_allowance} {
  error "global route overflows away from the SRAM edges"
}
estimate_parasitics -global_routing
report_timing_summary 6_global_route

# Timing repair on global route parasitics
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_route_congestion_repair.rpt -allow_congestion
if {[overflow_outside_macros $report_dir/6_route_congestion_repair.rpt] > $overflow_allowance} {
  error "global route after repair overflows away from the SRAM edges"
}
estimate_parasitics -global_routing
report_timing_summary 6_global_route_repaired

# Clock balance on the global route of every net
# The tree stage balanced smp_clk on a global route of the clock nets alone, which does not see the
# detours that the signal nets force around the macros. Here the tree is balanced both ways on this
# global route (flow/clock_balance.tcl), timed with the clock rule's wire values, in up to two rounds,
# each with an incremental route of the nets it changed; a round that changes nothing ends them. A
# last plan on the new route is reported and not applied. Only the new delay cells are legalized, so
# that no other cell moves and its nets keep their route. The balance comes after the timing repair, since
# repair_design stopped with EST-0104 (inconsistent parasitics state) after these incremental routes,
# and the ECO repairs timing on the balanced tree.
source flow/clock_balance.tcl
set_propagated_clock [all_clocks]
for {set round 0} {$round < 2} {incr round} {
  set placed [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set_clock_wire_estimates
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
  lassign [balance_smp_clk gr_balance_$round sky130_fd_sc_hd__clkbuf_2 "" "" $balance_overshoot] added removed latest target low high
  set_wire_estimates
  if {$added || $removed} {
    apply_clock_rule
    legalize_new_cells $placed
  }
  global_route -end_incremental -allow_congestion
  if {!$added && !$removed} break
}
set_clock_wire_estimates
estimate_parasitics -global_routing
report_clock_latency -digits 3
balance_smp_clk gr_balance_check sky130_fd_sc_hd__clkbuf_2 "" "" $balance_overshoot 0
set_wire_estimates
estimate_parasitics -global_routing
report_timing_summary 6_global_route_balanced

# Antennas
# The SRAM inputs carry an antenna gate area from their run-time LEF, so nets into them are judged too.
# The repair reroutes the nets that it changes, and without -allow_congestion it stops on the overflow
# at the SRAM edges (GRT-0232).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
write_db $build_dir/6_global_route.odb

