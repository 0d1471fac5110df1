Clock midway buffers on smp_clk only
====================================

This run built atsugi_pc from an empty build folder in a clean clone at commit ebd0541,
with `make THREADS=14 SIGNOFF_FLAGS=--record signoff`: every stage from synthesis to GDS,
the hand-off views, `signoff run` and the project's own checks. The stage inputs differ from
those of the run record Midway buffers for far loads only in flow/7_eco.tcl (commit 793901f);
the stages through detailed routing gave the same figures (round 0 of the ECO timed the same
skew, setup, hold and slew counts). Stage times at 14 threads are in the build's
logs/*.time; the ECO took 9,856 s (7 checks, 6 routes).

Change under test
-----------------

The ECO gives a clock net that no size mends a midway buffer only when the net carries
smp_clk, whose two trims rebalance the tree around the new stage. On the run before, the two
that went on dac_clk nets (its trunk and the west branch's leaves) added a stage to every
dac_clk register and one more to the west branch, which no trim balances, and took dac_clk
to 3.127 ns of insertion and 0.602 ns of skew at ss_100C_1v60.

Rounds
------

Checks in func mode (shift mode had the same hold and electrical figures and met setup in
every round). The step of each row is the one whose routing that row's check timed:

=====  ======  ========  ==============  =============  ============  =====  ====  =====
round  step    skew ss   setup ss        hold ss / ff   tt clock      slew   cap   slew
               (ns)      wns (ends)      wns (ns)       pins > 150    ss     ss    ff
=====  ======  ========  ==============  =============  ============  =====  ====  =====
0      routed  1.013     -0.357 (5)      +0.144/-0.004  16            3,578  8     460
1      tree    2.519     -0.014 (2)      -1.048/-0.464  0             836    7     215
2      trim    0.507     -0.008 (2)      -0.005/-0.001  0             847    7     215
3      trim    0.386     +0.013          +0.172/+0.008  0             847    7     215
4      repair  0.427     -4.842 (4)      +0.167/+0.048  0             706    38    267
5      size    0.438     +0.121          +0.165/+0.051  0             101    0     0
6      size    0.435     +0.121          +0.165/+0.051  0             40     0     0
=====  ======  ========  ==============  =============  ============  =====  ====  =====

- trim (round 1): two smp_clk nets got a midway clkbuf_16, the stage clk_smp_1_1_0_0 (462
  um out) and the split eco0_clock_split_153 (503 um); the dac_clk trunk, the west dac_clk
  repeater eco0_clock_repeater_120 and gated_clk were left as they are. The trim then added
  227 delay cells for late arrivals of 3.950 to 4.122 ns, and round 2 another 188 for 3.926
  to 4.075 ns.
- size (round 4): 13 signal nets over after sizing, each given a midway buf_8.
- size (round 5): 13 nets over after sizing, 13 more midway buffers.

Sign-off
--------

`signoff run signoff/atsugi_pc.toml -j 14 --record` ended in SIGNOFF OPEN: 27 passed, only
electrical open on its pending row for slew. The ECO's last check agreed with it on setup,
hold and the slew count at ss_100C_1v60 (40 pins).

====================================  ======================  ======================
item                                  run record 18           this run
====================================  ======================  ======================
setup, worst (both modes, 3 corners)  +0.100 ns               +0.121 ns
hold, worst                           +0.051 ns               +0.051 ns
slew pins over, ss / tt / ff          43 / 1 / 0              40 / 2 / 0
capacitance pins over, ss             0                       0
smp_clk skew ss / tt / ff (0.6)       0.436 / 0.264 / 0.173   0.435 / 0.283 / 0.194
smp_clk insertion ss (3.5)            4.156 ns                4.245 ns
dac_clk skew at ss (0.6)              0.602 ns (fails)        0.315 ns
dac_clk insertion at ss (3.0)         3.127 ns (fails)        2.682 ns
pclk, vclk insertion at ss (3.0)      1.367, 1.529 ns         1.368, 1.529 ns
IR drop, worst rail                   0.55%                   0.55%
power at the workload                 188.7 mW                188.7 mW
cell area                             649,741 um2             649,843 um2
DRC, LVS, antennas                    clean                   clean
verdict                               SIGNOFF OPEN            SIGNOFF OPEN
====================================  ======================  ======================

Setup, hold, slew, IR, power and area come from the signoff run, skew and insertion from
scripts/clock_report.tcl on the same database. runs/signoff.csv holds this run's figures.

The project's own checks in `make signoff` all passed: the clock report at every corner,
with smp_clk insertion at ss_100C_1v60 on its pending row; both damaged clock cases failed as
they must; the floorplan check with no item failed; the scan shift through all eleven chains
of the final database; the four-state simulation (384 words, no mismatch). `make signoff`
ended with "signoff: all checks passed".

Causes
------

dac_clk is back within its limits (2.682 ns, 0.315 ns at ss_100C_1v60; 2.671 and 0.300 ns on
the run record Tree balanced again on its routing), which shows that the two midway buffers
were the cause. The price is that the dac_clk trunk and the west repeater's leaves stay over
the slew limit (0.52 to 0.53 ns at ss_100C_1v60), as they were before those buffers.

Slew left, 40 pins at ss_100C_1v60 (ECO's last check and sign-off), read from the ECO's last
violator report:

- u_ref_a.pin_din0_q[20]: 0.78 ns at Q and its four diodes, 1.04 ns at the SRAM pin
  din0[20] (0.61 ns at tt_025C_1v80, one of the two pins over there), and 0.83 ns at the
  input of the midway buffer placed for it in round 5, 428 um out past the macro (0.50 ns at
  tt). The cause stands as
  on the run before: the pin register sits in the strip between u_ref_a and the die edge,
  and its scan successor lies across the macro.
- smp_clk: the stage clk_smp_0_0_2 (0.57 to 0.58 ns at its loads) and the input net of the
  trim delay cells eco1_clock_delay_185 and 186 (0.59 ns).
- dac_clk: dac_clk_center and the eight west leaves (0.53 ns), driven by the trunk and
  eco0_clock_repeater_120.
- Three signal nets (net17509, net17355, net17434) at 0.51 to 0.56 ns at the inputs of the
  midway buffers that round 5 gave them 527 to 548 um out (eco5_far_buffer_2, 4 and 5).
- Fourteen antenna diodes (ANTENNA_3242 to 3255) at 0.57 ns, counted as pins; their net was
  not traced for this record.

smp_clk insertion, 4.245 ns at ss_100C_1v60, 0.09 ns more than the run before. The trims
brought every branch up to a latest arrival of 4.122 ns before them (round 1) and 4.075 ns
(round 2), on the routing of those rounds; the later repair and sizing rounds moved it by the
rest. The figure is still set by the tree's own stages.

What is left
------------

- Slew, 40 pins at ss_100C_1v60 and 2 at tt_025C_1v80, as above.
- smp_clk insertion at ss_100C_1v60, 4.245 ns against 3.5 ns.

The run's commit, ebd0541, is named release 1.0 in the README. It is not signed off: those
two items stand open on their pending rows, so `signoff run --release`, whose bars allow
nothing open, was not run.
