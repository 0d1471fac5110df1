Release 1.4
===========

The layout of commit 6d9bbeb that the run record Reset cut records started from synthesis
was finished and signed off. Its RTL carries the three repairs of DROP_COUNT since release
1.3, and its flow the port buffers of pclk and vclk and the removal-only balance of the
ECO's size rounds. Sign-off passes, and smp_clk insertion at ss_100C_1v60 comes out at
3.657 ns, later than release 1.3's 3.532 ns and the 3.5 ns target.

How the layout was finished
---------------------------

`make THREADS=12 handoff` had run in a clean clone at commit 6d9bbeb (build folder started
empty) up to the ECO, which was stopped in the detailed route of its round 3 when the last
work stopped. Each round of the ECO is a fresh OpenROAD session that starts from the
database the previous one wrote, and the round 3 repair's database was complete. The ECO
was therefore resumed from there, at the same 12 threads, by a copy of the stage's own
round loop that starts at round 3's route (kept outside the repository). `make THREADS=12
handoff` then took the ECO's database as current and ran the abutment, finish and hand-off
stages. Every stage is deterministic at a fixed thread count, so a `make` from an empty
folder at this commit runs the same sessions in the same order. That whole run has not been
made.

==================  =========  ==============================================================
stage               seconds    result
==================  =========  ==============================================================
synthesis           201        identical again at commit 273038b (185 s)
global placement    1,718      48% utilization
tree stage          375        pclk and vclk port buffers at their pins
detailed placement  105
global route        2,977      1 overflow cell at an SRAM edge
detailed route      4,912      6 metal spacing violations, left to the ECO's routes
ECO, rounds 0 to 3  8,820      beside bench compiles, to round 3's repair; stopped in its route
ECO, resumed        5,254      round 3's route, round 4, round 5 clean
abutment            28         no abutting pair under the npc spacing
finish, hand-off    38, 873
==================  =========  ==============================================================

The ECO's rounds, at ss_100C_1v60 in the func mode:

=====  ==========  ========  ========  ============  ============================================
round  setup wns   hold wns  skew      electrical    work of the round
=====  ==========  ========  ========  ============  ============================================
0      +0.540      +0.255    0.624     104 slew      sizes, 6 clock nets split, port buffers
1      +0.658      +0.148    0.628     31 slew       trim: 154 delay cells in, 15 out; far-load
                                                     buffer on root clk_smp_2
2      +0.605      +0.288    0.535     28 slew       trim: 204 in, 11 out
3      +0.606      +0.274    0.413     28 slew       repair (19 hold buffers for ff_n40C_1v95)
4      +0.314      +0.274    0.413     17 slew       take-only balance: 13 cells out, none in;
                                                     far-load buffers on two signal nets
5      +0.314      +0.288    0.484     0             clean
=====  ==========  ========  ========  ============  ============================================

The six spacing violations of detailed route were gone after round 0's route. Two signal
nets that run from above the delay line SRAM u_delay_1 to its pin registers below it were
routed on met1 and met2 round the SRAM's east end for about 2 mm (0.30 pF, 4 kohm) and kept
1.13 and 0.56 ns of slew at ss_100C_1v60 through rounds 0 to 3, since their drivers were
at the largest size. Round 4's far-load buffers took the loads off them and the nets were
routed again, after which round 5 found no pin over a limit.

Clock insertion
---------------

The latest smp_clk register is ref_a_read_data[5] at 3.657 ns (scripts/clock_report.tcl on
the final database). Traced on the hand-off SPEF (scripts/clock_path_trace.tcl), its path
runs:

==================================  ===========  ========  =========
stage                               wire um      fanout    ns
==================================  ===========  ========  =========
trunk (port ahead)                  1,107        5         0.408
stop gate copy u_cell_2             37           2         0.519
root clk_smp_2                      800          1         0.383
ECO round 1 far-load buffer         540          3         0.459
tree clone clk_split_0_15           662          4         0.438
tree clone clk_split_1_16           808          2         0.425
level clk_smp_2_0_3_3               834          4         0.402
balance cell of the tree stage      9            1         0.334
leaf                                83           7         0.223
==================================  ===========  ========  =========

The far-load buffer on the root is the stage that release 1.3's path did not have (design
review row CT11). Round 1 put it there because the unsplit root net clk_smp_2 was over the
slew limit once routed, as on release 1.2. The root split of the run record Root split by
gate copies keeps the ECO off the roots, and is the next change to lay out.

Root split on the current flow
------------------------------

The root split of the run record Root split by gate copies was ported to the current tree
stage (flow/5_cts.tcl, proc limit_stages; not on main): in the first stage-limit round only,
each smp_clk root over 0.18 pF gets a new copy of the stop gate beside it, on the gate's own
clock, enable and test enable nets, and a root clone behind that copy takes half its loads.
It ran from this layout's detailed placement in a clean clone, at 4 threads and again at 12
threads, with the same figures. All four roots were split (0.287, 0.186, 0.236 and 0.225 pF),
so eight gate copies drive one root each.

=======================================  ==============  ==============
step, latest smp_clk register (ss)       release 1.4     root split
=======================================  ==============  ==============
tree stage, first balance target         3.255 ns        3.223 ns
tree stage, last balance target          3.237 ns        3.197 ns
global route, check after two rounds     3.641 ns        3.416 ns
global route, target                     3.402 ns        3.313 ns
global route, overflow cells             1               0
smp_clk setup after global route         -0.212 ns       -0.422 ns
=======================================  ==============  ==============

The split takes 0.225 ns off the latest register at global route. Its setup miss lies on a
data path from the transform's first stage to the u_delay_1 pin registers, which the ECO
repairs on this layout too. Four roots still drive more than 0.18 pF on the tree stage's
estimate, since the later stage-limit rounds put their children's clones onto the root
nets, so the ECO may still buffer a root. A second change that gave the FIFO entry gates
feeders of their own, eight gates to a buffer on a root of their own, moved the latest
register to a FIFO entry word at 3.510 ns at global route and was dropped. The layout of the
root split at 12 threads had reached detailed route when this work stopped; the ECO, the
clock report and sign-off have not run on it.

Sign-off
--------

`make THREADS=12 SIGNOFF_FLAGS=--record signoff` in the project's folder at commit 273038b,
with build/ linked to the clone's build folder: synthesis ran again and came out identical,
and no other stage ran. `signoff run` took 13,500 s beside the root split layout below, most of it in the C++
compiles of the bench builds (over 70 minutes each, three side by side) and in DRC, and
ended in SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and record not
applicable).

==========================  ====================  ====================
figure                      release 1.3           release 1.4
==========================  ====================  ====================
setup, worst                +0.339 ns             +0.314 ns (func, ss_100C_1v60)
hold, worst                 +0.050 ns             +0.050 ns (ff_n40C_1v95)
worst slew                  0.346 ns              0.349 ns (an SRAM address pin)
smp_clk insertion, skew     3.532 ns, 0.402 ns    3.657 ns, 0.484 ns (ss_100C_1v60)
dac_clk insertion, skew     2.458 ns, 0.253 ns    2.383 ns, 0.145 ns
pclk, vclk insertion        1.578, 1.482 ns       1.663, 1.253 ns
synthesized cells           56,031                53,951
placed cells (sign-off)     75,462                74,002
cell area                   678,708 um2           676,674 um2
wire length                 3,471,734 um          3,410,430 um
power at the workload       191.8 mW              191.4 mW
IR drop, worst rail         0.55%                 0.55%
mutants caught              27 of 30, 20 of 20    27 of 30, 20 of 20
lines, branches covered     99.2%, 98.2%          99.2%, 98.3%
==========================  ====================  ====================

The bench figures are unchanged: stride_busy_cycles 1,475, stop_ack_cycles 1,528 at worst,
restart_cycles 4, DAC latency 2 and ready_hold_cycles 284. gatesim passed all 12 runs on
both netlists from three random starts and from all ones. runs/signoff.csv holds this run's
18 figures.

The project's own checks were run by their commands (the same as `make signoff` runs after
`signoff run`) beside the sign-off run, on the same final database, and all passed: the
clock report at three corners with smp_clk insertion open on its pending row, each of its
four damaged cases failing as it must, the floorplan check (47.5% utilization, 70,356 cells
placed, taps apart), the scan shift through all eleven chains of the final database, and
the four-state simulation (384 words, no mismatch).

`signoff run --release` was not run, for lack of time after the record run, so the release
bars and the comparison with runs/signoff.csv have not been judged on this layout.

Not run
-------

`signoff run --release`, a `make` from an empty folder at one commit, and the root split
layout past detailed route.
