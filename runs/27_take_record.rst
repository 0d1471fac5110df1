Take record and the count of a reset cut
========================================

Two counting defects of release 1.3's video FIFO were found at the ports, at both transform
lengths. Every delivered word was right in both. The first, a sweep delivered whole but
counted in DROP_COUNT after a stop, is mended in the RTL. A layout of the mend's first form
failed sign-off, and the final form is not laid out yet. The second, a sweep cut by smp_rst_n and not counted when vclk_rst_n follows, is not mended,
because no flip-flop of the block can keep its record through both resets and still come
out of power-up in a known state.

A take counted as a loss
------------------------

The display stops taking words near the end of a sweep, the writer finishes the sweep into
the FIFO, and a stop follows with the smp_clk source switched off at stop_ack. The display
then takes the rest of the sweep, vid_last included, and vclk_rst_n is asserted in the same
stop. DROP_COUNT rose by one for each such stop, although every sweep arrived whole. With
smp_clk left running in the same stop the count was right.

The take flipped a toggle on vclk (tail_taken_q) that vclk_rst_n cleared. Its synchronizer
runs on the free smp_clk branch, which does not run while the source is off, so the reset
put the toggle back before the smp side had sampled the flip. When smp_clk started again
the smp side saw the vclk reset with the tail still unread and counted the sweep.

The toggle now has no vclk reset, so a take stays visible until the smp side has seen it.
It clears while the reader sees the smp side in reset, through the same capture and
synchronizer as the rest of the reader's crossing state, and that is also how it gets a
value at power-up. A random start before that reads as one take with no tail unread, which
changes nothing. The toggle's synchronizer now has two stages, as many as the vclk reset
capture has behind it, so a take made before the reset is seen no later than the reset, and
a take seen in the same cycle as the reset keeps the sweep from being counted.

The first form of the mend cleared the toggle directly with the smp reset (commit
772181b). It passed the bench at both lengths and was laid out from synthesis, but its
sign-off run failed the crossings check, since the smp reset then reached a vclk flip-flop
that is not a capture flip-flop and feeds more than one flip-flop:

.. code-block:: text

   FAIL  crossings    14 of 15 items passed, 190 s
     fail reset/...: u_smp_reset_sync.stage_q[1] to u_video_out.tail_taken_q: stage 1 of 2
     (u_video_out.tail_taken_q) must feed one flip-flop of its own clock and nothing else, and
     feeds u_video_out.tail_taken_q, u_video_out.u_tail_taken_sync.stage_q[0]

That broke the project's own rule that a foreign reset clears only a capture flip-flop
(design review row S2), so the RTL was changed to the synchronous clear above rather than
the crossing listed as an exception. The crossings check, run with a copy of the sign-off
configuration on the floorplan database of the changed RTL, passes every functional-mode
item (16 of 17; the one miss is the shift mode, which that database cannot limit to scan
chains because they are inserted in placement). The changed RTL has not been laid out.

The bench run reset_vclk_taken (chained behind reset_vclk_in_stop) makes three such stops:
smp_clk off at stop_ack with vclk_rst_n 0 vclk cycles after vid_last for 1 cycle, smp_clk
off 10 cycles after stop_ack with the reset 30 cycles after vid_last for 20 cycles, and
smp_clk left running as a control. DROP_COUNT must read 0 after each stop and at the end,
and every sweep must arrive whole against the model.

=======================================================  ==================  ==========
DROP_COUNT in reset_vclk_taken, N = 256 and 512           release 1.3's RTL   mended RTL
=======================================================  ==================  ==========
after stop 1 (smp_clk off at stop_ack, reset 0 cycles)    1                   0
after stop 2 (smp_clk off 10 cycles later, reset 30)      2                   0
after stop 3 (smp_clk running, reset 15 cycles)           2                   0
at the end of the run                                     2                   0
=======================================================  ==================  ==========

On release 1.3's RTL the run fails at both lengths with "DROP_COUNT 1 after the stop at
the end of sweep 0, which was delivered whole, expected 0" (from the bench built with the
sign-off's and bench_512.sh's flags, one run at a time). With the first form of the mend
(commit c867f85) and with the final one (commit b8746ce), `signoff run --only bench`
passes 18 of 18 items and `make bench-512` passes. The logs of the two forms are the same
line for line at both lengths, and the earlier runs' logs are the same as on release 1.3.
The figures stay as they were (stride_busy_cycles 1,475, stop_ack_cycles 1,528 at N = 256
and 2,985 at N = 512, restart_cycles 4). The new run's own stops take 1,297 cycles at most at N = 256 and 21 at
N = 512. Mutants (27 of 30 and 20 of 20, the same three survivors) and coverage (99.2% of
lines, 98.2% of branches) are unchanged with both forms (`signoff run --only
mutants,coverage`); no drawn mutant lands in the take logic. `make ci-flow` on the final
form passes both modes' constraint checks and the floorplan check (47.5% after global
placement).

