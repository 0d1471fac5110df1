Design review
=============

The plan was reviewed twice before design work, and once more when the default transform
length changed, each time on the requirements and the plan alone. Each review worked
concrete cases through it and reported only faults it could show. Each row gives the
failing case, its severity, the fix now in the specification and the test or run that
covers it. Run names are the testbench's plusargs (test=workload and so on), model checks
are functions of model/test_model.py and scripts are under scripts/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With both windows closing at cycle 0, band B sample k of the next window overwrote
       word k at about cycle 8k + 8 while forward B read it at 512 + k, so 72 words of
       every band B window came from the next window.
     - serious
     - Band B windows close 64 samples (512 cycles) after band A's, each forward pass
       starts at its own window's close, and the combiner keeps the last 64 band B
       magnitudes of the previous window.
     - test=workload (band B point targets at lags 0 to 80, bit for bit), model check of
       the band B targets, model/schedule.py
   * - R2
     - Keeping lags 128 to 511 suited a convolution, but the product with the conjugate
       spectrum is a correlation. 127 of 384 bins fell into wrap-around.
     - serious
     - Lags 0 to 383 are kept and bins are numbered from the window's first sample.
     - model check against direct correlation at lags 0, 255 and 383, test=workload
   * - R3
     - Reading the product buffer in write order fed the inverse with bit-reversed bins.
     - serious
     - Products and magnitudes are written at natural addresses and every buffer is read
       in natural order. P + M stays below 47 cycles.
     - test=workload, the RTL assertion that no product is read before it is written,
       model/schedule.py
   * - R4
     - One bin a cycle into a 32-entry FIFO drained at 50 MHz overran it, and one bin
       every two cycles ended past the stride and the stop bound.
     - serious
     - Two 16-bit bins a word, the combiner at one bin a cycle, the last word of a window
       in the FIFO near cycle 2,915.
     - test=workload (FIGURE stride_busy_cycles, no sweep dropped)
   * - R5
     - Nothing initialized the clutter banks or the first window after reset, so the
       average read unknown values indefinitely.
     - serious
     - Window words not yet written read as zero, and the first sweep writes the average
       without reading the bank.
     - test=workload (first sweep compared), the four-state Icarus run, gate-level runs
       from random memory contents
   * - R6
     - An APB request still in its synchronizer at the stride end was missed, and
       back-to-back status polling moved about half of all stops to the next stride.
     - serious
     - A stop-pending level to pclk, PSLVERR for new smp-side accesses, and the gate
       closes only when the bridge's last handshake is idle.
     - test=stop (back-to-back SMP_STATUS reads, FIGURE stop_ack_cycles)
   * - R7
     - Held-value crossings lost their state after a reset of one side.
     - serious
     - The stopped state crosses as a level, and the committed bank is sent again when
       either side leaves reset.
     - test=reset_pclk (presetn during a stop), test=reset_smp (configuration read-back
       and output comparison)
   * - R8
     - A bare cut count did not tell the reader which words to discard, and the tail of
       the previous sweep was thrown away.
     - serious
     - The cut sweep's first-word position is published with a Gray cut count, and the
       reader discards only from there.
     - test=vclk (vclk stopped at a sweep end and in mid-sweep, DROP_COUNT checked)
   * - R9
     - A vclk reset alone in mid-sweep delivered a partial sweep ending with vid_last.
     - serious
     - A reset of either side of the FIFO is a cut, and the reader leaves reset
       discarding up to vid_first.
     - test=reset_vclk, test=reset_smp
   * - R10
     - Free-running smp_clk flip-flops ran about 1.8 ns ahead of the gated tree.
     - serious
     - Free-running flip-flops hang behind an always-enabled twin of the stop gate,
       balanced with the gated tree. rx_ready comes from the gated side. Met: smp_clk
       skew at release 1.0 is 0.435 ns at ss_100C_1v60, 0.283 at tt_025C_1v80 and 0.194
       at ff_n40C_1v95 (run record Clock midway buffers on smp_clk only), against 1.063 ns
       on the first routed database (run record First full pass).
     - the skew and insertion script per domain at every corner, and the clocks and
       slack checks of sign-off
   * - R11
     - No cell meets the SRAMs' 0.04 ns slew limit on 216 address and mask pins.
     - serious
     - A run-time Liberty copy without the limit, a max transition in the SDC, and the
       pins listed under [[timing.macro_pin]].
     - the electrical check of sign-off
   * - m1
     - Clearing enable waited for a sweep start, so with the transmitter in standby no
       reference could be loaded.
     - minor
     - A cleared enable takes effect once the window in progress has drained, at once if
       none is.
     - test=apb (disable with no sweeps, then a reference load)
   * - m2
     - smp_rst_n during a stop dropped stop_ack while stop_req was high.
     - minor
     - The reset ends the stop, and the block stops again within 8 cycles if stop_req is
       still high.
     - test=stop (a reset during a stop)
   * - m3
     - Separate configuration writes could straddle a sweep start.
     - minor
     - One commit write loads the set.
     - test=apb (configuration case)
   * - m4
     - Seven read-address pins of each 2 KB macro sit near its write side.
     - minor
     - Every SRAM input pin is driven straight from a register in its wrapper, and
       placement puts each pin's register just outside the macro edge that holds the pin.
       On the placed database of the second full pass all 824 registered pins have their
       register within 100 um (62 pins are tied).
     - scripts/check_floorplan.tcl (pin_registers)
   * - m5
     - Taps were missing from the cell budget.
     - minor
     - Cell counts are placed cells without taps, and the tap area joins the core
       arithmetic.
     - scripts/check_floorplan.tcl (utilization)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With 6-bit FIFO pointers and 1,024-word sweeps, a cut position published at
       pointer 0 looks 29 words ahead of a reader at pointer 35 instead of 35 behind. The
       reader then delivers the rest of the cut sweep and discards the next whole sweep
       without counting it.
     - serious
     - FIFO pointers and the cut position are 12 bits wide, so that one sweep plus the
       depth is unambiguous. The entry address stays 5 bits.
     - test=vclk (vclk stopped after exactly 32 words of the first sweep, which starts at
       FIFO pointer 0, then restarted)
   * - S2
     - A reset of one domain cleared crossing state of another domain asynchronously,
       inside the setup window of that domain's live flip-flops.
     - serious
     - A foreign reset clears only a capture flip-flop, whose output is synchronized and
       used as a synchronous clear. Pointer synchronizers have three stages.
     - the crossings check of sign-off, test=reset_smp, test=reset_vclk
   * - S3
     - After smp_rst_n alone in the middle of a reference pass, processing could run on a
       reference memory holding half spectrum and half time samples, with no indication.
     - serious
     - The references-valid bit (SMP_STATUS bit 1) is cleared by smp_rst_n and by any reference
       write, set only by a completed pass, and enable takes effect only while it is set.
     - test=reset_smp (smp_rst_n during a reference pass, then a commit of ENABLE without a
       new pass), test=apb
   * - S4
     - After presetn alone during a stop, the pclk synchronizers read "running" for two
       cycles, so an access started then waited for a clock that was stopped.
     - serious
     - The pclk synchronizers of stop-pending and stopped reset to "stopped".
     - test=reset_pclk (an access in the first cycle after presetn during a stop)
   * - S5
     - Resending the live pclk registers after smp_rst_n could apply a set that was never
       committed, and a commit waiting for a sweep start could block a stop.
     - serious
     - COMMIT copies the staging set into a committed bank, only that bank is sent and
       resent, smp_clk acknowledges once its shadow is loaded, and the shadow is applied
       at the sweep start.
     - test=reset_smp (an uncommitted GAIN_A across smp_rst_n, output compared bit for bit),
       test=apb (a commit while smp_clk is stopped does not hold off the stop)

