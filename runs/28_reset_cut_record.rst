Reset cut record on pclk
========================

A sweep cut by smp_rst_n was not counted in DROP_COUNT when vclk_rst_n followed before the
writer had counted it, on release 1.3 and on the RTL of the take record repair (run record
Take record and the count of a reset cut). The record of the cut now sits on the pclk side.
That RTL, with the take record repair, was laid out from synthesis. Its sign-off run
failed on one item alone, the slew of the pclk port net at ss_100C_1v60, so it is not a
release, and release 1.3 stays the hand-off.

Cause
-----

The reader on vclk kept the cut (reset_cut_q) until the writer acknowledged its count.
While smp_rst_n held the writer, a vclk_rst_n cleared the record, and after that reset the
reader no longer saw an open sweep, so nothing set it again. A vclk_rst_n in the first two
vclk cycles after smp_rst_n was released did the same. Reading the RTL showed a second
weakness of the writer's acknowledge: a second smp_rst_n cleared it before the reader had
seen it, so the cut could be counted again after the second reset. The bench did not
reproduce that at the gaps it tries (below).

While both resets are asserted, every control flip-flop on the smp and vclk sides is in
reset, and at power-up both are asserted from an unknown state. A record that outlives
both resets therefore has to be cleared by a third reset, and presetn is the one the SoC
asserts at power-up with the others.

Fix
---

apb_regs keeps the record. The writer's open-sweep level reaches pclk through three stages,
one more than the pclk side's capture of the smp reset, and the first pclk cycle that sees
the reset loads the record from the level's two latest samples. Loading drops a cut left
from an earlier reset, since the reset restarts DROP_COUNT. The writer takes the record by
a request and an offer: its request is cleared by its reset and raised once it sees the
offer withdrawn, and the offer stands only while pclk sees the request and not the reset.
The writer's synchronizer of the offer resets to "offered", so the withdrawal it waits for
is a real one, which only comes after pclk has loaded the record. vclk_rst_n takes no part,
and presetn clears the record.

The changed specification text was reviewed on the requirements and the plan alone before
the bench test was written (design review, Reset cut record review). Its first draft read
the open level through four stages, which showed the level 40 to 80 ns before the reset
(RC1), and let the offer come back as soon as the reset was no longer seen, which a short
reset followed by a closing stop gate could miss (RC3). Both were changed in the RTL before
it was committed and laid out. RC2 is not mended: a finished sweep whose last words are
still in the FIFO at smp_rst_n is discarded and not counted, as the specification now
states. RC4 restates the presetn rule as built.

Bench
-----

The run reset_smp_cut (chained behind reset_smp, so the bench keeps 12 runs) cuts the sweep
in delivery seven times with smp_rst_n. Each cut is followed by a new reference pass, ENABLE
= 1 and the stream again from its first sample, and DROP_COUNT is read 16 pclk cycles after
STATUS reads 0 again, after the reference pass and after two whole sweeps.

========================================================  ===============  ===========
cut                                                       earlier RTL      d0203c5
========================================================  ===============  ===========
vclk_rst_n in the same step as smp_rst_n, at word 300     0 (FAIL)         1
vclk_rst_n 3 vclk cycles into smp_rst_n, at word 50       0 (FAIL)         1
vclk_rst_n 300 vclk cycles into smp_rst_n, at word 900    0 (FAIL)         1
vclk_rst_n at the release of a 40 ns smp_rst_n, word 600  0 (FAIL)         1
vclk_rst_n 1 cycle after a 100 ns smp_rst_n, word 150     0 (FAIL)         1
second smp_rst_n 12 cycles after one alone, word 450      0                0
second smp_rst_n 25 cycles after one with vclk_rst_n      0                0
========================================================  ===============  ===========

The figures are the same at N = 256 (`signoff run --only bench`) and N = 512 (`make
bench-512`). On the earlier RTL (commit c795d2c) the run fails at both lengths with
"DROP_COUNT 0 after the release, 0 after the reference pass and 0 after two sweeps,
expected 1" for each of the five vclk cases. The two second-reset cases read 0 on both
RTLs: the double count that reading the earlier RTL suggested was not reproduced at these
gaps, and they stay as a guard. On d0203c5 `signoff run --only bench` passes 18 of 18 items
(figures 1,475 / 2 / 1,528 / 4 / 284, as before) and `make bench-512` passes, and the logs
of the eleven other runs are the same line for line as on commit c795d2c. Mutants (27 of
30, 20 of 20, the same three survivors) and coverage (99.2% of 1,368 lines, 98.2% of 570
branches) are unchanged (`signoff run --only mutants,coverage`). The four-state simulation
passes (scripts/fourstate.sh), and the crossings check on the floorplan database passes
every functional-mode item once the crossing list names the new nets.

Layout and sign-off
-------------------

