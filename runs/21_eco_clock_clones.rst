ECO clock clones placed midway
==============================

The run record Wire estimates fitted to extraction ended with three slew pins over the
limit at ss_100C_1v60 (0.509 ns against 0.5 ns), and its rerun of the ECO with the dac_clk
fix with four. This record finds their cause on that final database, changes the ECO
(flow/7_eco.tcl, commit e80f88b) and runs the whole flow on it.

The last pins
-------------

The final database of the rerun, timed at ss_100C_1v60 on the ECO's last extraction, had
four pins over the limit on two nets:

.. code-block:: text

   net                       driver                     loads                                     wire pF  slew
   eco0_clock_split_14_net   eco0_clock_split_14 buf_16 clk_smp_2_0_1_2, eco1_clock_delay_89     0.192    0.516
                             at (507, 1561) um          at (288, 2123) and (290, 2139) um
   dac_clk_east_net          dac_clk_east buf_16        dac_clk_east_leaf_6 and a diode           0.295    0.504
                             at (3226, 1390) um         at (1826, 1404) um

The first is a clone that the ECO's round 0 made of a slow smp_clk stage. Round 0 put
every clone 4 um beside its original, so a clone for a far group drove the whole wire to
it, 780 um here. The second is the end of the dac_clk east line: the tree stage put the
east buffer at the middle of the east sinks, its own clones took every leaf but one, and
the one left stands back towards the line, so the net ran 1,070 um east from the line's
last repeater and 1,400 um back west. Neither net can be mended by size (both drivers are
buf_16) or by a split (both ends of each net stand together).

The change
----------

- A clone of a split clock net stands midway between its driver and the middle of its
  group, at the point clear of the macros that comes nearest to halving the way. A clone
  whose input comes from a clock gate stays beside its driver: placed midway, the root
  clones took the stop gate's output to 0.59 ns of slew, and the first trim round then put
  a far-load buffer on three of the eight roots (smp_clk skew 3.0 ns before the trims, on
  the first attempt of this run).
- A clock buffer over the limit whose loads stand together, within a quarter of their
  distance from it, and whose input comes from a buffer, moves midway between that buffer
  and its loads, where that shortens the longer of its two wires by a fifth at least.
  Legalization now also frees cells that moved, not only new and resized ones.
- Both size rounds split or move the clock nets still over the slew limit, after their
  timing repair. Clock nets were changed in round 0 alone before.
- A round that changes nothing ends the rounds without routing again.

A repair session of the first size round on the old final database moved both drivers:
eco0_clock_split_14 by 246 um (wires 299 and 788 um to 545 and 542 um) and dac_clk_east by
1,251 um (1,088 and 1,413 um to 167 and 167 um).

The run
-------

`make THREADS=12 SIGNOFF_FLAGS=--record signoff` ran from an empty build folder in a clean
clone at commit 6c8d525, every stage from synthesis to GDS, the hand-off views, `signoff
run` and the project's own checks. The flow before the ECO is that of the run record Wire
estimates fitted to extraction. A first record run of the same flow files, on an earlier
machine of the same kind, found its routed database to be the same file as that record's
(equal MD5 sums, same thread count) and gave every figure below; this run repeated it on
the present machine, and its runs/signoff.csv is the same file as that run's. Times are
those of this run.

ECO rounds, func mode (shift mode met setup and hold in every round with the same slew
count):

=====  ======  ========  =========  =============  =====  =====
round  step    skew ss   setup ss   hold ss / ff   slew   slew
               (ns)      wns (ns)   wns (ns)       ss     ff
=====  ======  ========  =========  =============  =====  =====
0      routed  0.637     +0.556     +0.175/+0.039  74     0
1      tree    2.398     +0.389     -0.965/-0.439  25     0
2      trim    0.640     +0.467     +0.189/-0.033  0      0
3      trim    0.385     +0.305     +0.262/-0.015  0      0
4      repair  0.386     +0.305     +0.262/+0.049  52     0
5      size    0.386     +0.305     +0.262/+0.051  0      0
=====  ======  ========  =========  =============  =====  =====

