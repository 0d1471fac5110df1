Root split layout
=================

The root split of the run record Release 1.4 (Root split on the current flow) is on main
since commit 3de2367, and its layout was finished: the RTL of commit 6d9bbeb and the flow
of release 1.4 with the tree stage's root split. smp_clk insertion at ss_100C_1v60 came to
3.415 ns on the final database, under the 3.5 ns target and under release 1.3's 3.532 ns.
The layout passed sign-off and is release 1.5.

How the layout was made
-----------------------

`make THREADS=12 handoff` ran in a clean clone at commit e383333, whose flow, constraints,
RTL and design.json are those of main at commit 382e389 (every stage input hash of the
build folder checks against main's tree). Its build folder started from release 1.4's
stages up to detailed placement, whose inputs are unchanged, so the run began at the tree
stage. Detailed route had been stopped when earlier work stopped and ran again whole from
the global route's database. Every later stage ran once, uninterrupted, at 12 threads.

==================  =========  ==============================================================
stage               seconds    result
==================  =========  ==============================================================
tree stage          453        all four smp_clk roots split (0.287, 0.186, 0.236, 0.225 pF),
                               eight gate copies with one root each
global route        3,526      no overflow; latest register 3.416 ns at the check
detailed route      4,518      three passes with the antenna repairs; 0 antenna nets at the end
ECO                 11,882     clean at round 5, five routes
abutment            31         no abutting pair under the npc spacing
finish, hand-off    41, 865
==================  =========  ==============================================================

The ECO's rounds, at ss_100C_1v60 in the func mode, from the stage's round reports:

=====  ==========  ========  ========  ============  ============================================
round  setup wns   hold wns  skew      electrical    work of the round
=====  ==========  ========  ========  ============  ============================================
0      -0.083      +0.207    0.528     108 slew      sizes, 5 clock nets split, port buffers
1      +0.056      +0.205    0.529     12 slew       trim: 92 delay cells in, 53 out; latest
                                                     register 3.549 ns before it; no far-load
                                                     buffer on any clock net
2      +0.008      +0.209    0.447     12 slew       trim: 77 in, 38 out; latest 3.488 ns
                                                     before it
3      +0.081      +0.229    0.408     12 slew       repair
4      -2.047      +0.257    0.407     37 slew,      take-only balance: 25 cells out, none in;
                                       1 cap         a far-load buffer on the net to
                                                     u_delay_1.pin_din0_q[9]
5      +0.118      +0.277    0.459     0             clean
=====  ==========  ========  ========  ============  ============================================

Round 3's repair left one new net, through a repeater to late_b_close, at 2.77 ns of slew,
which round 4's sizing mended. The net to u_delay_1.pin_din0_q[9] had stood at 0.60 ns of
slew since round 0 with its driver at the largest size; round 4's far-load buffer took it.
The hold figure at ff_n40C_1v95 in round 5 is +0.041 ns on the stage's own extraction.

Clock report
------------

scripts/clock_report.tcl on the final database, at three corners:

==============  =======================  =====================  ===============
corner          smp_clk insertion, skew  dac_clk               pclk, vclk
==============  =======================  =====================  ===============
ss_100C_1v60    3.415 ns, 0.459 ns       2.401 ns, 0.087 ns     1.655, 1.231 ns
tt_025C_1v80    1.932 ns, 0.260 ns       1.379 ns, 0.085 ns     0.961, 0.711 ns
ff_n40C_1v95    1.290 ns, 0.178 ns       0.916 ns, 0.048 ns     0.656, 0.484 ns
==============  =======================  =====================  ===============

Every figure is within its limit, and the root split took 0.242 ns off release 1.4's
3.657 ns; smp_clk skew at ss_100C_1v60 is 0.459 ns (0.484 on release 1.4). The first run of
the report failed only because signoff/pending still listed smp_clk insertion, which release
1.4 misses.

The latest smp_clk register is now a FIFO entry word, u_video_out.entry_word[152]. Traced on
the hand-off SPEF at ss_100C_1v60 (scripts/clock_path_trace.tcl), its path runs:

==================================  ===========  ========  =========
stage                               wire um      fanout    ns
==================================  ===========  ========  =========
trunk (port ahead)                  1,126        9         0.441
stop gate copy u_cell_7             13           1         0.464
root clk_smp_7 (split at the tree)  1,243        5         0.491
tree clone clk_split_0_27           607          10        0.455
FIFO entry gate of entry 27         46           2         0.498
entry drive buffer                  513          5         0.395
delay cell of the ECO's round 1     15           1         0.361
entry buffer                        130          5         0.243
==================================  ===========  ========  =========

No far-load buffer stands on the path. What limits it now is the long root net behind the
new gate copy and the FIFO entry branch with its gate, drive net and one trim cell (design
review row CT10).

Sign-off
--------

`make THREADS=12 SIGNOFF_FLAGS=--record signoff` in the project's folder at commit d43db23,
with build/ linked to the clone's build folder and the pending row of smp_clk insertion taken
out: no stage ran again, and `signoff run` took 3,575 s and ended in SIGNOFF PASS with
29 checks passed (frozen, rebuilt, levels, faults, record not applicable). An earlier `signoff run --only` of the
structure, crossings, grid, antenna and placement checks in the clone had passed them and
was stopped for this run.

==========================  ====================  ====================
figure                      release 1.4           release 1.5
==========================  ====================  ====================
setup, worst                +0.314 ns             +0.118 ns (func, ss_100C_1v60)
hold, worst                 +0.050 ns             +0.041 ns (ff_n40C_1v95)
worst slew                  0.349 ns              0.331 ns
smp_clk insertion, skew     3.657 ns, 0.484 ns    3.415 ns, 0.459 ns (ss_100C_1v60)
dac_clk insertion, skew     2.383 ns, 0.145 ns    2.401 ns, 0.087 ns
pclk, vclk insertion        1.663, 1.253 ns       1.655, 1.231 ns
synthesized cells           53,951                53,951
placed cells (sign-off)     74,002                73,457
cell area                   676,674 um2           675,295 um2
wire length                 3,410,430 um          3,442,446 um
power at the workload       191.4 mW              191.5 mW
IR drop, worst rail         0.55%                 0.56%
mutants caught              27 of 30, 20 of 20    27 of 30, 20 of 20
lines, branches covered     99.2%, 98.3%          99.2%, 98.3%
==========================  ====================  ====================

The bench figures are unchanged (stride_busy_cycles 1475, stop_ack_cycles 1528 at worst).
runs/signoff.csv holds this run's figures. The bench's builds took minutes each (the bench
now runs each test in a process of its own, commit c8f96ee), against over 70 minutes in
release 1.4's record run.

The project's own checks ran by their commands on the same final database beside the
sign-off run and all passed: the clock report at three corners, each of its four damaged
cases failing as it must, the floorplan check (47.5% utilization, 70,356 cells placed,
taps apart), the scan shift through all eleven chains of the final database, and the
four-state simulation (384 words, no mismatch).

Not run
-------

`signoff run --release`, and a `make` from an empty folder at one commit.