The RTL of commit d0203c5 was laid out from synthesis with `make THREADS=12 handoff` in a
clean clone from an empty build folder (4 h 25 min). Synthesis at the later commits, with
the bench run and documents added, came out identical to that clone's (checked at commit
4ff2317 in a second clone), so no later stage would run again. `signoff run
signoff/atsugi_pc.toml --record -j 12` then ran in the project's folder at commit 4ff2317
on that build, and the project's own checks of `make signoff` ran beside it by their
commands.

==================  ========  ===============================================================
stage               seconds   result
==================  ========  ===============================================================
synthesis           127       55,845 cells in sign-off's figure (56,031 on release 1.3)
global placement    1,334     47.5% utilization; smp_clk +0.779 ns on the placement estimate
tree stage          377       32 scan hops over 200 um (31 the least the chains allow)
global route        4,267     no overflow left; smp_clk -0.334 ns after balance
detailed route      3,390     0 violations, 0 antenna violations
abutment            18        no abutting pair under the npc spacing
ECO                 5,654     4 routes; round 4 changed nothing, 0 failing endpoints
finish, hand-off    28, 635   14 port nets given their port's name
`signoff run`       5,346     SIGNOFF FAIL on electrical alone, 28 checks passed
==================  ========  ===============================================================

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 2687 s
     fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0_pclk/A 0.5694 ns (at most 0.5),
     ANTENNA_289/DIODE 0.5694 ns (at most 0.5)
     fail slew/shift/ss_100C_1v60: the same 3 pins

The net is pclk's port net. The tree builder placed pclk's root buffer (clkbuf_0_pclk) at
(1818, 1684) um, near its sinks, while the pin is at (1613, 2193) on the north edge, so the
port drives about 0.72 mm of wire. The ECO counted the same pins in its last round (3 at
ss in each mode) and could not change them, since no driver of the net is a cell. The tree
stage gives smp_clk and dac_clk a buffer at the pin and leaves pclk and vclk to the tree
builder. The mend is a buffer at the pclk pin ahead of the tree, which means the layout
again from the tree stage and a full sign-off. It was not started: it takes about five
hours.

Every other check passed, lock among them (frozen, rebuilt, levels and faults not
applicable, record not applicable since the run wrote the record): the bench at N = 256
(18 of 18 items, figures 1,475 / 2 / 1,528 / 4 / 284 as before), gatesim on both netlists
(24 of 24), mutants (27 of 30, 20 of 20), coverage (99.2% and 98.2%), equivalence, crossings
(15 of 15 on the final database), setup and hold in both modes at every corner, clocks,
DRC, LVS, antenna, grid, IR and power.

=========================  ======================  ======================
figure                     release 1.3 (e942e53)   layout of d0203c5
=========================  ======================  ======================
setup, worst               +0.339 ns               +0.741 ns
hold, worst                +0.050 ns               +0.050 ns
cell area                  678,708 um2             677,979 um2
power at the workload      191.8 mW                191.9 mW
IR drop, worst rail        0.55%                   0.56%
synthesized cells          56,031                  55,845
placed cells (sign-off)    75,462                  75,300
slew pins over, ss         0                       3 in each mode (pclk port net)
=========================  ======================  ======================

The sign-off run took 5,346 s beside the own checks and the last runs of the bench tests.

The project's own checks passed: the clock report at the three corners (smp_clk insertion
3.605 ns at ss_100C_1v60, on its pending row, skew 0.411 ns; pclk 1.847 and 0.439 ns, vclk
1.447 and 0.107 ns, dac_clk 2.465 and 0.255 ns; smp_clk 2.002 ns at tt and 1.335 ns at ff)
with each damaged case failing as it must, the floorplan check (26 items), the scan shift
through every chain on the final database and the four-state simulation (384 words, no
mismatch).

The latest smp_clk path at ss_100C_1v60 (scripts/clock_path_trace.tcl on the hand-off
SPEF) now ends at a FIFO entry register: trunk 0.40 ns, stop gate copy 0.50, a clock split
of the ECO 0.51 (1,222 um), a split of the tree stage 0.51 (713 um, 18 loads), the entry
clock gate 0.51, the entry branch driver 0.47 (803 um), a trim delay cell 0.39 and the
entry buffer 0.24 ns. On release 1.3 it ended at an SRAM pin register, at 3.532 ns. The
pending row carries the new figure and path. The layout picture of this database is
runs/28_layout.png. runs/signoff.csv was left as release 1.3's record, since this layout is
not a release.

Weaknesses and what was not checked
-----------------------------------

- The layout fails sign-off on the pclk port net's slew, as above.
- A finished sweep whose last words are still in the FIFO when smp_rst_n falls is not
  counted (row RC2). The sampling window and the presetn rule of rows RC1 and RC4 are
  stated and not tested.
- The count's time is tested only as the bench reads it, 16 pclk cycles after STATUS
  reads 0 again.
- The ECO log of this run gives no count of the trims' delay cells.