Round 0 split 56 clock nets with 59 clones and moved dac_clk_east by 1,251 um. Round 5 was
clean, so the rounds ended there: five routes where the earlier run took six, and
1,955 s in all (3,144 s on the earlier run, on the earlier machine). The repair round still adds repeaters
sized on the wire estimate (52 slew pins at ss_100C_1v60 after it), which the size round
after it mends on their routed wires. The round-0 steps that undo the tree stage's
balancing (193 balancing cells out, 300 delay cells back in by the two trims) are
unchanged.

Sign-off
--------

`signoff run signoff/atsugi_pc.toml -j 12 --record` ended in SIGNOFF PASS: 28 passed, and
lock, frozen, rebuilt, levels, faults and record not applicable. From a clone outside the
project's folder lock has no locked limits to compare, and --record writes runs/signoff.csv
instead of comparing it. `make signoff` ended with "signoff: all checks passed" after
6,240 s in all (synthesis 70 s, global placement 677 s, tree stage 139 s, global route
497 s, detailed route 648 s, ECO 1,955 s, final stage 17 s, hand-off views 289 s; DRC
1,378 s was the longest sign-off check).

`signoff run signoff/atsugi_pc.toml --release -j 12` then ran in the project's folder on the
same build folder, with the runs/signoff.csv that the record run wrote: SIGNOFF PASS, 30
passed (lock and record among them), frozen, rebuilt, levels and faults not applicable,
1,453 s.

=====================================  ======================  ======================
item                                   run record 20           this run
=====================================  ======================  ======================
sign-off verdict                       SIGNOFF OPEN            SIGNOFF PASS
setup, worst (both modes, 3 corners)   +0.440 ns               +0.305 ns
hold, worst                            +0.051 ns               +0.051 ns
slew pins over, ss / tt / ff           3 / 0 / 0               0 / 0 / 0
worst slew at ss_100C_1v60             0.509 ns                0.388 ns (an SRAM address pin)
smp_clk insertion, ss / tt / ff        4.066 ns                4.132 / 2.342 / 1.552 ns
smp_clk skew, ss / tt / ff             0.423 / 0.270 / 0.191   0.386 / 0.264 / 0.194
dac_clk insertion, ss                  3.141 ns (fails 3.0)    2.477 ns
dac_clk skew, ss                       0.855 ns (fails 0.6)    0.568 ns
ECO                                    3,144 s, 6 routes       1,955 s, 5 routes
cell area                              673,477 um2             673,270 um2
power                                  190.9 mW                190.6 mW
IR drop, worst rail                    0.55%                   0.55%
DRC, LVS, antennas                     clean                   clean
=====================================  ======================  ======================

Setup is the worst in func mode at ss_100C_1v60, from u_stride_control.state[8] to the SRAM
pin register u_inbuf_b.pin_addr1_q[8] (+0.305 ns). It lost 0.135 ns against the earlier
run in the second trim, which delays the branches of the registers that the first trim
left early. dac_clk skew rose from 0.393 ns (the rerun with clones) to 0.568 ns: with
dac_clk_east moved, the leaf it drives comes earlier, and the dac_clk tree has no trim. It
stays within the 0.6 ns limit, with 0.032 ns to spare.

Every project check passed: the clock report at every corner (smp_clk insertion at
ss_100C_1v60 on its pending row), both damaged clock cases failing as they must, the
floorplan check (47.4% utilization, 71,698 cells placed without taps), the scan shift
through all eleven chains of the final database and the four-state simulation. The final
stage gave 24 port nets their port's name, as on the earlier run.

Not done in this record: the stop gate replicated per root, wider spacing on the upper
tree nets, the tree stage's own clones placed towards their loads and own branches for the
SRAM pin registers (specification, Floorplan and clocking), and an ECO whose round 0 keeps
the tree stage's balancing.