Transform length review
-----------------------

The change of the default transform length to 256 was reviewed on the requirements and the
changed specification alone, with model/schedule.py and the model run again. Cycles are at
the SRAM pins, counted from cycle 0 of the stride schedule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R-256-1
     - The stop drain was the last output word of the window in progress. At N = 256
       window 11 gives no output, so a stop pending just after its close found it drained
       and could close the gate about 20 cycles into the stride, with forward A in
       flight. Window 10 writes its last word at 1,387 + d, while its band B lags 160 to
       191 go into the history until 1,472.
     - major
     - The drain before a stop and after ENABLE = 0 is stride control idle, for every
       window (1,495 cycles after cycle 0 at N = 256 and 2,952 at N = 512 as built). The
       stop run measures at most 1,528 and 2,985 cycles against 3,200.
     - test=stop (stop requested at the close of windows 10 and 11 at N = 256),
       model/schedule.py
   * - R-256-2
     - A 64-sample full-scale chirp reference against an echo at band amplitude 16,376
       (an input of 2,047 through the gain of 8) gave 65,502 in ideal terms at N = 256
       and clipped in the inverse pass. The same case at N = 512 peaks at 32,747.
     - major
     - Products are rounded by 2^D with D = 15 + log2(512 / N), 16 at N = 256, so r is
       the correlation over 2^20. The case peaks at 32,756 without saturation (32,755 at
       N = 512), and the first case's gains are back at 1,000 and 800.
     - check_full_scale_echo in model/test_model.py, at every kept lag of both lengths
   * - R-256-3
     - The plan did not show that N = 256 reaches about 37,000 cells. Only the
       flip-flop delays (2,048 flip-flops), the band B history (512) and one butterfly
       and twiddle multiplier shrink with N, against 44,290 cells above the goal at 512.
     - major
     - The plan lists what shrinks with N and takes the cell count at N = 256, by unit at
       both lengths, from the trial synthesis.
     - runs/09_transform_length.rst
   * - R-256-4
     - The size and utilization in the floorplan (0.54 mm2 of cells, 46.9%) are those of
       the 512 pass. With the cells expected at N = 256 the core arithmetic gives a die
       narrower than the macro rows' floor of 3,212 um.
     - minor
     - The plan marks the figures as the 512 pass. The 256 figures come from the trial
       synthesis and the next full pass, where the floorplan script widens the core to
       the floor.
     - the next full pass's floorplan check (scripts/check_floorplan.tcl, utilization)
   * - R-256-5
     - A sweep of 18,432 cycles of 12.5 ns was given as 184.32 us.
     - minor
     - 230.4 us.
     - none, a text fix
   * - R-256-6
     - The interface gave REF_A and REF_B words 0 to 127 as writable at N = 256. A
       128-sample reference was accepted, the pass read words 0 to 63 only and the
       spectrum overwrote the rest, with no outcome defined.
     - minor
     - Words 0 to N/4 - 1 are writable. At N = 256 a write to words 64 to 127 gets PSLVERR
       and changes nothing, and reads of words 0 to 127 return the memory as at 512.
     - test=apb (a write to REF word 64 at N = 256 refused)
   * - R-256-7
     - The rx_ready hold after a late band B close was said to protect band B's window,
       which no sample reaches at N = 256, and its length was not given. After one
       5-cycle sample gap rx_ready is low about 270 cycles.
     - minor
     - At N = 256 the hold keeps the next window from closing before the stride is idle,
       and at N = 512 it keeps band B's window from being overwritten. It lasts at most
       275 cycles at N = 256 and 534 at N = 512.
     - test=slow_input

