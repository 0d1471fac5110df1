dac_clk line and release 1.2
============================

The record run of commit 48a9292 (run record Stop gate copies and two-sided balance) brought
smp_clk insertion at ss_100C_1v60 from release 1.1's 4.132 ns to 3.687 ns, and failed
sign-off only on two pins of the dac_clk line at 0.5045 ns of slew against 0.5 ns, with
dac_clk skew at 0.587 ns against 0.6 ns. This record traces the dac_clk failure, rebuilds
that tree, and runs the flow of commit 48a9292 with it in full. The run ended in SIGNOFF
PASS and is release 1.2.

What failed on the dac_clk tree
-------------------------------

Read on the final database of the record run of commit 48a9292 (an odb script listing every
dac_clk net with its driver, loads and routed length, and the arrival of every dac_clk
register at ss_100C_1v60 on the clock report's extraction):

- The reset synchronizer's two flip-flops stand at x = 1,832 um, between the input register
  at the west pin and the output register at the east edge. The tree stage split dac_clk's
  sinks at the die centre, so they joined the east group, and the east buffer at the east
  edge drove a leaf 1,400 um back west to them.
- That made the east buffer's net 0.336 pF against the stage limit of 0.18 pF. The stage
  limits cloned it beside itself, which put a second load on the last line net, which was
  then cloned in turn: the log shows clones of dac_clk_east, dac_clk_line_2 and
  dac_clk_line_1 over four rounds, so three parallel lines of buf_16 crossed the die and
  the trunk drove four loads 1,070 um away.
- The line nets were 1,066 um apart (dac_stage_length 1,000 um). dac_clk_line_1_net routed
  1,669 um, around the central logic, and its far pins had 0.5045 ns of slew.
- Arrivals at ss_100C_1v60: east leaves 2.120 to 2.336 ns, west leaves 2.417 to 2.423 ns,
  and the synchronizer 2.736 ns, the latest. The skew of 0.587 ns was the synchronizer's
  branch alone; without it the spread was 0.30 ns.

The change (commit 9ebe418)
---------------------------

- Sinks more than dac_end_reach (400 um) from the median sink of their half are mid sinks.
  They get a buffer of their own (dac_clk_mid_0) fed from the nearest repeater of the line,
  and that branch is balanced on the first net above it with another load before the two
  branches are balanced at the trunk.
- The east line has a repeater at least every 800 um (dac_stage_length, flow/settings.tcl),
  so that a line net keeps its slew under the limit with a detour of half its length.
- The trunk balance (used by dac_clk and by the free-running twin of smp_clk) counts one
  later cell's delay, 0.19 ns, for a cell added ahead of a load that already heads a chain.
  Counted as a chain's first cell (0.45 ns), the dac_clk west branch stayed 0.27 ns early.
- Everything else is the flow of commit 48a9292, restored by commit 8152410.

Tree stage trial
----------------

From the detailed placement of the record run of commit 48a9292, flow/5_cts.tcl of the
working tree at 12 threads, in a build folder of its own. The log reads:

.. code-block:: text

   cts: dac_clk has 72 west, 72 east and 2 mid sinks
   cts: dac_clk_mid_0 takes 2 sinks, fed by dac_clk_line_2 225 um away
   cts: dac_clk_line_2 branch dac_clk_line_2_round1_delay_0_0/A latest sink 2.195 ns, of all 2.307 ns
   cts: dac_clk_trunk branch dac_clk_trunk_round1_delay_0_0/A latest sink 2.222 ns, of all 2.293 ns

No dac_clk net was cloned, and the three branches came within 0.10 ns of one another on the
tree stage's estimate (0.44 ns on the same estimate for commit 48a9292). The record run's tree
stage repeated these lines exactly.

Record run
----------

`make THREADS=12 SIGNOFF_FLAGS=--record signoff` from an empty build folder in a clean
clone at commit 9ebe418: 11,142 s in all (synthesis 103 s, global placement 985 s, tree
stage 216 s, detailed placement 56 s, global route 2,203 s, detailed route 1,407 s, ECO
3,194 s with six checks and five routes, final stage 24 s, hand-off views 368 s, `signoff
run` about 1,950 s with drc 1,774 s, clock report 214 s), then the scan shift and
four-state simulations.

smp_clk along the flow, at ss_100C_1v60:

.. code-block:: text

   step                                     latest register   target    spread
   tree stage, last balance round           3.425 ns          3.275 ns
   global route, first balance round        3.584 ns          3.281 ns
   global route, check after two rounds     3.465 ns          3.286 ns
   ECO round 0, routed tree (extraction)                                0.477 ns skew
   first trim (6 cells out, 140 in)         3.493 ns          3.424 ns  0.507 ns skew after
   second trim (10 out, 151 in)             3.696 ns          3.602 ns  0.526 ns skew before
   ECO last check                                                       0.389 ns skew
   final database, clock report             3.728 ns                    0.389 ns skew

The ECO's round 0 split five clock nets. Round 1 put a far-load buffer on two smp_clk nets,
the root net clk_smp_3_net (568 um to its loads) and eco0_clock_split_0_net (729 um), the
round 0 clone of that root. Round 4 put far-load buffers on three signal nets.

The project's clock report on the final database, each corner in a session of its own:

.. code-block:: text

   corner        clock     sinks  insertion  limit  skew   limit  slew
   ss_100C_1v60  smp_clk   7860   3.728      3.50   0.389  0.60   0.201  OPEN (pending row)
   ss_100C_1v60  pclk       192   1.470      3.00   0.159  0.60   0.214  PASS
   ss_100C_1v60  vclk       128   1.453      3.00   0.052  0.60   0.129  PASS
   ss_100C_1v60  dac_clk    146   2.450      3.00   0.233  0.60   0.125  PASS
   tt_025C_1v80  smp_clk   7860   2.120      3.50   0.267  0.60   0.133  PASS
   tt_025C_1v80  dac_clk    146   1.368      3.00   0.118  0.60   0.083  PASS
   ff_n40C_1v95  smp_clk   7860   1.414      3.50   0.191  0.60   0.101  PASS
   ff_n40C_1v95  dac_clk    146   0.918      3.00   0.090  0.60   0.065  PASS
   PASS clock trees at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95

All four damaged cases (late_sram, lost_parasitics, root_without_gate, split_gate_enable)
failed as they must. dac_clk at ss_100C_1v60, by leaf on the ECO's extraction: east leaves
2.332 to 2.338 ns, west leaves 2.442 to 2.450 ns, the synchronizer's branch 2.206 ns.

Sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed    (slew/func/ss_100C_1v60: 0 pins over; worst
                                                u_delay_1.u_macro/addr1[5] 0.3987 ns)
   PASS  slack        45 of 45 items passed    (setup/func/ss_100C_1v60 0.50339 ns,
                                                hold/func/ff_n40C_1v95 0.050647 ns)
   PASS  clocks       28 of 28 items passed
   PASS  ir           2 of 2 items passed      (VPWR 0.54572 %, VGND 0.54272 %)
   PASS  rtl          7 of 7 items passed      (165 of 25788 compare points on 20000 random cycles)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS atsugi_pc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The scan shift through all eleven chains on the final database and the four-state
simulation passed (FOURSTATE words 384, mismatches 0). The run wrote runs/signoff.csv
(setup 0.503 ns, hold 0.051 ns, power 191.3 mW, cell area 674,097 um2, wire 3,429,905 um).

Release run: `signoff run signoff/atsugi_pc.toml --release` in the project's folder at
commit 9ebe418, on the same build and with the runs/signoff.csv that the record run wrote,
in about 28 minutes (drc 1,724 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS atsugi_pc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. image:: 24_layout.png

The dac_clk line (violet) now runs straight from the west pin to the east edge through
three repeaters and the east buffer, without the detour north of the record of commit
48a9292.

The latest smp_clk register
---------------------------

The latest register is u_video_out.entry_word[197], behind the FIFO entry gate of entry 26.
Traced on the final database with the clock report's extraction at ss_100C_1v60
(scripts/clock_path_trace.tcl, TRACE_MODEL=spef), against the plan of the specification
(Floorplan and clocking):

.. code-block:: text

   stage                 driver                                 um     wire pF  ns     plan
   trunk                 smp_clk_trunk (port 0.067 ns ahead)    1,114  0.175    0.410  0.40
   stop gate copy        u_stop_gate.u_cell_3, two loads           20  0.004    0.508  0.55
   root                  eco0_clock_split_0 (ECO round 0 clone)   751  0.132    0.392  0.45
   far-load buffer       eco1_far_buffer_1 (ECO round 1)          487  0.073    0.458  -
   level 1               clk_split_2_2                            757  0.125    0.413  0.45
   FIFO entry gate       u_video_out.g_entry[26].u_entry_gate        7  0.001    0.419  0.45
   entry drive           u_video_out.g_entry[26].entry_clk_drive  736  0.141    0.419  0.45
   delay cell            eco2_clock_delay_117 (second trim)        11  0.002    0.373  -
   leaf                  ...g_entry[26].entry_clk_buffer_0        216  0.048    0.268  0.40
   register clock pin                                                            3.728  3.15

Two stages that the plan has no room for carry 0.831 ns: the ECO's far-load buffer on the
root's clone, added because the routed root nets were over the slew limit (design review
row CT11), and a delay cell of the second trim, which balanced the branch to a target that
the first trim's route had moved from 3.424 to 3.602 ns (row CT10). The gate copy drives two
roots again, since the ECO's round 0 cloned its root beside it. The entry drive net runs
736 um to its leaves.

Before and after
----------------

.. code-block:: text

   ss_100C_1v60                       release 1.1 (6c8d525)   record of 48a9292   release 1.2 (9ebe418)
   tree stage latest register         3.888 ns                3.425 ns            3.425 ns
   routed tree skew (ECO round 0)     -                       0.470 ns            0.477 ns
   ECO delay cells added by trims     300                     266                 291
   final smp_clk insertion, skew      4.132, 0.386 ns         3.687, 0.337 ns     3.728, 0.389 ns
   final dac_clk insertion, skew      2.477, 0.568 ns         2.736, 0.587 ns     2.450, 0.233 ns
   slew pins over (ss)                0                       2 (0.5045 ns)       0 (worst 0.399 ns)
   setup, hold (sign-off)             +0.305, +0.051 ns       not passed          +0.503, +0.051 ns
   power, IR drop                     190.6 mW, 0.55%         -                   191.3 mW, 0.55%
   sign-off                           PASS                    FAIL (electrical)   PASS

The smp_clk figures of the two runs of the same smp_clk flow differ by 0.04 ns: the dac_clk
change moved routes in the centre band, and the balance follows such moves (row CT10).

What it leaves
--------------

- smp_clk insertion, 3.728 ns against 3.5 ns at ss_100C_1v60, on its pending row with the
  stages above. The tree stage plans 3.275 ns; global routing, detailed routing and the
  ECO's stage on an over-slew root and its two trims add 0.45 ns.
- The root nets split towards their groups at the tree stage (CT11), so that the ECO adds
  no stage below a root; own branches for the SRAM pin registers; the tree stage's clones
  placed towards their loads; and a balance that does not chase the route noise of 0.1 to
  0.2 ns between rounds (CT10). None of these was built here.
