Held last word and the layout with measured views
=================================================

A sweep whose last word waited in the output register when smp_rst_n fell was counted in
DROP_COUNT, although the display still takes that word after the reset and the sweep
arrives whole. This record gives the cause, the repair and its test, a weakness that the
repair brings, and the layout made with it and with the LEF copies of the run record Antenna
views.

Cause and repair
----------------

The pclk record of sweeps cut by smp_rst_n counted a finished sweep as cut from the writer's
last-word toggle until the display's take toggle. smp_rst_n empties the FIFO but leaves the
reader's output register alone, which only vclk_rst_n clears. A last word already moved into
that register therefore survives the reset, yet the record kept counting its sweep until the
take, which in this case comes after the reset.

video_out now gives a third toggle, of each last word moved into the output register
(pop of a word with its last flag that is not dropped). Like the take's toggle it has no
vclk reset and clears while the reader sees the smp side in reset. apb_regs ends the unread
tail on that toggle in place of the take. The free branch keeps the take for vclk_rst_n,
which clears the output register (commit 93bc9db). The crossing entry of the sign-off
configuration names the take's flip-flop and the new toggle. `signoff run --only crossings`,
with a copy of the configuration that names the new layout's placed database in place of the
final one (kept outside the repository), passed its 15 items.

Test
----

reset_smp_held_last is chained onto the reset_smp run, so the bench still has 12 runs. Each
step holds vid_ready low when word 1,023 of a sweep is next, waits until it is offered with
vid_last, pulses smp_rst_n, lets the display take the word after the release and checks that
the sweep ends whole with exactly that word delivered after the reset. DROP_COUNT is then
read after the release, after a new reference pass and after two more sweeps.

====  =====  ===============  =========  ===============  =========  ============
step  sweep  reset after the  reset      vid_ready after  expected   read on main
             offer (vclk)     (smp_clk)  the release                 (256 / 512)
====  =====  ===============  =========  ===============  =========  ============
1     0      1                2          0                0 or 1     1 / 1
2     2      300              40         200              0          0 / 0
3     2      6                40         200              0          0 / 0
4     2      300              2          0                0          0 / 0
5     2      1                40         200              0 or 1     1 / 1
====  =====  ===============  =========  ===============  =========  ============

A 20-cycle smp_rst_n between sweeps restarts the stream between steps 4 and 5 and must read
0. Six vclk cycles are the three pclk cycles of the window that the specification states: a
move less than that before the reset can still be counted, since the toggle crosses in three
stages and the record is loaded in the first pclk cycle that sees the reset. A scan of the
delay (not kept) read 1 for 1 to 3 vclk cycles at N = 256 and for 1 to 2 at N = 512, and 0
from there on.

On the RTL of commit 0b8a474 steps 2 to 4 fail at both lengths, for example at N = 256:

::

  BENCH FAIL at 9681.026 us (40-cycle smp_rst_n 300 vclk cycles into the held last word of
  sweep 2, taken 200 cycles after): DROP_COUNT 1 after the release, 1 after the reference
  pass and 1 after two sweeps, expected 0

On main every run passes at both lengths. `signoff run --only
lock,design,bench,mutants,coverage -j 3` at commit 1b076ea passed every check: the bench's 18
items (1,024 s), line and branch coverage of 99.2% and 98.3%, and 27 of 30 mutants caught
with the three survivors of the run record Mutant survivors. scripts/fourstate.sh passed, and
its case without a vclk reset failed as it must. Every other run's log is the same, byte for byte
apart from Verilator's closing lines, as on the RTL and bench of commit 0b8a474, and the
first 17 lines of the chained run are the old run's. The worst stop_ack_cycles stay 1,528 at
N = 256 and 2,985 at N = 512. The chained run takes about 118 s instead of 57 s.

A weakness of the repair
------------------------

A probe of the bench (not kept) held the last word of sweep 0, pulsed smp_rst_n 300 vclk
cycles later for 40 smp_clk cycles, and 100 vclk cycles after the release pulsed vclk_rst_n,
which cleared the word before the display took it. The sweep was not delivered whole, so
DROP_COUNT should read 1.

============================================  ========  ==================  ==================
case                                          expected  RTL of 0b8a474      main
============================================  ========  ==================  ==================
word cleared by vclk_rst_n after the reset    1         1 at 256 and 512    0 at 256 and 512
word taken after the reset (control)          0         1 at 256 and 512    0 at 256 and 512
============================================  ========  ==================  ==================

The smp reset clears the free branch's record of the unread tail, so the vclk reset finds
none, and the pclk record ended the tail at the move. The older RTL read 1 only because it
counted the held word at the smp reset. A repair would carry a held last word across the smp
reset to the free branch; none was made. Design review row RC12, the specification and the
interface state it, and the README lists it.

The layout
----------

`make THREADS=12 handoff` runs in a clean clone at commit 93bc9db from an empty build folder.
The bench and the documents changed after that commit, and no stage reads them. It replaces
the layout of the run record Antenna views, which was stopped in its ECO on the earlier RTL.

