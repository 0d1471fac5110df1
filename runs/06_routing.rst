Routing
=======

flow/6_route.tcl routes signals and clocks on met1 to met4 with layer adjustments of 0.45,
0.35, 0.10 and 0.10, repairs design and timing on global-route parasitics at both corners,
adds antenna diodes and then routes in detail. The runs below start from the clock tree of
the stage 5 database of 18:29 (runs/05_clock_tree.rst, last row).

Overflow at the SRAM edges
--------------------------

The first global route, on the placement without repair, did not converge in 50 rounds
and stopped::

    met2            825105        161631           19.59%             0 /  1 /  9
    met3            858307        116268           13.55%             3 /  0 / 30
    met4            582732         52506            9.01%             0 /  1 /  4
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 12 cells in the congestion report lay in the cell row that holds the top
edge of u_delay_0 or u_delay_1, on a read data net::

    violation type: Vertical congestion
        srcs: net:u_delay_1.port1_data\[31\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (2194.2000, 1304.1000) - (2201.1000, 1311.0000) on Layer -

The macros' top edges sit 0.8 um above a multiple of 6.9 um, as the floorplan places them,
and their dout1 pins on met4 end in that row, to which the router gives no vertical
capacity. Neither the fifty rounds nor a grid origin moved by half a cell (-grid_origin 0
3450, ten rounds, nine cells left) removed them. On the stage 5 database the first global route left 88 overflow in 55
such cells, along the delay lines and the south row, and none elsewhere.

Fix
---

Global routing now runs with -allow_congestion, and the script reads the congestion
report: an overflow cell within one cell row of an SRAM is left to the detailed router, and
any other stops the run. The detailed router's violation count is the check that this
holds.

Figures
-------

===============================  ===========  ===========  =======  ======================
step (stage 5 database, ss)      smp_clk WNS  smp_clk TNS  failing  overflow
===============================  ===========  ===========  =======  ======================
after the tree and repair        -1.560 ns    -3.952 ns    4        not routed
global route                     -1.004 ns    -2.524 ns    3        88 (all at SRAM edges)
after repair at global route     -0.091 ns    -0.158 ns    2
===============================  ===========  ===========  =======  ======================

pclk, vclk and dac_clk kept 15.5, 7.5 and 0.8 ns of setup slack. Repair at global route
resized 158 gates for 214 slew and 22 capacitance misses, removed 31 and added 33
buffers for setup, and added 13 hold buffers. Antenna repair found 1,105 violations and
inserted 3,315 diodes.

Antenna repair
--------------

The first complete pass stopped in antenna repair, 18 minutes after it had inserted the
first diodes, while the router rerouted the nets that it had changed::

    [INFO GRT-0015] Inserted 3315 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental route inside repair_antennas does not inherit -allow_congestion and meets
the same overflow at the SRAM edges, so repair_antennas now gets -allow_congestion too. With
it the five rounds took about five minutes:

=====  ==========  =======  ======
round  violations  jumpers  diodes
=====  ==========  =======  ======
1      1,105       404      3,315
2      63          17       151
3      19          2        40
4      5           0        12
5      4           0        12
=====  ==========  =======  ======

That pass then stopped at the detailed router, which no longer takes layer limits of its
own::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The flags are gone, and the global-route database is now written before detailed routing
(6_global_route.odb), so that a failure there costs no second global route. The third pass
had not finished detailed routing when this record was written, so no detailed-route
figure, DRC count or routed timing exists yet.

Detailed route of the trial database
------------------------------------

flow/6_route.tcl as committed at 5df8086 was run to the end on the same trial copy of the
18:29 stage 5 database after its clock tree (6 threads, 48 minutes from global route to
filler). The detailed router's violations went from 29,714 after the first iteration to
0, and the two antenna rounds after it ended with none::

    [INFO DRT-0199]   Number of violations = 29714.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO DPL-0001] Placed 492469 filler instances.

Routed timing, parasitic extraction, GDS and the sign-off checks were not run on it. The
database is a trial of the routing script only: it comes from an older netlist and a tree
that misses its insertion and skew targets, so its result is not the design's.

Channel between the delay lines
-------------------------------

The first run with the delay lines 60 um apart (runs/07_delay_macros.rst) overflowed by
9,395 in global routing, in 5,709 cells around the two macros and the channel between
them::

    met1            753353        178896           23.75%             7 /  1 / 4279
    met2            824721        224760           27.25%             1 / 10 / 4193
    ...
    Total          3018233        587609           19.47%            13 / 16 / 9395

The placer had filled the channel with transform logic and repair buffers (a butterfly
flip-flop at x = 1,642 um, wire buffers at 1,671 and 1,680 um), and the nets between them
and the logic above and below the pair were routed across the macros, where the horizontal
layers have no capacity. The floorplan now puts a soft placement blockage over that
channel too. Each variant below was placed and its tree built from scratch, then globally
routed without repair (the gr_only runs of 23:25).

=========================================  ==============  ===================  ====================
delay lines                                total overflow  cells off the SRAMs  smp_clk after repair
=========================================  ==============  ===================  ====================
60 um apart, no blockage (stage 6 log)     9,395           most                 not repaired
60 um apart, soft blockage in the channel  199             23                   +0.063 ns
120 um apart, soft blockage                117             16                   +0.005 ns
=========================================  ==============  ===================  ====================

The 60 um variant is kept for its timing. Its cells away from the SRAM edges lie at the east
pins (x = 3,264 to 3,284 um, y = 1,138 to 1,235 um), where the DAC output registers are
placed, and two just above the delay lines. flow/6_route.tcl now leaves up to 50 such
cells to the detailed router instead of stopping.
