Stop gate copies and two-sided balance
======================================

Release 1.1 (commit 6c8d525) misses one target: smp_clk insertion through its stop gate is
4.132 ns at ss_100C_1v60 against 3.5 ns. The trial of the run record Clock rule and kept
tree (commit ebe01bb) gave a faster routed tree, 3.692 ns, but its routed skew was 0.801 ns
and the ECO's trims, which could only add delay, took it to 4.214 ns. This record adds two
changes to that flow and runs it in full.

The change
----------

- The stop gate is copied once per root buffer by the tree stage (flow/5_cts.tcl). Each copy
  is the gate's cell on the gate's own clock, enable and test enable nets, beside its root,
  so each gate drives one root buffer (0.014 pF) instead of four. The RTL keeps its single
  gate. The clock report now fails a copy that takes any of the three pins from another
  source, or a root buffer that hangs on no gate, with two damaged cases (split_gate_enable,
  root_without_gate).
- The smp_clk tree is balanced both ways (flow/clock_balance.tcl). The target is the latest
  register's arrival less the chain delay on its own path, the latest arrival that no
  removal can lower. Early branches gain clkbuf_2 cells up to 0.05 ns past the target and
  late ones lose the cells of their chain nearest them. It replaces the level balancing of
  the tree stage, runs again in two rounds after the global route of every net, on that
  route's parasitics, with only the new cells legalized, and replaces the ECO's trims, which
  only added cells.
- On the trial the ECO's first trim stopped in the global router with GRT-0183 (heap
  underflow during 3D maze routing) on clk_smp_0_0_2_2_net, a tree net under the clock rule.
  The ECO now takes the rule off every net that a round changes before routing it again.
- The clock rule, the 0.18 pF split and the ECO's round 0 that keeps the tree are those of
  commit ebe01bb.

Trials
------

