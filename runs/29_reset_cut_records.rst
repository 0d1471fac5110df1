Reset cut records
=================

The record of a sweep cut by smp_rst_n (run record Reset cut record on pclk) lost its cut to
presetn, and a finished sweep whose last words were still in the FIFO at the reset was not
counted at all. The record now counts up to two sweeps, follows the display's takes itself
and survives presetn alone. The layout of commit d0203c5 had failed sign-off on the slew of
the pclk port net, so the tree stage now buffers the pclk and vclk pins. The new RTL and flow
were started through layout from synthesis, which did not finish in this run.

Cause
-----

The only record of a cut was reset_cut_q in apb_regs, which presetn cleared together with the
pclk side's view of the smp reset. After presetn the first pclk cycle that saw the smp reset
loaded the record again from open-level samples that already showed the writer in reset, so it
read no cut. The open level that the record sampled (sweep_open_q) fell when a sweep's last word
was written, and the free branch's flag of an unread tail was cleared by the smp reset, so a
tail still in the FIFO at the reset never reached the record.

Fix
---

The record counts the open sweep plus an unread tail. pclk tracks the tail itself from three
toggles: last word written (gated smp_clk), last word taken (vclk) and tail dropped at a reader
reset (free branch, new). pclk therefore also sees a take made while the smp_clk source is
off. The record, its synchronizers and the tail tracking have no reset of their own and clear
when pclk sees presetn together with a captured vclk_rst_n, as at power-up. presetn alone only
withdraws the offer, and the writer's taken flag keeps a renewed offer from counting again.
The record is one-hot (one or two sweeps), and the writer adds that number to DROP_COUNT.

Two intermediate versions were read and simulated before this one (design review, rows RC6 to
RC11). The first kept a second record in the FIFO reader and held the open level high with the
free branch's unread tail. It counted a sweep taken whole during a stop with the source off,
counted two cut sweeps as one, and after presetn followed the reader's samples, which go stale
while vclk is stopped. The second tracked the tail on both sides and left the pclk record
unknown after presetn until a tail event, which can take indefinitely while ENABLE is 0, so a
vclk_rst_n near the reset lost the count. The version as built has neither fault in the same
simulations (video_out and apb_regs alone): the directed cases of both readings, power-up in
every release order, and 3,283 smp resets at random times over 60 seeds compared with the
sweeps cut, with no difference (232 more fell in the stated windows or the limit and were left
out). These simulations are not kept in the repository.

What stays is stated in the specification (Resets): sampling windows of about two pclk cycles,
a last word that waits in the output register at the reset, which is counted although the
display still takes it (row RC9), and cuts lost when presetn and vclk_rst_n are asserted
together.

Bench
-----

Four tests join existing runs, so the bench keeps 12 runs: reset_smp_tail behind reset_smp and
reset_smp_cut, reset_smp_cut_preset behind reset_pclk and stop_in_preset, and reset_smp_taken
and reset_smp_two_cuts behind stop. Each cut is followed by a new reference pass, ENABLE = 1 and
two whole sweeps, and DROP_COUNT is read over APB after the release, after the reference pass
and after the two sweeps.

==================================================================  ========  ======  =======
case                                                                expected  before  6d9bbeb
==================================================================  ========  ======  =======
presetn 1 cycle with smp_rst_n, at word 300                         1         0       1
presetn 5 cycles, 3 pclk cycles into smp_rst_n, at word 50          1         0       1
presetn 20 cycles, 300 pclk cycles into smp_rst_n, at word 900      1         0       1
presetn in the pclk cycle of smp_rst_n, at word 600                 1         0       1
presetn 4 pclk cycles ahead of smp_rst_n, at word 150               1         0       1
presetn 1 cycle, 1 pclk cycle after a 20-cycle smp_rst_n, word 450  1         0       1
40-cycle smp_rst_n 400 cycles after the stall at word 1,000         1         0       1
2-cycle smp_rst_n 380 cycles after the stall at word 1,010          1         0       1
17-cycle smp_rst_n 360 cycles after the stall at word 1,020         1         0       1
smp_rst_n after vid_last in a stop, source off at stop_ack          0         1       0
the same, source off 10 cycles after stop_ack                       0         1       0
the same, source running                                            0         0       0
tail of sweep 0 and head of sweep 1 in the FIFO                     2         1       2
tail of sweep 1 and head of sweep 2 in the FIFO                     2         1       2
==================================================================  ========  ======  =======

