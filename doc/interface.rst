Atsugi-PC interface
===================

This page gives what is seen at the ports and registers of atsugi_pc. The behaviour behind
it is in the specification (doc/plan.rst).

Ports
-----

=================  =====  ======  =========  ==========================================================
port               dir    width   clock      function
=================  =====  ======  =========  ==========================================================
rx_i, rx_q         in     12      smp_clk    input sample, two's complement
rx_valid           in     1       smp_clk    sample present
rx_sweep           in     1       smp_clk    first sample of a sweep (with rx_valid)
rx_ready           out    1       smp_clk    sample accepted when rx_valid and rx_ready are high
dac_clk            in     1                  DAC bus clock, 100 MHz
dac_in             in     72      dac_clk    DAC bus from the waveform generator
dac_out            out    72      dac_clk    DAC bus, dac_in delayed by two dac_clk cycles
vclk               in     1                  display clock, 50 MHz, may stop
vid_data           out    32      vclk       two range bins, {bin 2i + 1, bin 2i}
vid_valid          out    1       vclk       word present
vid_first          out    1       vclk       first word of a sweep (with vid_valid)
vid_last           out    1       vclk       last word of a sweep (with vid_valid)
vid_ready          in     1       vclk       word taken when vid_valid and vid_ready are high
pclk               in     1                  APB clock, 25 MHz
paddr              in     12      pclk       APB3 byte address
psel, penable      in     1       pclk       APB3 select and enable
pwrite             in     1       pclk       APB3 write
pwdata             in     32      pclk       APB3 write data
prdata             out    32      pclk       APB3 read data
pready             out    1       pclk       APB3 ready
pslverr            out    1       pclk       APB3 error
smp_clk            in     1                  sample clock, 80 MHz, may be stopped on request
smp_rst_n          in     1       async      smp_clk domain reset
presetn            in     1       async      pclk domain reset
vclk_rst_n         in     1       async      vclk domain reset
dac_rst_n          in     1       async      dac_clk domain reset
stop_req           in     1       async      stop request from the power manager
stop_ack           out    1       smp_clk    stop acknowledge
scan_en            in     1                  scan shift enable
test_mode          in     1                  test mode (clock gate forced open, reset bypass)
scan_in            in     11                 scan chain inputs
scan_out           out    11                 scan chain outputs
=================  =====  ======  =========  ==========================================================

In functional mode scan_en and test_mode are 0. Chains 0 to 7 are on smp_clk, chain 8 on
pclk, chain 9 on vclk and chain 10 on dac_clk.

Video stream
------------

A word is transferred on a rising vclk edge with vid_valid and vid_ready high. While
vid_valid is high and vid_ready low, vid_valid, vid_data, vid_first and vid_last hold until
the word is taken or vclk_rst_n clears it. A sweep is 1,024
words from vid_first to vid_last. A sweep that is cut (see the specification, video output)
ends without vid_last, and the next word delivered carries vid_first.

Registers
---------

APB3 at byte addresses, 32-bit accesses. pready is high in the first access cycle for
pclk-side registers. For smp-side registers (SMP_STATUS and the reference memories) pready
falls until smp_clk has answered through the crossing, typically 8 to 10 pclk cycles.
Unlisted addresses, writes to read-only registers and accesses with paddr[1:0] other
than 0 answer with PSLVERR, read data 0 and no effect. Written bits outside a register's
fields are ignored and read as 0. Every answer is decided in the setup cycle, so prdata,
pready and pslverr come from registers.

