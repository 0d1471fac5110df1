Root split layout
=================

The root split of the run record Release 1.4 (Root split on the current flow) is on main
since commit 3de2367, and its layout was finished: the RTL of commit 6d9bbeb and the flow
of release 1.4 with the tree stage's root split. smp_clk insertion at ss_100C_1v60 came to
3.415 ns on the final database, under the 3.5 ns target and under release 1.3's 3.532 ns.
Sign-off has not run on the whole layout yet, so release 1.4 stays the hand-off.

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

Every figure is within its limit. The report names the latest smp_clk register
u_video_out.entry_word[152] at ss_100C_1v60, and fails only because signoff/pending still
lists smp_clk insertion, which release 1.4 misses; that row goes with the release of this
layout. The root split took 0.242 ns off release 1.4's 3.657 ns. Against release 1.4 the
smp_clk skew at ss_100C_1v60 is 0.459 ns (0.484).

Checks run on this layout
-------------------------

`signoff run --only` with the structure, crossings, placement, macros, grid, routing,
antenna and timing checks, at -j 6 in the clean clone; the project's own checks by their
commands on the final database. Their results are in the README's Status, as far as they
had ended when this work stopped.

Not run
-------

The whole `signoff run` on this layout, with its DRC, LVS, power, IR drop, equiv and rtl
checks and the bench checks on the final netlist.