"before" is the RTL of commit 5be1a1c for the first nine rows (both runs fail at N = 256, and
reset_smp_tail also at N = 512, for example "BENCH FAIL at 6449.866 us (40-cycle smp_rst_n 400 cycles after word
1000): DROP_COUNT 0 after the release, 0 after the reference pass and 0 after two sweeps,
expected 1" and "(1-cycle presetn with smp_rst_n at word 300): DROP_COUNT 0 ..."). For the last
five rows it is the first intermediate version (commit 560549c), at N = 256: "BENCH FAIL at
880.746 us (smp_rst_n after vid_last in a stop, smp_clk off at stop_ack): DROP_COUNT 1 ...
expected 0" and "BENCH FAIL at 928.026 us (smp_rst_n with 16 words of sweep 0 and the head of
sweep 1 in the FIFO): DROP_COUNT 1 ... expected 2". The second intermediate version (commit
fe8daa1) failed reset_smp_cut at N = 256 ("vclk_rst_n with smp_rst_n at word 300: DROP_COUNT 0
... expected 1"), the fault of design review row RC11.

On main (commit 17b9901, RTL of 6d9bbeb) `make bench-512` passes every run, with
stop_ack_cycles 2,985 at worst.
`signoff run --only bench,mutants,coverage` on main at N = 256 had not finished compiling the
bench after 2 h 30 min beside the layout and two other bench builds, and was stopped with the
work, so mutants and coverage were not run on this RTL. The four-state simulation passes
(scripts/fourstate.sh, 384 words, no mismatch), and the crossings check passes every
functional-mode item on a floorplan database of this RTL once the crossing list names the new
nets (the shift-mode item fails there as on every floorplan database, since the scan chains
are inserted in placement).

Flow
----

The tree builder placed pclk's root buffer among its sinks, and the port drove 0.72 mm of wire
to it. The tree stage now adds a buffer 15 um inside the pclk and vclk pins and builds each tree
from its output. The tree builder moves a root's driver beside its first buffer (pclk_port to
(1799, 1738) um in a trial of the stage on the placement of commit d0203c5), so the stage puts
both buffers back at their pins after it and prints their places. On the layout started here
they stand at (1611.8, 2176.0) and (3265.1, 1039.0) um, next to their pins on the north and east
edges. No routed or extracted slew of the port nets has been seen yet.

The latest smp_clk register of the layout of d0203c5 sat behind a delay cell of the ECO's trim
(0.39 ns of 3.605 ns at ss_100C_1v60) on a branch that came out late once routed. The ECO's two
size rounds now first run the two-sided balance with removals only, on the routed arrivals, so
a trim cell left on a late branch is taken out and none is added. It has not run yet.

Layout
------

`make THREADS=12 handoff` was started at commit 6d9bbeb in a clean clone from an empty build
folder. Its stages so far, beside the bench runs of this record:

==================  ========  ===============================================================
stage               seconds   result
==================  ========  ===============================================================
synthesis           201
global placement    1,718     48% utilization; smp_clk worst slack -0.240 ns on the placement
                              estimate (+0.779 ns on the layout of d0203c5)
tree stage          375       port buffers at their pins; smp_clk slack +0.040 ns; 28 scan hops
                              over 200 um (24 the least the chains allow)
detailed placement  105
global route        2,977     1 overflow cell at an SRAM edge; smp_clk slack -0.212 ns
                              after balance; latest register 3.641 ns on the global-route estimate
                              (3.551 ns on the layout of d0203c5)
detailed route      4,912     6 metal spacing violations left, 0 antenna violations
ECO                           started, stopped with the work before its first route
==================  ========  ===============================================================

The layout of d0203c5 came out of detailed route with no violation; this one leaves six metal
spacing violations for the ECO's routes, which did not run. The global-route estimate of the
latest smp_clk register is 0.09 ns later than on the layout of d0203c5, where the ECO then
brought it to 3.605 ns once routed and extracted. Whether the
removal-only balance of the size rounds brings this layout within 3.532 ns is not known.

Not run
-------

No layout of this RTL and flow finished the ECO, so there is no sign-off run, no clock report,
no scan shift on a final database and no figure of smp_clk insertion. Release 1.3 stays the
hand-off, and runs/signoff.csv stays its record.
