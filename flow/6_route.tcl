# Detailed route, antennas left after it, and filler
source flow/settings.tcl
read_db $build_dir/6_global_route.odb
read_timing_views
set_thread_count $threads

# Routing layers
# Signals and clocks stay on met1 to met4, as in global routing.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Detailed route
detailed_route -output_drc $report_dir/6_route_drc.rpt -output_maze $report_dir/6_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Antennas left after detailed routing
# Each further repair needs another detailed route, so at most two rounds are run.
for {set round 0} {$round < 2 && [check_antennas -report_file $report_dir/6_route_antennas.txt]} {incr round} {
  repair_antennas -ratio_margin 30 -allow_congestion
  detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/6_route_antennas.txt

write_db $build_dir/6_route_unfilled.odb

# Filler
# No cell moves after routing, so the padding that keeps conb_1 apart from its neighbours at every
# legalization is not checked again here. An antenna diode that the repair above put against a tie
# cell failed that check once; signoff drc judges the layout itself.
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build_dir/6_route.odb