A cut lost to an overlapping reset
----------------------------------

smp_rst_n cuts a sweep that the display is taking. Its count is made after the smp side
leaves reset, so the cut is kept on the vclk side (reset_cut_q) until the writer
acknowledges it. If vclk_rst_n is asserted while smp_rst_n is still held, or before the
writer has counted the cut after the release, the record is cleared and DROP_COUNT reads 0
where it should read 1.

While both resets are asserted, every control flip-flop of the FIFO is in reset: the smp
side's by smp_rst_n, the vclk side's by vclk_rst_n, and each capture flip-flop by the
foreign reset it captures. Only the entries, the cut position and the output data carry no
reset. A record that outlives both resets therefore needs a flip-flop that neither clears.
At power-up both resets are asserted together from an unknown state, and the reported input
with vclk_rst_n 0 vclk cycles after smp_rst_n is the same sequence, different only in the
state before the resets. Such a flip-flop would leave power-up unknown (X in the four-state
simulation, either value on silicon), and DROP_COUNT could read 1 after power-up. A mend
therefore needs a choice outside this RTL: the specification can state the loss, the record
can also be kept on the pclk side and cleared by presetn (a reset of smp_rst_n together
with presetn would then lose it instead), or the block can get a power-on reset input.
None of these was made.

A copy of the bench with the reported input (smp_rst_n at word 300 of sweep 0, vclk_rst_n
for 4 vclk cycles after a delay, smp_rst_n released 10 smp_clk cycles later, the references
passed again and ENABLE = 1 committed, then the stream again from its first sample) was run
at N = 256 on both RTLs and is not part of the bench. It reads DROP_COUNT 0 for every delay
and 1 without the vclk reset.

=================================  ==================  ==========
vclk_rst_n after smp_rst_n         release 1.3's RTL   mended RTL
=================================  ==================  ==========
0, 2, 3, 5, 10 or 300 vclk cycles  0                   0
no vclk reset                      1                   1
=================================  ==================  ==========

Layout and sign-off
-------------------

The first form of the mend was laid out from synthesis with `make THREADS=12 handoff` in a
clean clone at commit 772181b, and signed off there at commit d82d770 with `make
THREADS=12 SIGNOFF_FLAGS=--record signoff` (the bench run and specification added;
synthesis ran again and came out identical, so no later stage ran again).

==================  ========  ===============================================================
stage               seconds   result
==================  ========  ===============================================================
synthesis           149       55,100 cells in sign-off's figure (56,031 on release 1.3)
global placement    1,504
tree stage          362
global route        2,336     45 overflow cells at SRAM edges; smp_clk -0.165 ns after balance
detailed route      2,803     0 violations
ECO                 6,768     clean after 5 routes; ss setup +0.680, ff hold +0.051 ns
abutment            397       one buf_1 left of and2_0 (0.16 um npc gap) moved, 3 nets routed
finish, hand-off    28, 630
`signoff run`       4,002     SIGNOFF FAIL on crossings alone, 27 checks passed
==================  ========  ===============================================================

Sign-off's figures for that database: setup +0.680 ns, hold +0.051 ns, cell area 675,930
um2 and power 190.8 mW. The clock report that the same command ran after it gives smp_clk
an insertion of 3.748 ns and a skew of 0.402 ns at ss_100C_1v60 (3.532 and 0.402 ns on
release 1.3). DRC, LVS, antenna, IR, the bench at N = 256 on the RTL and on
both netlists, and every timing check passed. The database is not a release, since the
crossing failure is a real breach of the reset rule, and its runs/signoff.csv was not kept.
The final form has not been laid out.

Weaknesses and what was not checked
-----------------------------------

- A cut by smp_rst_n is not counted when vclk_rst_n is asserted before the writer has
  counted it, as above.
- Found by reading the RTL and not run: the writer's acknowledge of such a count
  (reset_cut_counted_q) is cleared by the next smp_rst_n. A second smp_rst_n within a few
  cycles of the first one's release, before the reader has seen the acknowledge, leaves the
  reader's record set, and the cut is counted again after the second reset although no
  sweep was open then.
- The bench run reset_vclk_taken covers takes made 15 ns or more before the reset. A take
  and a reset within the same sampling window of the free branch may go either way.