==================  =========  ==============================================================
stage               seconds    result
==================  =========  ==============================================================
views               54         the LEF copies of the run record Antenna views
synthesis           184        54,572 cells (53,961 on the RTL of 6d9bbeb)
global placement    1,699
detailed placement  86
tree stage          339
global route        3,109      12 overflow cells at SRAM edges and 41 elsewhere, left to the
                               detailed router; latest smp_clk register 3.344 ns at the
                               balance check (3.416 ns on release 1.5), smp_clk setup
                               -0.288 ns
detailed route      4,083      three routes; 40 antenna nets after the first (111 diodes), 4
                               after the second (6 diodes), 3 left to the ECO's routes; 6
                               routing violations left to the ECO
ECO                 9,674      clean at round 6's timing after six routes, below
abutment            20         no abutting pair under the npc spacing
finish              28
hand-off            520        the hand-off views; `make handoff` ended with status 0
==================  =========  ==============================================================

The global route's antenna repair put in 459 jumpers and 2,116 diodes in four rounds (906,
104, 15 and 1 violations), and left none.

On the placed database, with the commands of CI's flow steps: both modes' constraint checks
(every name matches, every endpoint constrained), the floorplan check (no item failed), the
scan shift through every chain and, failing as it must, its case with a skipped flip-flop.
`signoff run --early` on it ended in SIGNOFF PARTIAL with its four items passed.

The ECO's rounds, from the stage's round reports (func mode; setup, skew and slew pins at
ss_100C_1v60, hold at ff_n40C_1v95; the timing of a round is that of the route before it):

=====  ==========  ========  ========  ==========  ============================================
round  setup wns   hold wns  skew      slew pins   work of the round and its route
=====  ==========  ========  ========  ==========  ============================================
0      +0.153      +0.024    0.542     243         24 drivers sized, 4 clock nets split, 25 port
                                                   buffers; one DRT-1231 on a reset pin, whose
                                                   net lost its wires too; 13 diodes, then no
                                                   net over the antenna ratio
1      +0.271      +0.006    0.547     49          trim: 88 delay cells in, 11 out, no far-load
                                                   buffer; latest register 3.455 ns before it
                                                   (3.549 ns on release 1.5); 13 diodes
2      +0.355      +0.006    0.377     49          repair (spread under the trim limit): 85
                                                   nets changed
3      +0.353      +0.050    0.376     52          repair: 12 nets changed
4      +0.353      +0.050    0.376     49          size: 11 delay cells out of late smp_clk
                                                   branches (latest register 3.380 ns before
                                                   it), 3 drivers sized, one far-load buffer
                                                   (net22687, 419 um)
5      +0.462      +0.050    0.540     46          size: latest register 3.331 ns before it,
                                                   no delay cell out, 1 driver sized, one
                                                   far-load buffer taking the 22 diodes of
                                                   net25359 (466 um)
6      +0.462      +0.050    0.540     0           clean
=====  ==========  ========  ========  ==========  ============================================

Of the 49 slew pins at ss_100C_1v60 before round 4, 44 are pins of the antenna repair's
diodes and five are signal and repeater pins, up to 0.90 ns against 0.5 ns. Before round 5
the 44 diode pins and two flip-flop inputs of the stage-4 twiddle multiplier
(product_imag[5] and [6]) were left, all at 0.52 ns; round 5's far-load buffer takes the 22
diodes of one of those nets. The skew at ss_100C_1v60 rose from 0.376 to 0.540 ns once round
4's cells were out and routed, since the early registers came earlier (planned late
arrivals from 2.703 ns), while the latest register came 0.049 ns earlier.

.. image:: 33_layout.png

The final database of this layout, drawn by scripts/layout_picture.py (runs/33_layout.png):
the same floorplan as release 1.5, with the four clock trees in colour.

Clock report
------------

scripts/clock_report.tcl on the final database (run by its command in the clone, beside the
hand-off stage), at three corners. Every item passed:

==============  =========================  ========================  ==========================
corner          smp_clk insertion, skew    pclk / vclk insertion     dac_clk insertion, skew
==============  =========================  ========================  ==========================
ss_100C_1v60    3.331 ns, 0.540 ns         1.734 / 1.216 ns          2.427 ns, 0.214 ns
tt_025C_1v80    1.886 ns, 0.313 ns         1.009 / 0.703 ns          1.395 ns, 0.155 ns
ff_n40C_1v95    1.260 ns, 0.216 ns         0.685 / 0.478 ns          0.925 ns, 0.091 ns
==============  =========================  ========================  ==========================

smp_clk insertion at ss_100C_1v60 is 0.084 ns earlier than release 1.5's 3.415 ns and 0.169
ns under the 3.5 ns target. Its skew, 0.540 ns against 0.6 ns, is 0.081 ns over release 1.5's,
and pclk's skew at ss is 0.469 ns (0.194 ns on release 1.5).

Status
------

The layout is finished through the hand-off stage, and its clock report passes. `signoff
run`, the project's other checks on the final database and a measurement of its GDS with
the macros' metal and gates were not run. In the clone, `make THREADS=12
SIGNOFF_FLAGS=--record signoff` is the next step, once the clone is brought to main (only the
bench and documents differ, which no stage reads).