The review worked the other figures at N = 256 through and found them sound. Band A
window 0 of a sweep spans t0 to t0 + 255 and gives bins 0 to 191, window 10 gives lags 0
to 127 and window 11 none, so a sweep has 10 x 96 + 64 = 1,024 words and no word spans two
windows. Both forward passes read their words 2,055 cycles before new samples overwrite
them. Product bin 15 is written at 522 and read at 527 (P + M = 20, below 25), the inverse
reads come 119 cycles before the magnitudes overwrite them, and band B lag 15 is written
at 1,290 and read at 1,296, which needs COMBINE_DELAY of 200 or more. The band B history
pairs correctly for d = 0, 5 and 32. Stride control is idle at 1,496, before the next
close at 1,534, and stride_busy_cycles is 1,468 to 1,502. With a 64-sample reference
m + k stays at 254 or below, so there is no wrap-around. Tones of 2,000 and 2,047 give 32,000 and 32,752
after the forward pass, and 2,100 saturates. The combiner at unity gain stays at 45,056 or
less, the clutter average stays between a and c, and the FIFO pointers and cuts give whole
sweeps and counted drops. The requirement figures (20 MSPS, 15 m bins, 2,048 bins per
sweep, the 32-bin band B alignment and the decimator's 63.3 dB stop band) hold as well.

Clock tree plan review
----------------------

The clock tree plan (specification, Floorplan and clocking) was reviewed on the plan, the
tree stage's code and two tree stage databases, on placement and global-route estimates
only. Routed parasitics, capture mode, stop and restart in simulation and the pclk, vclk
and dac_clk trees were not part of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - CT1
     - The stop gate's twin drove 1,283 um of wire to its leaves (0.233 pF, 1.05 ns of
       slew), and the stage limit of 0.26 pF, set for buf_16, never fired on a sdlclkp_4,
       which reaches 0.5 ns near 0.1 pF.
     - serious
     - A clock gate that would drive more than 0.1 pF gets a buffer beside it that takes
       its loads (flow/5_cts.tcl).
     - the tree stage log of the run record Wire estimates fitted to extraction, and sign-
       off's slew check
   * - CT2
     - Root nets end the tree stage at up to 0.365 pF with 0.58 ns of slew, over the 0.26
       pF that the plan gives, and nothing checks the limit again after balancing.
     - moderate
     - Partly fixed. The plan now says that the roots are not cloned and that a single load
       is repeated only above 0.34 pF. Nets still over the limit are left to the ECO. On
       the final database of release 1.1 (run record ECO clock clones placed midway) no pin
       is over the slew limit at any corner, and the four root buffers' outputs read 0.17
       to 0.39 ns at ss_100C_1v60 (scripts/clock_pin_slews.tcl on the clock report's
       extraction). The root nets' load at the tree stage was not read on this run. On
       release 1.2 (run record dac_clk line and release 1.2) the root nets are split at
       0.18 pF but the roots themselves are not, no pin is over the limit at any corner,
       and the root outputs read 0.22 to 0.46 ns at ss_100C_1v60; row CT11 carries what
       stays open.
     - sign-off's slew check and scripts/clock_pin_slews.tcl on releases 1.1 and 1.2
   * - CT3
     - The latest path zig-zags, 3,659 um of hops against 1,760 um in a straight line,
       since each clone stands beside its original.
     - moderate
     - Partly fixed. The ECO's clones of round 0 stand midway towards their group unless a
       clock gate feeds them, and a clock buffer whose loads stand together moves midway
       to them (run record ECO clock clones placed midway). The tree stage's clones still
       stand beside their original, listed in the plan. On the trial of the run record Clock
       rule and kept tree, with 104 such clones, a level net of the latest path routed
       1,086 um against 662 um planned. On release 1.2 the latest path's level 1 net and
       the FIFO entry drive net are 757 and 736 um long.
     - the clock report and sign-off's slew check on the run record ECO clock clones
       placed midway, and the latest path of release 1.2
   * - CT4
     - A lone delay cell behind a 0.42 ns slew took 0.434 ns where 0.35 ns was counted, and
       its branch became the latest (0.08 ns later).
     - serious
     - A chain's first cell is counted as 0.45 ns and each further cell as 0.19 ns. No
       balancing round now raises the latest sink (3.915 to 3.896 ns on the tree stage).
     - the tree stage log of the run record Wire estimates fitted to extraction
   * - CT5
     - Moved among their entry's flip-flops, the FIFO entry gates got enable nets with 1.58
       ns of slew and failed setup by 0.41 ns at the tree stage.
     - serious
     - The gates stay beside the write decode and drive one buffer there. The tree stage's
       setup is +0.378 ns.
     - the tree stage timing and sign-off's slack check
   * - CT6
     - In shift mode every register clock pin gets a clock and no hold path is negative at
       ff_n40C_1v95, but shift hops across leaves rose from 404 to 616 under 0.25 ns of
       hold slack, and the tree stage repairs func mode only.
     - moderate
     - Shift hold is repaired by the ECO and judged by sign-off in both modes; on release
       1.2 the worst shift hold is +0.051 ns at ff_n40C_1v95. Weighting a change of leaf
       by its skew in the scan order is open.
     - sign-off's slack check in the shift mode
   * - CT7
     - The stop gate's enable has 0.81 ns of slew and its SCE pin (test_mode) 0.76 ns.
     - minor
     - Met, with no fix of its own. On the final database of release 1.1 (run record ECO
       clock clones placed midway), at ss_100C_1v60 on the clock report's extraction, the
       enable reads 0.15 ns and SCE 0.47 ns of rising slew (scripts/clock_pin_slews.tcl),
       under the 0.5 ns limit; SCE has 0.03 ns to spare. On release 1.2, with a copy per
       root, every copy's GATE reads 0.17 ns and SCE 0.26 ns.
     - sign-off's slew check and scripts/clock_pin_slews.tcl on releases 1.1 and 1.2
   * - CT8
     - The plan's figures differed from the code (gate load, leaf size, the SRAM clock
       pins' stage count) and the Scan paragraph described the stitching before the tree.
     - minor
     - The plan's text and table were corrected.
     - this review
   * - CT9
     - The netlist has no falling-edge flip-flops, so their ordering rule is never
       exercised, and a flip-flop with a CLK_N pin would stop the scan ordering.
     - minor
     - Open. No damaged case with such a flip-flop exists.
     - none