=========  ==============  ======  ======  ============  =================================================================
address    name            side    access  reset         fields
=========  ==============  ======  ======  ============  =================================================================
0x000      ENABLE          pclk    RW      0             [0] processing enable (staging)
0x004      GAIN_A          pclk    RW      256           [9:0] band A gain, 256 is unity (staging)
0x008      GAIN_B          pclk    RW      256           [9:0] band B gain (staging)
0x00C      DELAY_B         pclk    RW      0             [5:0] band B delay in bins, 0 to 32; a value of bits [5:0] above 32 gives PSLVERR (staging)
0x010      CLUTTER_WEIGHT  pclk    RW      3             [2:0] clutter average weight, shift 0 to 7 (staging)
0x014      COMMIT          pclk    W       ---           write any value: commit the staging set; reads 0
0x018      REF_CTRL        smp     W       ---           [0] start the reference pass; a read returns 0 without PSLVERR at any time, and only a write is an smp-side access
0x01C      STATUS          pclk    R       0x6           [0] commit in flight, [1] stop pending (from the stop request until stop_req falls, stopped included, so a stop reads 0x6), [2] stopped, [3] smp side in reset
0x020      SMP_STATUS      smp     R       0             [0] processing in force (the stream is running from its first rx_sweep), [1] references valid, [2] reference pass busy, [15:8] sweeps processed (modulo 256), stepping when a sweep's last word is computed, whether or not the sweep is delivered
0x024      DROP_COUNT      pclk    R       0             [15:0] sweeps not delivered whole, wraps at 65,536
0x028      SWEEP_ERRORS    pclk    R       0             [15:0] rx_sweep at an unexpected sample, wraps
0x400      REF_A[0..127]   smp     RW      ---           word i at 0x400 + 4 i: {Q[15:0], I[15:0]}, writable for i below N/4
0x600      REF_B[0..127]   smp     RW      ---           word i at 0x600 + 4 i, writable for i below N/4
=========  ==============  ======  ======  ============  =================================================================

ENABLE to CLUTTER_WEIGHT read back the staging registers. The configuration in force is the
committed bank, which is not readable, and SMP_STATUS[0] tells whether processing runs.
STATUS resets to stopped with the smp side in reset (0x6 with bit 3 set once smp_rst_n is
seen), so that no smp-side access is started before the levels from smp_clk have arrived.

