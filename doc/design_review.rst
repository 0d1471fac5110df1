Design review
=============

The plan was reviewed twice before design work, on the requirements and the plan alone.
The reviewers worked concrete cases through it and reported only faults they could show.
Each row gives the failing case, its severity, the fix now in the specification and the
test or run that covers it. Run names are the testbench's plusargs (test=workload and so
on), model checks are functions of model/test_model.py and scripts are under scripts/.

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
       balanced with the gated tree. rx_ready comes from the gated side. Open: on the
       first routed database smp_clk skew is 1.063 ns at ss_100C_1v60, with the FIFO
       entry flip-flops earliest (runs/08_first_full_pass.rst, signoff/pending).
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
     - Their registers are placed in the channel beside the pins. Open: the RTL drives
       these pins through address logic, not from a register, so there is no register to
       place yet (listed in signoff/pending).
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