Stop gate copies review
-----------------------

The flow of commit 48a9292 (run record Stop gate copies and two-sided balance) copies the stop
gate once per root buffer and balances the smp_clk tree both ways. It was reviewed apart
from its design work, on the flow's code and two tree stage trial databases built
from release 1.1's placement, one with the copies and the two-sided balance and one with the
copies and the earlier one-sided balance. Sinks were timed on the tree stage's own estimate;
gating checks, enable timing and shift hold on placement parasitics; the balance once more on
a global route of every net. Routed and extracted timing, the global route stage's own
balance, the ECO, the equivalence check and gate-level stop runs were not part of it. That
flow was first not kept, since its record run failed sign-off on slew on the dac_clk line;
with the dac_clk tree rebuilt it is release 1.2 (commit 9ebe418, run record dac_clk line and
release 1.2), and each row gives the state on commit 48a9292 and on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - CT10
     - The latest sinks (3.365 ns at ss_100C_1v60 on the tree stage's estimate) are read
       data registers at u_inbuf_a's inner edge and FIFO entry words, each behind an unsplit
       root, three clones beside their originals and two delay cells (0.486 ns). The tree
       stage ends 0.111 ns past its balance target of 3.254 ns, and a global route of every
       net moves the latest sink to 3.440 ns.
     - moderate
     - Open. The balance ran again after the full global route and in the ECO's trims, and
       the record run's final latest register still sat behind three delay cells (0.865 ns)
       on a level net that routed 1,437 um. On release 1.2 it sits behind one delay cell
       of the second trim (0.373 ns), whose target the first trim's route had moved from
       3.424 to 3.602 ns.
     - the run records Stop gate copies and two-sided balance, and dac_clk line and
       release 1.2
   * - CT11
     - The root nets are never split: 0.171 to 0.331 pF and up to 0.531 ns of slew on the
       tree stage's estimate (0.757 ns on placement parasitics).
     - moderate
     - Closed on release 1.5. A clone beside its root drives the same wire: with root clones allowed, each
       copy came to drive up to four roots and the latest register came later. On the
       record run the ECO put a buffer midway on clk_smp_3_net, a further stage below it.
       On release 1.2 the ECO cloned clk_smp_3 beside it and put a far-load buffer on
       clk_smp_3_net and on its clone's net, 0.458 ns on the latest path. A trial that
       splits such a root once at the tree stage behind a gate copy of its own left the ECO
       no root to buffer (run record Root split by gate copies). On release 1.4 the ECO's
       round 1 put a far-load buffer on clk_smp_2_net (0.459 ns), which sets the latest
       register at 3.657 ns. Main's tree stage now splits each root over 0.18 pF once behind
       a gate copy of its own (commit 3de2367); on its finished layout the ECO put no
       buffer on a clock net and the latest register came to 3.415 ns (run record Root
       split layout), which is release 1.5.
     - the run records Stop gate copies and two-sided balance, dac_clk line and release
       1.2, Release 1.4 and Root split layout
   * - CT12
     - Each copy must switch with the gate. All four are sdlclkp_4 on the trunk, the
       enable and the test enable, each driving its own root; the gating checks agree within
       0.001 ns (setup 7.673 ns and hold 3.757 ns at ss_100C_1v60, 10.563 and 1.252 ns at
       ff_n40C_1v95). The root split layout has eight copies on the same three nets, which
       the clock report checks at each corner; release 1.5's sign-off passed its rtl,
       equiv and gatesim checks with them.
     - none
     - Closed on commit 48a9292 and on release 1.2, where sign-off's rtl, equiv and
       gatesim checks passed with the copies.
     - the two record runs' sign-off reports
   * - CT13
     - The enable register is set asynchronously when smp_rst_n asserts. Behind several
       copies, a set that lands near a falling clock edge can open the copies one edge apart.
       Every timed change of the enable reaches the four GATE pins of release 1.2 within
       0.001 ns while the clock is high.
     - minor
     - Open for any later copy of the gate. Only registers held in reset see the extra
       edge. No gate-level run asserts smp_rst_n during a stop.
     - none
   * - CT14
     - The copies move the common point of paths between roots from the gate output to the
       trunk, which costs 0.013 ns of hold at ff_n40C_1v95. Only four shift paths run between
       copies (worst hold 0.120 ns).
     - minor
     - Closed on commit 48a9292 and on release 1.2: hold was met in both modes at every
       corner (+0.051 ns on release 1.2).
     - the two record runs' sign-off reports
   * - CT15
     - The router drops the clock rule on congested nets (13 at the tree stage, two root
       nets on the full global route), which are still timed with the rule's values, and the
       FIFO entry branches, which carry no rule, are timed with them too, about 0.055 ns
       early.
     - moderate
     - Open. The ECO, the clock report and sign-off time the extracted wires, so only the
       estimates are affected.
     - none
   * - CT16
     - 321 delay cells, 83% of the sinks behind at least one, and the free branch behind a
       chain of eight.
     - minor
     - Open. They cost power, not timing.
     - sign-off's power figure
   * - CT17
     - The clock report's copy check compared nets: it passed a removed copy and would fail
       an enable that a repair buffer feeds.
     - moderate
     - Fixed on commit 48a9292 (sources through buffers, every root behind a gate, two
       damaged cases), reverted with that flow and restored with it for release 1.2.
     - make clock-report-bad on commit 48a9292 and in the record run of release 1.2
   * - CT18
     - GATE and SCE of the copies read 0.856 and 0.784 ns of slew on placement parasitics at
       the tree stage, the case of CT7.
     - minor
     - Repaired by the flow: no stop gate pin was over the limit on either record run.
     - the two record runs' sign-off reports

Reset cut record review
-----------------------

The record of sweeps cut by smp_rst_n is kept in apb_regs on pclk, with a request and an offer
to the writer (specification, Resets). Rows RC1 to RC5 come from reviewing the text of the
specification and the interface, on the requirements and the plan alone, case by case and edge
by edge, before the first bench test of the record was written. Rows RC6 to RC11 come from two
readings of the RTL of two intermediate versions, each with a simulation of video_out and
apb_regs alone (sweeps of 6 to 45 words, the stop gate driven by the testbench, no
metastability). The first version kept a second record in the FIFO reader and took the unread
tail from the free branch; the second tracked the tail on both sides. The RTL as built was then
run through the same simulations: the directed cases of both readings, power-up in every release
order, and smp resets at random times over 60 seeds, of which 3,283 were compared with the
sweeps cut with no difference and 232 fell in the windows or the limit stated in the
specification and were left out. These simulations are review aids and are not kept in the
repository; the bench runs named below cover the cases. The RTL was changed with the text.
Row RC12 comes from a probe of the bench on the RTL of row RC9's fix, which is not kept either.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - RC1
     - With the open level read through four stages, the record showed that level 40 to
       80 ns before smp_rst_n fell, so a sweep whose first word was written 60 ns before
       the reset was not counted, and one cut by vclk_rst_n 50 ns before it was counted
       again after it.
     - minor
     - The level crosses in three stages and the record takes its two latest samples, so it
       always includes the last sample before the reset. The remaining window (a sweep
       opened less than one pclk cycle before the reset, closed or cut less than two
       before) is stated in the specification.
     - none
   * - RC2
     - A finished sweep whose last 24 words are still in the FIFO when smp_rst_n falls is
       discarded with the FIFO and not counted.
     - moderate
     - The record also counts a finished sweep whose last word the display has not taken,
       which pclk tracks from the last-word toggles, so such a sweep is counted.
     - test=reset_smp_tail (three resets 360 to 400 cycles after word 1,000 to 1,020 with the
       display stalled, DROP_COUNT 1)
   * - RC3
     - With the offer withdrawn only while the pclk side sees the reset, a short smp_rst_n
       followed by the stop gate closing again (stop_req still high) could let the writer
       miss the withdrawal and never count the cut.
     - moderate
     - The offer stands only while the pclk side sees the writer's request and not the
       reset, so it stays withdrawn until the writer has raised its request.
     - test=stop (smp_rst_n during a stop with stop_req high, DROP_COUNT 1 after the
       restart)
   * - RC4
     - presetn rising less than four pclk cycles before smp_rst_n falls, or falling up to
       two smp_clk cycles before the count, gave the opposite of the stated presetn rule.
     - minor
     - The record and its tail tracking have no reset of their own and clear only when pclk
       sees presetn and vclk_rst_n asserted together, as at power-up. presetn alone withdraws
       and renews the offer.
     - test=reset_smp_cut_preset (presetn with, 3 and 300 pclk cycles into, 4 cycles ahead of
       and 1 cycle after smp_rst_n, DROP_COUNT 1)
   * - RC5
     - The text left the offer's reset value, the order of record and offer and the end of
       the count time open.
     - minor
     - The specification gives the writer's offer synchronizer reset value ("offered"), the
       record loaded before the offer can return, and DROP_COUNT showing the count 16 pclk
       cycles after STATUS first reads 0 again, with smp_clk running.
     - test=reset_smp_cut (DROP_COUNT read 16 pclk cycles after STATUS first reads 0
       again, after vclk resets in and just after the smp reset)
   * - RC6
     - With the unread tail taken from the free branch, a sweep whose last word the display
       took during a stop with the smp_clk source off was counted by a following smp_rst_n,
       since the free branch had not seen the take.
     - moderate
     - pclk tracks the unread tail itself from the last-word toggles, so it sees the take
       while smp_clk is off.
     - test=reset_smp_taken (smp_rst_n after vid_last in a stop with the source off at and 10
       cycles after stop_ack, and running, DROP_COUNT 0)
   * - RC7
     - A finished sweep's tail unread in the FIFO and the next sweep begun, both cut by one
       smp_rst_n, were counted once.
     - minor
     - The record holds one or two sweeps, and the writer adds that number.
     - test=reset_smp_two_cuts (the tail of one sweep and the head of the next in the FIFO,
       DROP_COUNT 2)
   * - RC8
     - A second record in the FIFO reader, taken when presetn had cleared the pclk one,
       followed samples from before a stop of vclk: a sweep begun while vclk was stopped was
       not counted, and one that the writer cut on a full FIFO and counted before the reset
       was counted again.
     - moderate
     - The reader's record is removed. The pclk record survives presetn alone (row RC11).
     - none
   * - RC9
     - A sweep whose last word waits in the output register at smp_rst_n was counted,
       although the display still takes that word after the reset.
     - minor
     - The pclk record ends a finished sweep's tail when the reader moves its last word into
       the output register, which only vclk_rst_n clears. The free branch still judges a vclk
       reset by the display's take. A move less than about three pclk cycles before the reset
       can still be counted.
     - test=reset_smp_held_last (smp_rst_n with the last word held in the output register,
       DROP_COUNT 0)
   * - RC12
     - With the tail ended at the move into the output register, a last word held there over
       smp_rst_n and then cleared by vclk_rst_n before the display takes it is not counted.
       The smp reset has cleared the free branch's unread tail, so the vclk reset finds none.
       A probe of the bench read DROP_COUNT 0 at N = 256 and 512, where the take-based record
       read 1.
     - minor
     - None. The specification and the interface state it, and the README lists it.
     - none
   * - RC10
     - The text gave the presetn rule as four pclk cycles, where the samples are real seven
       pclk edges after presetn rises, said a late-opened sweep is not counted where it may
       not be, and did not say when the count waits.
     - minor
     - The specification and the interface give the behaviour as built.
     - none
   * - RC11
     - A pclk record that presetn clears stayed unknown after presetn until pclk saw a tail
       event, which can be indefinitely while ENABLE is 0, and the reader's tail flag missed a
       tail dropped while the smp_clk source was off. A vclk_rst_n near the reset then lost
       the count.
     - moderate
     - The record and its tail tracking clear only when presetn and vclk_rst_n are asserted
       together, so a cut is lost only then.
     - test=reset_smp_cut_preset (presetn with, 3 and 300 pclk cycles into, 4 cycles ahead of
       and 1 cycle after smp_rst_n, DROP_COUNT 1)