A reference word reads back the time sample before a reference pass and the conjugate
spectrum bin i after it. Reference samples go into words 0 to N/4 - 1, which is 0 to 63 at
N = 256 and 0 to 127 at N = 512. At N = 256 a write to words 64 to 127 is refused, while
reads of all 128 words return the memory as at N = 512.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - smp-side access while stop pending or stopped
     - PSLVERR, no effect, no request to smp_clk
   * - smp-side access while the smp side is in reset
     - PSLVERR, no effect
   * - smp-side access in flight when the stop becomes pending
     - it completes normally, and the gate closes only after its handshake is idle
   * - COMMIT in flight when the stop becomes pending
     - it completes normally, and the gate closes only after the smp side has loaded the
       committed bank
   * - COMMIT while a stop is pending or stopped
     - accepted; it completes before the gate closes while the stop is pending, and after
       the restart if the gate closes first. STATUS bit 0 reads 1 until it has arrived
   * - stop_req while processing runs
     - rx_ready falls before the sample that would close the next band A window, or once
       stride control is idle if that is earlier. A closing sample already accepted starts its
       stride, and the stop waits for that stride, or only for its forward A when band B's
       window closes late. A paused input does not delay the stop
   * - reference access or REF_CTRL write while processing is armed (ENABLE = 1 committed with
       the references valid, waiting for rx_sweep) or in force
     - PSLVERR, memory unchanged
   * - reference access or REF_CTRL write while a reference pass runs
     - PSLVERR
   * - write to REF_A or REF_B word N/4 or above (64 to 127 at N = 256)
     - PSLVERR, no effect and no request to smp_clk, so the references-valid bit is kept
   * - read of REF_A or REF_B word 64 to 127 at N = 256
     - the memory word, a spectrum word after a reference pass
   * - COMMIT while the smp side is in reset
     - accepted and not in flight (STATUS bit 0 reads 0, a second COMMIT is accepted); the
       bank goes to smp_clk when the smp side leaves reset
   * - COMMIT while a commit is in flight
     - PSLVERR, the staging set is kept and may be committed again
   * - COMMIT with ENABLE = 1 and references not valid
     - accepted; processing does not start until a reference pass completes and a sweep starts
   * - staging write during a commit in flight
     - accepted; it joins the next commit, not the one in flight
   * - commit during a sweep
     - gains, delay and weight change at the next sweep start. A cleared ENABLE takes
       effect at the first cycle at which stride control is idle (1,495 cycles after the
       band A close at N = 256, 2,952 at N = 512), whether or not the window gives output
       words, and an ENABLE = 1 loaded on the smp side before then leaves the stream running.
       A stride that waits for a late band B close after forward A is dropped instead, and
       processing stops without further input
   * - stop_req during smp_rst_n
     - no stop until the reset ends; stop_ack then rises within 8 smp_clk cycles of
       smp_rst_n rising
   * - smp_rst_n during a stop
     - the stop ends, stop_ack falls with the reset
   * - stop_req while presetn is held
     - acknowledged within 3,200 cycles; the gate closes once the smp side's end of the
       bridge has no access or commit open
   * - presetn during a stop
     - STATUS reads stopped until the levels from smp_clk arrive; smp-side accesses get PSLVERR meanwhile
   * - presetn during an APB transfer
     - the transfer is abandoned; a request already sent to smp_clk completes there and its acknowledge is dropped
   * - vclk stopped with the FIFO full
     - the sweep in progress and later ones are cut and counted until a first word fits
   * - a sweep cut while the reader discards an earlier cut sweep
     - the discard goes on, the later cut sweep is dropped too, and both are counted
   * - vclk_rst_n or smp_rst_n in mid-sweep
     - the sweep is cut and counted; the reader discards up to the next vid_first
   * - smp_rst_n in mid-sweep, with vclk_rst_n asserted while it is held or just after it
     - the sweep is counted once. With smp_clk running and the stop gate open, DROP_COUNT
       reads 1 from 16 pclk cycles after STATUS first reads 0 again (smp side out of reset and
       the committed bank resent)
   * - smp_rst_n in mid-sweep, with presetn asserted before it, while it is held or just
       after it
     - the sweep is counted once, after presetn is released
   * - smp_rst_n in mid-sweep, with presetn and vclk_rst_n asserted together between the
       sweep's first word and the count
     - the sweep may not be counted
   * - a second smp_rst_n, with no sweep open, after one that cut a sweep
     - DROP_COUNT restarts at 0 and the first cut is not counted again. Resets whose gap
       (smp_rst_n high) is shorter than about two pclk cycles can count as one
   * - smp_rst_n after a sweep's last word is written to the FIFO and before the reader
       has moved it into the output register
     - the words left in the FIFO are discarded, the sweep ends without vid_last and is
       counted, also when the next sweep has begun (DROP_COUNT 2)
   * - smp_rst_n while a sweep's last word waits in the output register
     - the display takes the word after the reset and the sweep is not counted. A move into
       the output register less than about three pclk cycles before the reset can still be
       counted. If vclk_rst_n clears the word before the display has taken it, the sweep is
       not counted either, although it was not delivered whole
   * - vclk_rst_n during a stop
     - nothing is delivered until the writer has confirmed the reader's clear after the
       restart; the interrupted sweep is counted, and delivery resumes at a later vid_first
   * - vclk_rst_n while a sweep's last word is offered and not taken
     - the sweep is counted in DROP_COUNT
   * - vclk_rst_n after the display has taken a sweep's last word, also during a stop with
       the smp_clk source switched off
     - the sweep is not counted
   * - rx_sweep at an unexpected sample
     - ignored and counted in SWEEP_ERRORS
   * - rx_valid while rx_ready is low
     - the sample is not taken and must be held
   * - samples further apart than four cycles
     - accepted; when band B's window closes too late for forward B to follow forward A,
       rx_ready is low from the acceptance of the closing sample until forward B starts,
       at most 284 cycles at N = 256 and 543 at N = 512. At N = 256 this keeps the next
       window from closing before the stride is idle, and at N = 512 it keeps band B's
       window from being overwritten before forward B reads it
   * - two samples closer than four cycles
     - not allowed; the result is undefined