All trials started from the detailed placement of `make place THREADS=12` at commit
e6ebd09 (release 1.1's flow), and ran the stage scripts of the working tree directly, each
in a build folder of its own. Latest registers are at ss_100C_1v60 on the tree stage's own
estimate (a global route of the clock nets alone, with the clock rule's wire values).

.. code-block:: text

   trial                                   threads  tree stage                        latest register
   ebe01bb as it stands                    2        one gate, level balancing         3.521 ns
   gate copies, roots cloned as well       12       copies, level balancing           3.560 ns
   gate copies                             12       copies, level balancing           3.349 ns
   gate copies, two-sided balance          8        copies, two-sided balance         3.501 ns in the
                                                                                      stage, 3.365 ns
                                                                                      traced afresh
   stages 2, 2, 1 instead of 1, 2, 2       2        two-sided balance                 target 3.401 ns
   eight roots, stages 1, 2, 1             2        two-sided balance                 target 3.384 ns
   split above 0.14 pF                     2        two-sided balance                 target 3.317 ns

The copies took the gate from 0.62 ns into four roots to 0.45 ns into one and the latest
register 0.17 ns earlier. Cloned roots gained nothing, since each copy came to drive up to
four roots again beside one another. The balance's target (the latest register less the
chain delay on its own path) was 3.258 ns for the tree as kept, and later for each of the
three other shapes, so none of them was kept. With the level balancing, the latest register
rose from 3.278 ns before balancing to 3.456 ns during it, as each round's chains moved the
routes of the nets above them; the two-sided balance ended with the latest register 0.111 ns
past its target for the same reason (design review row CT10).

The global route stage's balance, on the gate copies with level balancing, stopped
repair_design afterwards with EST-0104 (inconsistent parasitics state), so it runs after the
stage's timing repair. On the two-sided trial it took 18 cells out and added 40, then 7 and
40; the latest register read 3.444, 3.513 and finally 3.377 ns against targets of 3.273 to
3.305 ns. That trial was routed at 8 threads and went into the ECO: on the ECO's own
extraction the routed tree's latest register came at 3.423 ns with a spread of 0.48 ns
(0.801 ns on the record of commit ebe01bb), and 3.483 ns after round 0. Its first trim
(8 cells out, 107 in) stopped the global router with GRT-0183 on clk_smp_0_0_2_2_net, a net
under the clock rule, which led to the rule coming off every net that an ECO round changes.

Record run
----------

`make THREADS=12 SIGNOFF_FLAGS=--record signoff` from an empty build folder in a clean clone
at commit 48a9292. Stage times: synthesis 74 s, global placement 784 s, tree stage 180 s,
global route 1,522 s, detailed route 1,113 s, ECO 2,964 s (seven checks, six routes),
hand-off views 304 s.

At ss_100C_1v60:

.. code-block:: text

   step                                     latest register   target    spread
   tree stage, last balance round           3.425 ns          3.275 ns  0.35 ns planned
   tree stage, traced afresh                3.365 ns
   global route, before its balance         3.444 ns          3.281 ns
   global route, after two rounds           3.370 ns          3.304 ns
   routed tree (ECO's extraction)                                       0.493 ns
   ECO round 0 (5 clock nets split)         3.559 ns          3.528 ns  0.499 ns
   first trim (141 cells in, 0 out)         3.648 ns          3.593 ns  0.468 ns
   second trim (125 in, 1 out)                                          0.353 ns
   final database, clock report             3.687 ns                    0.337 ns skew

Before the first trim the ECO put a buffer midway on the root net clk_smp_3_net, whose slew
was over 0.5 ns (eco1_far_buffer_0), which added a stage below that root. The trims took
almost nothing out: the branches later than the target had no delay cells ahead of them.
The final latest register, u_clutter_odd.pin_din0_q[16], sits behind three delay
cells (0.865 ns), one from the tree stage and one from each trim, below a level net that
routed 1,437 um (0.497 ns):

.. code-block:: text

   u_clutter_odd.pin_din0_q[16]/CLK, final database, clock report's extraction, ss_100C_1v60
   stage                      driver                 um      wire pF   ns
   trunk                      smp_clk_trunk          1,128   0.176     0.408 (port 0.067)
   stop gate copy             u_stop_gate.u_cell_1      15   0.003     0.449
   root                       clk_smp_1              1,014   0.153     0.404
   delay cell (tree stage)    cts_balance_1_3            7   0.001     0.279
   delay cell (first trim)    eco1_clock_delay_4        14   0.002     0.251
   level                      clk_split_3_2            610   0.069     0.308
   level                      clk_split_2_10           758   0.105     0.359
   delay cell (second trim)   eco2_clock_delay_49        9   0.002     0.335
   level                      clk_smp_1_1_3_1        1,437   0.176     0.497
   leaf                       clk_smp_1_1_3_1_10        98   0.016     0.330
   register clock pin                                                3.687

The project's clock report on the final database (run from the project's folder against the
record build, each corner in a session of its own):

.. code-block:: text

   corner        clock    insertion  skew    (limits 3.5 / 3.0 and 0.6 ns)
   ss_100C_1v60  smp_clk  3.687      0.337   OPEN (pending row)
   ss_100C_1v60  pclk     1.412      0.135   PASS
   ss_100C_1v60  vclk     1.441      0.050   PASS
   ss_100C_1v60  dac_clk  2.736      0.587   PASS
   tt_025C_1v80  smp_clk  2.085      0.234
   ff_n40C_1v95  smp_clk  1.396      0.185

Sign-off failed on one check, electrical:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst ANTENNA_1855/DIODE 0.5045 ns (at most 0.5),
         dac_clk_line_2/A 0.5045 ns (at most 0.5)

Both pins are on dac_clk_line_1_net, the line of repeaters from the west pin to the output
register. The ECO leaves a clock net with a single load as it is, and the line's routed
wire climbs north around the central logic (layout picture below). Why the router took that
detour under the clock rule was not traced. dac_clk skew came to 0.587 ns at ss_100C_1v60,
0.013 ns inside its limit (0.568 ns on release 1.1). Every other check passed,
among them rtl, equiv and gatesim with the four gate copies, slack in both modes at every
corner (ECO last check: setup +0.349 ns, hold +0.049 ns), drc, lvs and antenna, and the
verdict was SIGNOFF FAIL with 27 checks passed. The project's own checks in the same
`make signoff` passed: the clock report, with all four damaged cases failing as they must
(late_sram, lost_parasitics, root_without_gate, split_gate_enable), the floorplan check,
the scan shift through every chain on the final database and the four-state simulation.
runs/signoff.csv stays release 1.1's: this run's was not committed.

.. image:: 23_layout.png

Before and after
----------------

.. code-block:: text

   ss_100C_1v60                       release 1.1 (6c8d525)   ebe01bb        this record (48a9292)
   tree stage latest register         3.888 ns                3.521 ns       3.365 ns
   routed tree spread                 0.637 ns                0.801 ns       0.493 ns
   ECO delay cells added by trims     300                     296            266
   final smp_clk insertion, skew      4.132, 0.386 ns         4.214, 0.574   3.687, 0.337 ns
   final dac_clk insertion, skew      2.477, 0.568 ns         2.565, 0.449   2.736, 0.587 ns
   slew pins over (ss)                0                       0              2 (0.5045 ns)
   sign-off                           PASS                    not run        FAIL (electrical)

Since sign-off failed, main's flow went back to release 1.1's (commit 510b27b). Release 1.1
stays the signed-off release.

What it leaves
--------------

- The dac_clk line: a net with a single far load that the ECO does not split, routed around
  the central logic. Why it detoured is the first thing to trace.
- The root nets (review row CT11): unsplit, and over the slew limit once routed, so the ECO
  adds a stage below a root.
- The balance chases routes that move by 0.1 to 0.2 ns from one route to the next, at the
  tree stage, at global route and in the ECO, so the latest register ends behind delay
  cells that an earlier route placed (review row CT10).
- Own branches for the SRAM pin registers and the tree stage's clones placed towards their
  loads, not built.
