Atsugi-PC specification
=======================

Atsugi-PC is the dual-band pulse compressor of a solid-state marine radar. It is one flat
hard block of the radar's baseband SoC on sky130 (sky130_fd_sc_hd), clocked at 80 MHz. It
takes 12-bit complex samples at 20 MSPS, splits them into two bands 10 MHz apart,
compresses each band by overlap-save fast correlation with its own reference, adds the two
magnitudes, removes a recursive clutter average and streams 2,048 range bins per sweep to
the display processor. A 72-bit DAC bus from the waveform generator passes straight
through the block.

The transform length N (TRANSFORM_LENGTH) is 256 by default, and 512 stays supported.
Where a figure depends on it, the rule and both values are given.

The ports, registers and the outcome of every conflict between requests are given in the
interface description (doc/interface.rst). The Python model in model/ is bit-exact with
the RTL at both lengths and is the reference for every number in this document.

Data flow
---------

.. code-block:: text

   rx_* --> rx_frontend --> ols_input --> fft_pipeline --> spectrum_multiply --> u_prod_a/b
            mix, decimate   u_inbuf_a/b   u_delay_0/1      u_ref_a/b (conj spectrum)
                                               ^                                   |
                                               +------ inverse pass <--------------+
   u_prod_a/b (magnitudes) --> combiner --> clutter_average --> video_out --> vid_*
                                            u_clutter_even/odd  (FIFO to vclk)

Band A is the upper band (+5 MHz in the 20 MSPS stream) and band B the lower (-5 MHz).
One band sample is one range bin of 15 m (10 MSPS). Every unit but apb_regs,
dac_passthrough and the read side of video_out runs on smp_clk.

Sample stream and sweeps
------------------------

An input sample is accepted on a rising edge of smp_clk with rx_valid and rx_ready both
high. The digital front end presents at most one sample every four cycles, and the block
assumes that rate. rx_sweep marks the first input sample of a sweep.

A sweep is exactly 2,304 band samples long (4,608 input samples, 18,432 cycles at the full
rate, 230.4 us). Its first 2,048 range bins are delivered. The remaining 256 bins are
computed and discarded, so that the sweep is a whole number of strides (twelve of 192 band
samples at N = 256, six of 384 at N = 512). The
first rx_sweep after processing is enabled starts the stream. While processing runs, the
block counts samples and expects the next rx_sweep exactly 4,608 samples later. An
rx_sweep at any other sample is ignored and counted in SWEEP_ERRORS, and so is a missing
rx_sweep at the expected sample. The block keeps its own count in both cases.

Front end
---------

Mixing. Each sample x = I + jQ is multiplied by (-j)^p for band A and by j^p for band B,
where p is the sample's distance from the rx_sweep sample of its stream, modulo 4. The
distance counts backwards as well, so the samples just before a sweep start have phases
3, 2, 1 as in steady state.

====  =============  =============
p     band A         band B
====  =============  =============
0     (I, Q)         (I, Q)
1     (Q, -I)        (-Q, I)
2     (-I, -Q)       (-I, -Q)
3     (-Q, I)        (Q, -I)
====  =============  =============

The RTL filters the raw samples with the coefficients h[k] j^k (band A) or h[k] (-j)^k
(band B) and rotates each result by the phase of its newest sample, which gives exactly
the same integers and needs no knowledge of the sweep start ahead of time.

Mixed values are 13-bit signed, so that -(-2048) is exact.

Decimation. Each band has a 23-tap half-band filter with real coefficients, applied to I and
Q alike. The coefficients h[0..22] are symmetric around h[11] = 16384 and scaled by 2^15:

======================  ======
taps                    value
======================  ======
h[0], h[22]             -14
h[2], h[20]             122
h[4], h[18]             -434
h[6], h[16]             1151
h[8], h[14]             -2826
h[10], h[12]            10193
h[11]                   16384
all other odd taps      0
======================  ======

The coefficients sum to 32,768 (unity gain at DC). The pass band to 2.5 MHz is flat
within 0.01 dB and the stop band from 7.5 MHz is at least 63 dB down. A band sample is
produced on every input sample with odd phase (p = 1 or 3):

   acc = sum over k = 0 to 22 of h[k] m[n - k]

   y = floor((acc + 2^11) / 2^12)

where m[n] is the newest mixed sample. Band sample y is centered on input sample n - 11,
which has even phase, so band sample 0 of a sweep is centered on the rx_sweep sample
itself and is produced 11 input samples later. The accumulator is rotated exactly before
the rounding. The sum of absolute coefficients is 1.40,
so the magnitude of y is at most 22,932 and never needs saturation. The filter history
is cleared by smp_rst_n only. Samples before the first sweep still enter the history, so
the first band samples of a sweep depend on the 11 input samples before it, as in steady
state. After smp_rst_n the history holds zeros until 23 samples have been accepted.

Band samples are 16-bit I and Q. Every memory word is {Q[15:0], I[15:0]}.

Windows
-------

Band samples are numbered t from the first sweep after enable (t = 0 at band sample 0 of
that sweep) and keep counting across sweeps. Sample t is written to word t mod 512 of its
band's input buffer at both lengths.

A window holds N samples, of which S = 3N/4 are new, and band B's windows lie H = N/8
samples after band A's.

=========================  ==============  ===========  ===========
figure                     rule            N = 256      N = 512
=========================  ==============  ===========  ===========
new samples S              3N/4            192          384
band B offset H            N/8             32           64
kept lags                  0 to S - 1      0 to 191     0 to 383
discarded lags             S to N - 1      192 to 255   384 to 511
reference samples          at most N/4     64           128
strides per sweep          2,304 / S       12           6
stride                     8S cycles       1,536        3,072
=========================  ==============  ===========  ===========

Window j of band A holds samples t = S j to S j + N - 1 and closes when sample S j + N - 1
is written. Window j of band B holds t = S j + H to S j + H + N - 1 and closes H samples
(8H = N cycles at the full rate) after band A's. Windows start at j = -1. A window is read
word by word in order of t, one word per cycle, and a word whose t is negative reads as
zero. Window -1 of band A is therefore zero for its first S words and band B's for its
first S - H (192 and 160 at N = 256).

Lags 0 to S - 1 of each window are kept. Lag m of band A window j is range bin S j + m of
the stream, and lag m of band B window j is bin S j + H + m. Bin b of the stream lies in
sweep floor(b / 2304) at position b mod 2304, and positions 2,048 to 2,303 are discarded.
Window -1 produces no output and exists only to fill the combiner's band B history.

At N = 256, windows 0 to 9 of a sweep give 192 bins each, window 10 gives 128 and window
11 none. Window 11 still runs every pass, because its band B magnitudes are the history of
window 0 of the next sweep. At N = 512, windows 0 to 4 give 384 bins and window 5 gives 128.

Correlation and transform
-------------------------

The product of the transform X[k] with the conjugate reference spectrum gives the circular
correlation

   r[m] = sum over k of x[m + k] conj(h[k])

which is free of wrap-around for lags 0 to S - 1 when the reference has at most N/4 + 1
samples (m + k stays below N). References are at most N/4 samples.

Transform. fft_pipeline is an N-point radix-2^2 single-path delay-feedback pipeline. It
takes one complex sample a cycle in natural order and gives results in bit-reversed order
(output position p holds bin bitrev(p), reversed over log2 N bits). The same pipeline runs
forward and inverse passes. Its stages are numbered 1 to log2 N with butterfly spans N/2
down to 1 (8 stages at N = 256, 9 at N = 512). The delays of the two largest spans are the
SRAMs u_delay_0 and u_delay_1 (spans 128 and 64 at N = 256, 256 and 128 at N = 512), and
the rest are flip-flops.

The arithmetic is defined on blocks. Stage pair (2i - 1, 2i), for i = 1 to 4, works on
blocks of L = N / 4^(i-1) samples (256, 64, 16 and 4 at N = 256, and 512, 128, 32 and 8
at N = 512). Within a block, a position is q = k1 L/2 + k2 L/4 + n3 with k1, k2 in {0, 1} and
n3 below L/4.

- Odd stage (BF I, span L/2). For q below L/2, with a = x[q] and b = x[q + L/2]:
  out[q] = sat16((a + b + 1) >> 1) and out[q + L/2] = sat16((a - b + 1) >> 1), with
  arithmetic shifts. Only a - b with a = 32,767 and b = -32,768 reaches the limit.
- Trivial rotation. Positions q in [3L/4, L) are multiplied by -j in a forward pass
  ((a, b) becomes (b, -a)) and by +j in an inverse pass ((a, b) becomes (-b, a)). Negating
  -32,768 gives 32,767.
- Even stage (BF II, span L/4). Within each half, out[q] = sat16(a + b) and
  out[q + L/4] = sat16(a - b).
- Twiddle. Position q is multiplied by W^e with e = n3 (k1 + 2 k2) N / L, where
  W^e = (c, s) = (floor(32767 cos(2 pi e / N) + 0.5), -floor(32767 sin(2 pi e / N) + 0.5))
  for a forward pass and the conjugate for an inverse pass. The product (xr c - xi s,
  xr s + xi c) is rounded as sat16(floor((v + 2^14) / 2^15)) per component.
  Multipliers by W^0 are bypassed (the result equals the input exactly). At N = 256 the
  last pair works on blocks of 4, where every exponent is 0, so stage 8 has no multiplier.
- Stage 9 (span 1, block of 2), which exists at N = 512 only, is a BF I with halving and
  no rotation or twiddle.

Every BF I halves, so a pass scales by 1/16 at N = 256 (stages 1, 3, 5 and 7) and by 1/32
at N = 512 (stages 1, 3, 5, 7 and 9). A full-scale tone (amplitude A) gives a peak of 16 A
at either length, so forward inputs above 2,048 in amplitude can saturate in even stages.
The decimator's gain of 8 leaves the front end's 12-bit range usable for noise and
distributed clutter. A strong point target still saturates, as it would at the input.

Reference pass
--------------

The host writes up to N/4 complex time samples per band into words 0 to N/4 - 1 of u_ref_a
and u_ref_b while processing is disabled, then writes REF_CTRL.start. The block runs one
forward pass of each band's reference, band A first, reading words 0 to N/4 - 1 and
feeding zeros for positions N/4 to N - 1 (words 0 to 63 and zeros to 255 at N = 256, words
0 to 127 and zeros to 511 at N = 512). Each result H[k] is conjugated (Q negated with
saturation) and written back to word k of the same memory, for k = 0 to N - 1. The
references-valid bit (SMP_STATUS bit 1) is set when both passes are complete. smp_rst_n,
any reference write and the start of a pass clear it, and processing can be enabled only while it is set.

Only words 0 to N/4 - 1 of each reference memory can be written. At N = 256 an APB write to
words 64 to 127 gets PSLVERR and changes nothing, the references-valid bit included, so a
128-sample reference written as at N = 512 is refused rather than cut short. Reads of
words 0 to 127 return the memory at both lengths, so after a reference pass they give
spectrum words.

Products
--------

spectrum_multiply multiplies each forward result X[k] by the stored conj(H[k]) of the
same band, where (Hr, Hi) is the stored word. Each component of the product is rounded by
the product shift D = 15 + log2(512 / N), which is 16 at N = 256 and 15 at N = 512:

   vI = Xr Hr - Xi Hi,   vQ = Xr Hi + Xi Hr

   P[k] = (sat16(floor((vI + 2^(D-1)) / 2^D)), sat16(floor((vQ + 2^(D-1)) / 2^D)))

P[k] is written to word k of that band's product buffer. Products are written at natural
addresses and the inverse pass reads the buffer in natural order.

Overall, r = (x correlated with h) / 2^20 at N = 256 and / 2^21 at N = 512, apart from
rounding and saturation. A full-length reference has half as many samples at N = 256, and
the extra bit of shift makes up for it, so an echo matched to a full-length reference gives
the same magnitude at both lengths. For example, a full-scale chirp reference (components
up to 32,767) against an echo at the largest band amplitude of 16,376 (an input of 2,047
through the decimator's gain of 8) gives at most 32,756 in a component at N = 256 and
32,755 at N = 512, at any kept lag, and nothing saturates. A shift of 15 at N = 256 would
saturate this echo in the inverse pass.

Magnitudes
----------

The inverse pass gives r[m] in bit-reversed order. For m below S the magnitude

   mag = max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 2) + (min(abs(I), abs(Q)) >> 3)

is written as an unsigned 16-bit value to word m of the same product buffer (bits 31:16
zero). It overestimates the true magnitude by at most 6.8% and fits 16 bits (45,056 at
most). Lags S to N - 1 are discarded.

Combiner
--------

The combiner reads band A magnitudes of window j at lags n = 0 to S - 1 in order, one per
cycle, together with the band B magnitude of bin S j + n + d, where d is the band B delay
(0 to 32 bins). That is lag n + d - H of band B window j when n + d is H or more, and lag
n + d + S - H of window j - 1 otherwise. The combiner goes on reading band B up to lag
S - 1 of window j, and keeps the last H band B magnitudes it reads (lags S - H to S - 1)
in flip-flops for window j + 1. Loading them as the magnitudes are written would overwrite
the history before it is used. The delay can be at most H, so H = 32 at N = 256 still
covers 0 to 32 bins. For example, at N = 256 with d = 5, band A bin n = 10 of window j is
paired with lag 175 of band B window j - 1 from the history, and bin n = 27 with lag 0 of
window j. The combined value is

   c = min(65535, floor((gain_a magA + gain_b magB + 256) / 512))

with 10-bit unsigned gains (256 is unity, so unity gains give the mean of the bands).

Clutter average
---------------

clutter_average keeps one 16-bit average per sweep position (2,048 bins). Even positions
are in u_clutter_even and odd ones in u_clutter_odd, two to a word: bin 4w and 4w + 2 in
word w of the even bank (low and high halves), bin 4w + 1 and 4w + 3 in word w of the odd
bank. For each bin, with c the combined value and a the stored average:

- first sweep after processing is enabled: output c and store c, without reading the bank;
- later sweeps: diff = c - a, output max(diff, 0), store a + (diff >>> weight).

weight is CLUTTER_WEIGHT (0 to 7) and >>> is an arithmetic shift (floor). The stored value
stays between a and c, so it needs no saturation.

Output words carry two bins, {bin 2i + 1, bin 2i} for word i = 0 to 1,023 of a sweep.
vid_first marks word 0 and vid_last word 1,023.

Stride schedule
---------------

A stride is 8S cycles (1,536 at N = 256, 3,072 at N = 512). Cycle 0 is the cycle after the
SRAM pins write the sample that closes band A window j, and every cycle in this section is
counted at the SRAM pins. P is the transform's pipeline depth beyond its N - 1 cycles of
delay: one register after each butterfly and two in each twiddle multiplier, which gives
P = 14 at N = 256 (8 butterflies, 3 multipliers) and P = 17 at N = 512 (9 and 4). M = 7 is
the latency of spectrum_multiply from a transform result to its write request
(MULTIPLIER_LATENCY in stride_control).

.. list-table::
   :header-rows: 1

   * - cycles
     - transform input read
     - results written
   * - 0 to N - 1
     - forward A (window j)
     -
   * - N to 2N - 1
     - forward B (window j)
     - products A
   * - 2N to 3N - 1
     - inverse A
     - products B
   * - 3N to 4N - 1
     - inverse B
     - magnitudes A
   * - 4N to 8S - 1
     - idle
     - magnitudes B, then the combiner and clutter unit

The passes fill 1,024 of the 1,536 cycles at N = 256 and 2,048 of 3,072 at N = 512.

Registered SRAM pins. Every SRAM input pin that carries a signal (csb0, csb1, addr0, addr1,
din0) is driven straight from a register in its wrapper. web0 and wmask0 are tied, since
port 0 only writes, and so are the address bits that N leaves constant. dout1 settles after
the falling edge and is captured at the next rising edge, as it was before the pins were
registered. The pin registers add one cycle to every access and nothing after it, so a
write reaches the array one cycle after its request and a read returns its word three
cycles after the address instead of two. Counted at the pins, the latencies are these:

- a pass read still reaches the transform input 3 cycles after its pins (the macro's
  edge, the read register and the transform input register), but the pins are one cycle
  after the read request;
- spectrum_multiply reads the reference spectrum inside its pipeline, so M grows from 6 to
  7, and the write pin register adds one more. A transform result is written at the pins
  M + 1 = 8 cycles after it leaves the transform. Magnitudes take the same pipeline;
- the combiner's reads of the product buffers and the clutter unit's reads of its banks
  each take one cycle more, so a combiner read is written to the FIFO 10 cycles later
  instead of 8.

Products. Product bin k of band A is written at N + 3 + P + M + bitrev(k), which counts 3
cycles from the read pins to the transform input, N - 1 + P through the transform and
M + 1 to the write pins. Inverse A reads it at 2N + k. The largest bitrev(k) - k is 225 at
N = 256 and 465 at N = 512 (k = 15 at both), so P + M must stay below N - 3 - 225 = 28 at
N = 256 and below 44 at N = 512. The RTL's P + M of 21 and 24 leaves margins of 7 and 20
cycles. Band B is the same, N cycles later.

Combiner. The RTL times the combiner from the first inverse B result, at cycle
T0 = 4N + 2 + P. COMBINE_DELAY cycles later (plus two to the first step) it makes S + H
steps. Step s reads band A lag s - d and band B lag s - H, so band B lag m is read at the
pins at T0 + COMBINE_DELAY + 3 + H + m and written at T0 + bitrev(m) + M + 1. Over lags
below S the largest bitrev(m) - m is again 225 and 465, so COMBINE_DELAY must exceed
max(bitrev(m) - m) + M - 2 - H, which makes it at least 199 at N = 256 and 407 at N = 512.
We keep 411 at N = 512 from before the pins were registered and take 205 at N = 256.
The slot (COMBINE_CYCLES) covers the steps and about 24 cycles of pipeline behind them.

====================================  ==============  ================  ================
figure                                rule            N = 256           N = 512
====================================  ==============  ================  ================
P                                     see above       14                17
band B history and offset H           N/8             32                64
combiner steps                        S + H           224               448
COMBINE_DELAY                         see above       205               411
COMBINE_CYCLES                        S + H + 24      248               472
band B magnitude margin                               7                 5
product margin                                        7                 20
stride control idle after cycle 0                     1,495             2,952
stride_busy_cycles, d = 0 to 32                       1,465 to 1,499    2,890 to 2,924
stride_busy_cycles, d = 5                             1,470             2,895
longest rx_ready hold                 N + P + 14      284               543
====================================  ==============  ================  ================

The last six rows come from model/schedule.py, whose defaults describe the RTL: P from the
rule above, one pin register before every SRAM input (--pin-registers 1), read data taken
at the first rising edge after the read with no register beyond it (--read-registers 0),
and 8 cycles from a combiner read to the FIFO apart from the SRAM accesses. The model
counts spectrum_multiply as its own 6 stages plus the reference read's pin register.
stride_busy_cycles is counted from the acceptance of the closing sample to the last word of
the window at the video port, against the stride. The testbench's workload run with the
registered pins (commit 233de56, d = 5) measured 1,474 at N = 256 and 2,900 at N = 512,
4 and 5 cycles above the model, which leaves 62 and 172 cycles of the stride.

model/schedule.py checks every ordering condition above at both lengths for given P, M and
SRAM registers, together with these: each window is written before its forward pass reads it
and read before new samples overwrite it, inverse reads come before their magnitudes
overwrite the product buffer, band A lag S - 1 is read within the S + H steps for d = 32,
the combiner finishes before the next stride's products, and the reference samples of a
band are read before its spectrum is written back.

Forward B starts exactly N cycles after forward A, because the transform takes a new pass
only straight after the previous one or once it has flushed. At the full input rate band
B's window closes just in time, with its last sample written at cycle N - 1. When samples
come more slowly it can close later, and forward B then waits until the last forward A
result has left the transform (reads from cycle 530 at N = 256 and 1,045 at N = 512).
rx_ready is held low from the acceptance of band B's closing sample until forward B
starts. A hold never happens at the full rate.

The longest hold follows a close one cycle late. It is counted at the port, where the
front end flags the late close two cycles after the closing sample is accepted, well
before that sample reaches the input buffer. The account below is at N = 256, with the
closing sample accepted at cycle 245 (N - 11).

.. list-table::
   :header-rows: 1

   * - cycle (N = 256)
     - rule
     - event
   * - 247
     - N - 9
     - rx_ready low, two registers after the acceptance (sample_accepted, late_b_close)
   * - 256
     - N
     - the closing sample written at the pins, one cycle late
   * - 258
     - N + 2
     - last forward A input (position N - 1) at the transform
   * - 527
     - 2N + P + 1
     - last forward A result, N - 1 + P cycles later (OUTPUT_LATENCY)
   * - 528
     - 2N + P + 2
     - flush flag (forward_a_drained) set
   * - 529
     - 2N + P + 3
     - stride control in FORWARD_B
   * - 530
     - 2N + P + 4
     - first forward B read at the pins, hold_b cleared
   * - 531
     - 2N + P + 5
     - rx_ready high

rx_ready is low from cycle N - 9 to 2N + P + 4, which is N + P + 14 cycles (284 at N = 256
and 543 at N = 512, from cycle 503 to 1,045). Of these, 9 come before the close at the pins
and one after forward B's first read. Forward B itself starts N + P + 4 cycles late, and
this is what moves the rest of the stride. The transform's depth with the registered delay
memories is exactly N - 1 + P, since fft_delay_memory reads three addresses ahead to cover
the pin and read registers. The testbench's slow_input run measures the hold at both lengths.

The hold is needed at both lengths, for different reasons. At N = 512 the samples after
band B's close go to the words of band B's own window, so without the hold they would
overwrite its first samples before forward B reads them. At N = 256 the first sample that
reaches a word of band B's window is t = S j + H + 512, written at cycle 2,311 at the full
rate, so nothing is overwritten. There the hold keeps the next band A window from
closing before stride control is idle. A late forward B moves the whole stride, and idle
with it, by the hold or more, while without the hold the next window would still close
about 1,536 cycles after this one, before idle plus the wait.

Forward A reads word (S j + i) mod 512 of band A's buffer at cycle i, while new samples
t = S j + N + k overwrite word (S j + N + k) mod 512 at about cycle 8k + 8. At N = 512 that
is the word of t = S j + k, so every word is read 7 cycles or more before it is
overwritten. At N = 256 it is the word of t = S j + k - 256, which belongs to no window in
progress.

Configuration
-------------

Configuration registers (ENABLE, GAIN_A, GAIN_B, DELAY_B, CLUTTER_WEIGHT) are written in
pclk staging registers. A write to COMMIT copies the staging set into a committed pclk bank
and sends the committed bank to smp_clk as a held value. smp_clk loads it into shadow
registers and acknowledges. The shadow is applied as one set:

- a set ENABLE with the references valid starts processing at the next rx_sweep;
- gains, delay and weight change only at a sweep start. A set loaded on the smp side before
  band A window 0 of a sweep closes applies to that whole sweep;
- a cleared ENABLE stops processing once the stride in progress has drained, that is, once
  stride control is idle (as for a stop, below), and at once if no stride is in progress. A
  stride parked for a late band B close (Stop and restart) is dropped, so its window gives
  no output, and processing stops without further input. A sweep partly written to the
  FIFO is then cut and counted, and the next set ENABLE starts a new stream at its first
  rx_sweep.

Staging writes made while a commit is in flight do not join it. A commit while the previous
one is in flight gets PSLVERR. The APB bridge counts a commit in flight as busy, so a stop
closes the gate only after the commit has been acknowledged and its configuration loaded on
the smp side. A COMMIT written during a stop is accepted. It delays stop_ack in the same way
while the stop is still pending, and if the gate closes first it reaches smp_clk after the
restart, with STATUS bit 0 reading 1 until then. When either side of the crossing
leaves reset, the committed bank is sent again, so after smp_rst_n alone the configuration
in force equals the committed bank and never a partly written staging set. The resend
counts as a commit in flight once its request has risen, so STATUS bit 0 reads 1 and a
COMMIT meanwhile gets PSLVERR. The committed bank has no reset, because smp_clk may be
loading it when presetn asserts. After presetn it is loaded with the reset values at the
fifth pclk edge after presetn rises (the pclk side's synchronizers carry real samples from
the fourth), unless a commit is in flight, and it is sent again only after that. After
presetn the request rises at the sixth pclk edge after presetn rises, so STATUS reads 0 and
a COMMIT is accepted in an access decided at the fifth or sixth edge. After smp_rst_n it
rises one edge after the synchronized view of the smp reset clears, which STATUS bit 3
shows. A COMMIT accepted before the request has risen is sent in place of the pending
bank, so the configuration in force is always a whole committed bank. A COMMIT decided at
the edge at which the request rises is carried by that request, and the same bank is sent
once more after the acknowledge, so STATUS bit 0 reads 0 between the two flights. For example,
back-to-back STATUS reads after presetn rises are answered with PSLVERR when decided at the
second pclk edge, with 0x6 at the third and fourth, 0x0 at the fifth and sixth, and 0x1
from the seventh until the smp side acknowledges.

Clocks
------

=========  ============  ==================================  ===================================
clock      period        source                              clocks
=========  ============  ==================================  ===================================
smp_clk    12.5 ns       sample synthesizer, stops on        everything but the three below
                         request
pclk       40 ns         SoC, asynchronous, always on        apb_regs and its crossing sides
vclk       20 ns         display processor, asynchronous,    FIFO read side and video outputs
                         may stop without notice
dac_clk    10 ns         transmit synthesizer, asynchronous  dac_passthrough only
=========  ============  ==================================  ===================================

Modes are func and shift. In shift every root runs at 50 ns, test_mode and scan_en are 1,
the stop gate is held open through its test enable and each reset synchronizer is bypassed,
so that its domain's reset comes straight from its port. Setup uncertainty is 3% of each
period and hold uncertainty 50 ps. There are no generated clocks and no multicycle paths.

smp_clk has two branches behind two identical clock gates (sky130_fd_sc_hd__sdlclkp_4) at
the die center. The stop gate feeds the datapath, the memories and rx_ready. Its twin is
always enabled and feeds clock_stop, the smp reset synchronizer and every other flip-flop
that must run while the datapath is stopped. Both branches are balanced as one tree.

Resets
------

Each domain has its own active-low port (smp_rst_n, presetn, vclk_rst_n, dac_rst_n). A
reset asserts asynchronously and is released through a reset_sync of its own clock. Control
state and valid bits are reset. Wide datapath registers that valid bits flush carry no
reset: the decimator products, transform stages, multiplier and combiner pipelines, the
band B history (written before it is read in every window) and the FIFO entries.

A reset of one domain never changes a flip-flop of another domain asynchronously. Each
receiving side has one capture flip-flop per foreign reset, cleared asynchronously by it,
whose output is synchronized on the receiving clock and used as a synchronous clear of that
side's crossing state. Pointer synchronizers have three stages, so that the clear arrives
before a changed pointer.

The FIFO writer is on the gated smp_clk, so it cannot clear while a stop holds the gate
closed. The FIFO reader therefore leaves its own reset with a clear request and pops nothing
until the writer has cleared its pointer and cut count, cut and counted an open sweep and
confirmed the clear. The confirmation crosses in three stages, as the pointers do, so it
never arrives ahead of the cleared pointer. The capture of vclk_rst_n and the flag of a
sweep whose last word has not yet been taken run on the free smp_clk branch, and the flag
clears only when the display takes that word. The take crosses as a toggle on vclk that the
vclk reset leaves alone and that clears while the reader sees the smp side in reset. It
crosses in two stages, as many as the vclk reset capture has behind it. A take made before
a vclk reset is therefore seen no later than the reset, also when both wait for smp_clk to
be switched on again after a stop, and the sweep is not counted. The toggle gets its value
at power-up only once the reader sees the smp side in reset. A random start reads as one
take with no tail unread, which changes nothing.

Sweeps cut by smp_rst_n are recorded in apb_regs on pclk, because the smp side itself is in
reset and pclk never stops. A reset cuts the open sweep, from the write of its first word to
the write of its last, and a finished sweep whose last word is still in the FIFO, since the
FIFO's words are discarded with it. A last word that the reader has moved into the output
register is out of the reset's reach, because only vclk_rst_n clears that register, so the
display takes it after the reset and the sweep is not counted. Both can be in flight together when the
display lags at a sweep boundary, so the record holds zero, one or two sweeps. pclk reads the
writer's open level through three stages, one more than its capture of the smp reset, which
is cleared by the smp side's synchronized reset. It tracks the unread tail itself from three
toggles: the writer's toggle of each last word written, the reader's toggle of each last word
moved into the output register, and the free branch's toggle of each tail dropped by a
reader reset (and counted there). pclk therefore sees a move also while the smp_clk source is
switched off. The first
pclk cycle that sees the reset loads the record from the open level's two latest samples plus
the unread tail, so it always includes the last sample taken before the reset, also when the
capture resolves a cycle late. Loading also drops a cut left from an earlier reset, since the
reset restarts DROP_COUNT. The toggles are ignored around the reset, which returns the
writer's toggles to 0 at once and the reader's one a few vclk cycles later. Two smp resets
with less than about two pclk cycles between them can count as one.

The record, its synchronizers and the tail tracking have no reset of their own, so presetn
alone and vclk_rst_n alone leave them running. They clear when pclk sees presetn asserted
together with vclk_rst_n (captured on pclk), as at power-up, which gives DROP_COUNT 0 then.
That is the one case in which every side that could keep the record is reset. The record is
handed to the writer by a request and an offer. The writer's request is cleared by its reset
and raised once the writer, out of reset, sees the offer withdrawn. pclk offers the record only
while it sees the request and does not see the smp reset, and presetn withdraws the offer. The
writer's synchronizer of the offer resets to "offered", so it needs a real withdrawal, which can
only come after pclk has seen the reset and loaded the record. The writer adds the number
recorded to DROP_COUNT once, when it first sees the offer after its request, and a presetn
that withdraws and renews the offer after that does not count it again. The record is one-hot
(one or two sweeps), so a clear during the offer reads as no cut. The handshake waits for a
closed stop gate or a switched-off source, and for presetn to be released. With smp_clk running
and the gate open, DROP_COUNT shows the count 16 pclk cycles after STATUS first reads 0 again.

The open level is sampled every 40 ns on pclk, so a sweep that opens less than about two pclk
cycles before smp_rst_n falls may not be counted (none of its words reaches the display), and
one that the writer cuts, or whose last word it writes, less than two pclk cycles before it
can be counted once more. A sweep whose last word the reader moves into the output register
less than about three pclk cycles before the reset can be counted too, although the display
takes that word after the reset. A word held in the output register over an smp reset and
then cleared by vclk_rst_n before the display takes it is not counted, since the smp reset
has cleared the free branch's record of the unread tail and the pclk record ended it at the
move. Cuts are lost when
presetn and vclk_rst_n are asserted together (for at least two pclk cycles) between the last
word's write, or the sweep's first word, and the count.

=============  ===============================================================================
reset alone    outcome
=============  ===============================================================================
smp_rst_n      Processing stops and the smp_clk control state clears. The references-valid
               bit clears (SMP_STATUS bit 1 reads 0) and the reference memory words are
               undefined until written again. DROP_COUNT and SWEEP_ERRORS restart at 0, and
               a sweep that the reset cuts (partly written to the FIFO, or written with
               its last word still in the FIFO) is counted after the reset, also when
               presetn or vclk_rst_n alone is asserted meanwhile.
               Unless a stop is pending, the first sample is accepted at the seventh rising
               smp_clk edge after smp_rst_n rises. A stop in progress ends (stop_ack
               falls). The pclk side answers smp-side accesses with PSLVERR until the smp
               side is out of reset. The committed configuration is sent again, but
               processing starts only after a new reference pass and a sweep start.
presetn        Staging and committed configuration return to reset values (ENABLE = 0), which
               is sent to smp_clk, so processing stops once stride control is idle or a
               stride parked for a late band B close is dropped (Configuration). A stop
               pending meanwhile is acknowledged as described under Stop and restart. An
               APB transfer in flight is abandoned. Until the pclk reset synchronizer
               releases, two pclk edges after presetn rises, every access is answered with
               PSLVERR and has no effect. The synchronized stop levels
               reset to "stopped", so smp-side accesses get PSLVERR until smp_clk is known to
               run. DROP_COUNT and SWEEP_ERRORS read 0 until the smp side next sends them.
               The record of sweeps cut by smp_rst_n is kept, and a cut that the writer
               has not yet counted is offered again after the reset.
vclk_rst_n     The FIFO reader and video outputs clear (vid_valid = 0). The writer cuts the
               sweep in progress and counts it. A sweep whose last word the display had not
               taken when the reset reached the smp side is counted too, since it was not
               delivered whole. The reader leaves reset popping nothing until the writer
               has confirmed its clear, and then discards up to the next vid_first.
dac_rst_n      Both DAC registers clear. The reset is released through the dac_clk reset
               synchronizer, so dac_out is 0 until the fourth dac_clk edge after the port
               releases and then follows dac_in two edges late.
=============  ===============================================================================

No port accepts a transfer while the logic behind it is in reset: rx_ready is low while the
smp side is in reset or stopped, vid_valid is low while vclk_rst_n is active, and pready
stays high with pslverr for smp-side accesses while the smp side is in reset.

Stop and restart
----------------

stop_req and stop_ack form a four-phase handshake with the power manager. clock_stop
synchronizes stop_req on the free smp_clk branch. Once a stop is pending:

1. rx_ready falls before the sample that would close the next band A window, or once
   stride control is idle if that comes first, so no new window starts. A closing sample
   already accepted when the stop became pending is let through, and its window starts;
2. the stride in progress drains until stride control is idle again (stride schedule), or
   it parks. A stride parks when it waits for band B's close after forward A has left the
   transform and its last product is written. rx_ready then falls, and forward B is kept
   for after the restart, even if band B's close arrives meanwhile. A reference pass in
   progress finishes. The datapath reports idle once stride control is idle or parked and
   rx_ready has been low for 15 cycles (INPUT_SETTLE), longer than the 11 cycles from a
   sample to its window close, so no closing sample is left in the front end;
3. a stop-pending level reaches pclk through a synchronizer. From then on the APB bridge
   answers new smp-side accesses with PSLVERR, and reports idle once no smp-side access
   and no configuration commit is in flight. While presetn holds the pclk side in reset,
   its idle level stays low and nothing can start there, so the smp side judges from its
   own synchronized view of the pclk reset instead. It counts the bridge idle once its
   access endpoint has finished any access that presetn abandoned and no commit handshake
   is open;
4. the stop gate closes (the gated clock stops low) and stop_ack rises.

The drain is defined by stride control and not by the last output word, because a window
can end its output long before its stride ends. At N = 256 window 11 gives no output words
at all, and window 10 writes its last word (lag 127) at 1,384 + d, while its band B lags
160 to 191 still go into the combiner's history until 1,471. A stop taken at either point
would close the gate with passes in flight. A parked stride has nothing in flight, since
forward A's products are in the product buffer and forward B has not started. Because
rx_ready falls at idle and at the park, neither a paused input nor a slow one can hold a
stop off.

The worst case is a stop that becomes pending just after a closing band A sample has been
accepted while band B closes on time. That sample reaches its window close, and the stop
waits for the whole stride: 8 cycles from the acceptance to cycle 0, the drain to stride
control idle, then the 15 cycles with rx_ready low, datapath_idle and the gate. The
synchronizers and the bridge work in parallel with the drain. model/schedule.py adds to
idle the 25 cycles that the stop run measured beyond it in its stop at a closing sample,
the same at both lengths, and so gives the measured worst case below. A stop pending at
any other time waits for less of a stride.

If band B closes late, forward B cannot follow forward A, and the stride parks when forward
A's last product is written, 2N + P + M + 2 cycles after cycle 0, whatever the input does
after that. The stop then waits for forward A only and is shorter than with band B on time.
model/schedule.py adds to that write the 14 cycles that the slow_input and stop_paused
runs measured beyond it, the same at both lengths, which gives 557 cycles at N = 256 and
1,072 at N = 512. The requirement's "once the current stride
drains" is thus met as far as the input allows: a parked stride drains after the restart,
and its output is the same as without the stop. The slow_input run stops with band B's
close held back by 2,398 cycles, and a run of its own stops with the input paused between
the band A and band B closes.

=============================================  ==============  =======  =======  =====
measure (bench at commit 34430bd)              run             N = 256  N = 512  bound
=============================================  ==============  =======  =======  =====
stop_ack_cycles, band B on time, worst         stop            1,528    2,985    3,200
stop_ack_cycles, band B 2,398 cycles late      slow_input      557      1,072    3,200
stop_ack_cycles, input paused, worst           stop_paused     557      1,072    3,200
stop_ack_cycles, presetn held, at a close      stop_in_preset  1,528    2,985    3,200
restart_cycles, worst                          every run       4        4        6
=============================================  ==============  =======  =======  =====

After stop_req falls the gate opens within 6 cycles, stop_ack falls and rx_ready rises, with
all state kept. The front end holds its samples while rx_ready is low, so the stream
continues bit-exact. smp_rst_n ends any stop (stop_ack falls with it). If stop_req is still
high after the reset, stop_ack rises again within 8 smp_clk cycles of smp_rst_n rising,
since nothing is in progress.

Video output and vclk stop
--------------------------

video_out is a 32-entry FIFO in flip-flops from smp_clk to vclk, with 12-bit pointers (one
sweep of 1,024 words plus the depth, without ambiguity) of which the low 5 bits address
the entries. These figures are the same at both lengths, since a sweep is 1,024 words
either way. Only the bursts differ, 96 words per window at N = 256 and 192 at N = 512. The reader freezes while vclk is stopped. The writer keeps writing until the
FIFO is full. A word that finds the FIFO full cuts its sweep: the writer discards the rest
of it and every later sweep until it can write a sweep's first word, and counts each sweep
that was not delivered whole in DROP_COUNT. It publishes the pointer of the cut sweep's
first word as a held value, qualified by a Gray-coded cut count. The reader discards from
that position (or from its own pointer, if later) up to the next word with vid_first. A
discard already under way goes on through a later cut. The reader then drops every word up
to and including the later cut sweep's first word, and after it every word up to the next
vid_first. No first word can lie between the two cuts, because a whole sweep does not fit in
the 32 entries. A sweep that ends with vid_last was delivered whole. With vclk running and vid_ready high the
FIFO never fills, because the writer produces at most one word every two smp_clk cycles
(40 M words/s against 50).

The requirements ask that runs which stall vclk deliver no partial sweep. A stall that
begins between sweeps shows no word of a dropped sweep at the port, because the reader
finds the cut position at its own pointer. When vclk stops inside a sweep whose words are
already being taken, the words taken cannot be recalled. That sweep then ends as a correct
prefix without vid_last, and no later word of it is delivered.

Stops and stalls in the bench
-----------------------------

The requirements' first exit item asks that runs which stop and restart smp_clk between
strides, and runs which stall vclk, give the unstopped output bit for bit, meet both
handshake bounds and deliver no partial sweep. The testbench checks this in every run
below the same way. Its video monitor compares each delivered word with the model's output
of a run without stops or stalls (the sweeps from sweep 0, or from sweep 2 where processing
restarts there), and takes a sweep as whole only when it runs from vid_first to vid_last in
1,024 words. A sweep that ends without vid_last fails the run unless the run cuts it on
purpose, and each run then reads DROP_COUNT. Every stop of every run is held to 3,200 cycles from
stop_req to stop_ack and 6 cycles from its fall to the restart at both lengths, and a stop
requested before stride control is idle must also wait for idle, or the park, and the input
settling.

.. list-table::
   :header-rows: 1

   * - run
     - stops and stalls
     - delivered whole
     - not whole
     - DROP_COUNT
   * - stop
     - 33 stops at N = 256 (25 at 512): during the reference load, the reference
       pass and a commit, before the first sweep, at a close, between a window's last word
       and the next close, at six points of the stride each held for one cycle and for a
       stride (all twelve at 256, five at 512), at the last windows of a sweep, at a closing
       sample, five back to back, with a commit pending, with the input paused, and with
       smp_rst_n during a stop. vclk stalls across the stop in the inverse passes with 17
       words in the FIFO
     - sweeps 0 and 1
     - sweep 2, cut by smp_rst_n
     - 1
   * - slow_input
     - one stop with the band B close of window 11 held back by 2,398 cycles
     - sweeps 0 and 1
     - none
     - 0
   * - stop_paused
     - four stops with the input paused between a band A close and its band B close, the
       pause longer than the bound: 20 samples after the close, just after it, just before
       the band B close, and with the stop already pending
     - sweeps 0 to 2
     - none
     - 0
   * - stop_in_preset
     - stops with presetn held, released in the stop and after it, over an abandoned
       reference read, a stop with vclk_rst_n held, and three stops at closing samples with
       presetn held while processing runs
     - sweep 2, enabled again
     - sweep 0, cut when presetn's release commits ENABLE = 0
     - 1
   * - reset_vclk_in_stop
     - vclk_rst_n pulsed during two stops, with smp_clk switched off and left running
     - later sweeps from their vid_first
     - the two sweeps in delivery
     - 2
   * - reset_vclk_last
     - vclk_rst_n with vid_last offered and not taken, twice with smp_clk running and once
       during a stop
     - none of the three
     - the three sweeps
     - 3
   * - reset_vclk_taken
     - three stops, each with the tail of a finished sweep taken during the stop and
       vclk_rst_n following, twice with the smp_clk source switched off and once with it
       running
     - sweeps 0 to 2
     - none
     - 0
   * - apb
     - two stops before the stream, with a COMMIT at the closed gate and one in flight
     - sweep 0
     - sweep 1, cut by a cleared ENABLE
     - 1
   * - reset_pclk
     - one stop with presetn during it, while processing is off
     - sweep 2, enabled again
     - sweep 0, cut by presetn
     - 1
   * - vclk
     - vclk stops at word 32 of sweep 0 and at the end of sweep 1, the second restarting
       at every phase
     - sweep 1
     - sweep 0 cut, sweep 2 dropped
     - 2
   * - vclk_stall
     - vclk stops before sweep 0 and restarts at every phase after sweep 1; in sweep 2,
       eight stalls in bursts and two in each gap between bursts, each kind at every phase
     - sweep 2
     - sweeps 0 and 1, dropped whole
     - 2
   * - reset_vclk
     - vclk stops at word 400 of sweep 0 and restarts at every phase; vclk_rst_n in sweep 1
     - sweep 2
     - sweeps 0 and 1, cut
     - 2
   * - reset_vclk_tail
     - vclk_rst_n with the tail of sweep 0 in the FIFO; vclk stops 8 words before the end of
       sweep 1 and restarts at every phase
     - sweep 1
     - sweep 0, and sweep 2 before its first word
     - 2

The runs disable_paused (ENABLE = 0 and presetn with the input paused between a band A
close and its band B close, each followed by a new stream at the next rx_sweep, DROP_COUNT
2), double_cut and double_cut_in_sweep (a second cut while the reader discards the first,
with vclk stopped between sweeps and at word 100 of a sweep, DROP_COUNT 2) and
commit_in_preset (presetn at steps of 4 ns over the commit handshake, with an assertion that
the bank at smp_regs' inputs holds on every edge that loads it) and reset_smp_cut (seven smp
resets in the sweep in delivery, five with vclk_rst_n in the same step, 3 or 300 vclk cycles
into the reset or just after its release, each then reading DROP_COUNT 1, and two followed
by a second smp reset 12 and 25 cycles later, each then reading 0), reset_smp_cut_preset (six
smp resets in the sweep in delivery with presetn in the same step, 3 or 300 pclk cycles into
the reset, 4 cycles ahead of it or 1 cycle after its release, each then reading DROP_COUNT 1)
and reset_smp_tail (three smp resets 360 to 400 cycles after the display stalls at word 1,000
to 1,020, with the sweep's last word in the FIFO, each then reading 1) and reset_smp_held_last
(five smp resets 1 to 300 vclk cycles after a sweep's last word is offered with vid_ready
held low, the display taking the word after the release, each then reading 0, or 0 or 1 when
the reset comes less than six vclk cycles after the offer) have no stop beside the ones
named. The stop run ends with reset_smp_taken, whose three stops let the display take a
sweep's last words in the stop, two with the smp_clk source switched off, before an smp reset
(DROP_COUNT 0), and reset_smp_two_cuts, two smp resets with the tail of one sweep and the head
of the next in the FIFO (DROP_COUNT 2). At N = 512 its stops there take 21 cycles, each
acknowledged again 5 cycles after the reset.

In the vclk_stall run, sweep 0 fills the FIFO while vclk is stopped and is cut at its 33rd
word, and sweep 1 finds the FIFO still full at its first word. Neither shows a single word
at the port, since the reader finds the cut position at its own pointer, and delivery
resumes with sweep 2. Two sweeps dropped before a third is delivered is all that the
three-sweep stream of the case set allows.

The figures below are from the bench at N = 256 and from the same runs at N = 512, both
at commit 34430bd, apart from the reset_vclk_taken row, which is from commit c867f85. Each
run that stops prints the worst of its own stops. Sign-off records
bench_stop_ack_cycles from the first run that prints it, which is the stop run, and
bench_max_stop_ack_cycles as the worst over all runs, 1,528 at N = 256 either way.

=======================================  ==================  =========  =========  ======
measure                                  run                 N = 256    N = 512    bound
=======================================  ==================  =========  =========  ======
stop_ack_cycles, band B on time          stop                1,528      2,985      3,200
stop_ack_cycles, band B 2,398 late       slow_input          557        1,072      3,200
stop_ack_cycles, input paused            stop_paused         557        1,072      3,200
stop_ack_cycles, presetn held            stop_in_preset      1,528      2,985      3,200
stop_ack_cycles, vclk_rst_n in a stop    reset_vclk_in_stop  218        250        3,200
stop_ack_cycles, tail taken in a stop    reset_vclk_taken    1,297      21         3,200
stop_ack_cycles, no stride in progress   apb                 21         21         3,200
restart_cycles, worst                    every run           4          4          6
words held in the FIFO over a stop       stop                17         17         32
DROP_COUNT after two whole sweeps        vclk_stall          2          2
=======================================  ==================  =========  =========  ======

Crossings
---------

=========================  ===============  ========================================================
from                       to               scheme
=========================  ===============  ========================================================
resets, stop_req           own domains      two-flip-flop synchronizers
foreign resets             each side        capture flip-flop and synchronizer, synchronous clear
committed configuration    smp_clk          held bank, four-phase request and acknowledge
APB reference and status   smp_clk and      four-phase request and acknowledge, data held
                           back
stop-pending, stopped      pclk             levels through synchronizers
FIFO                       vclk             Gray pointers and cut count (three-stage
                                            synchronizers), entries and cut position held
FIFO reader clear          smp_clk and      request (two stages) and confirmation (three
                           back             stages)
last word taken            free smp_clk     toggle through a two-stage synchronizer
sweeps cut by an smp       pclk and back    open level and last-word toggles (three stages),
reset                                       record and offer (two stages each), request (two
                                            stages), vclk reset capture (two stages)
drop and sweep error       pclk             held values behind a synchronized toggle
counts
=========================  ===============  ========================================================

Each crossing path has set_max_delay 12.5 ns with -ignore_clock_latency and a hold false
path. dac_clk has no crossing.

Memories
--------

All ten memories are sky130 1RW+1R OpenRAM macros behind wrappers, clocked by the gated
smp_clk on both ports. Port 0 is used for writes, port 1 for reads. Every input pin is
driven from a flip-flop. Read data arrives after the falling edge and is captured in a
flip-flop at the next rising edge, which leaves 6.25 ns less the macro's access time for
the wire to the register. A read and a write of the same address in one cycle are never
issued. All ten memories keep their sizes at N = 256, where u_delay_0 and u_delay_1 use
128 and 64 of their words.

=================================  ===================================  ============================  =====================================
instance                           macro                                port 0 writes                 port 1 reads
=================================  ===================================  ============================  =====================================
u_inbuf_a, u_inbuf_b               sky130_sram_2kbyte_1rw1r_32x512_8    band samples                  window
u_ref_a, u_ref_b                   sky130_sram_2kbyte_1rw1r_32x512_8    APB time samples, spectrum    spectrum for products, APB reads
u_prod_a, u_prod_b                 sky130_sram_2kbyte_1rw1r_32x512_8    products, then magnitudes     inverse input, then magnitudes
u_clutter_even, u_clutter_odd      sky130_sram_2kbyte_1rw1r_32x512_8    updated averages              old averages
u_delay_0, u_delay_1               sky130_sram_1kbyte_1rw1r_32x256_8    delay write                   delay read (N/2 and N/4 words)
=================================  ===================================  ============================  =====================================

Transform length
----------------

TRANSFORM_LENGTH is the sizing parameter. It is 256 by default, and 512 stays supported.
The requirements plan it at 512 and accept 256 to 512 after trial synthesis. The first
full pass at 512 (run record of the first full pass) placed 81,290 cells against about
37,000, so the default moved to 256, where references are limited to 64 samples and the
input rate is unchanged. Both lengths keep the ten SRAMs, the sweep and the output format.

Little of the storage shrinks with N, because the two largest delays stay in SRAM at
both lengths. The flip-flop delays hold 127 words of 32 bits at N = 512 and 63 at N = 256
(2,048 flip-flops fewer), and the band B history holds 64 and 32 magnitudes of 16 bits
(512 fewer). N = 256 also has one butterfly and one twiddle multiplier fewer.

The measured count at N = 256 replaces the planned 37,000: 55,763 cells from the flow's
synthesis and 69,559 after global placement, taps apart, since placement and its repair add
13,796 (second full pass). By unit, in the trial synthesis with the units kept apart (60,140
cells; run record Transform length trial), the transform takes 25,457 cells, the spectrum
multiplier 10,327, the front end 8,709, the combiner 6,252, the FIFO of the video output
3,954, the clutter unit 1,553, stride control 1,098, the two register blocks 1,789 and the
rest 1,001. The count departs from about 37,000 mainly in the transform, whose flip-flop
delays (spans 32 down to 1), three twiddle multipliers and eight butterflies take 25,457
cells alone, and in the four units whose size does not follow N (front end, spectrum
multiplier, FIFO and clutter unit, about 24,500 cells together at either length). The
design was neither padded nor cut in function to approach the estimate.

The model (model/atsugi_pc.py) takes the length as an argument. The case set of the
default length is in tests/cases/ and that of 512 in tests/cases/len512/, each with its own
sizes.vh.

Floorplan and clocking
----------------------

Size. The figures in this paragraph are those of the second full pass, at N = 256, whose
placement the later runs keep. The ten macros take 2.66 mm2. The standard cells take 0.46
mm2 once the flip-flops are swapped to scan flops, and taps take one site in every 28 um of
row. Solving 0.45 x core = cells + macros + taps gives a core of 3,267.4 x 2,173.3 um inside
a 10 um margin, so the die is 3,287.4 x 2,193.3 um (7.21 mm2, 3:2, long side west to east).
After global placement, with repair and scan, utilization is 47.1%. The width also has a
floor, since each macro row needs 4 x 683.1 + 2 x 60 + 200 = 3,052 um plus 80 um at each
end, 3,212 um in all, which this core clears; where the arithmetic gives less, the floorplan
script widens the core to that floor and scales its height with it, and utilization falls
below 45%. The first full pass, at N = 512, had a die of 3,326.9 x 2,217.8 um and 46.9%
after global placement.

Macros. The north row (u_inbuf_a, u_ref_a, u_prod_a, u_clutter_even) is flipped (MX) so
that its read ports face the centre band, and the south row (u_inbuf_b, u_ref_b, u_prod_b,
u_clutter_odd) is unflipped (R0). Each row stands 80 um from its die edge, with 60 um
between macros and a 200 um gap on the die's centre line. The delay lines u_delay_0 and
u_delay_1 sit side by side in the centre band, 120 um apart, between the transform's
butterflies. Their channel is the only way across the band and also holds the registers of
their inner pins, so it is twice as wide as the others. Each macro's top edge lies 0.8 um above a multiple of 6.9 um, which keeps its
pin rows on the routing grid. Soft blockages cover the four 60 um channels between the
2 KB macros and the channel between the delay lines, and an 8 um halo surrounds each
macro.

Registers placed by script. Every SRAM signal pin that is not tied has a register of its
own, placed just outside the macro edge that holds the pin and within 100 um of it, and
the DAC bus's input and output registers sit within 60 um of their west and east pins. scripts/check_floorplan.tcl holds the placed
design to all of these.

Pins. Samples, dac_clk and dac_in are on the west edge, dac_out, vclk and the video pins
on the east edge (the DAC pins of both edges above the delay lines, so that the bus runs
straight across the die without entering their channel), pclk and APB on the north edge above the central gap, and smp_clk (at
the centre), the resets, the stop handshake and the scan pins on the south edge. Signal
pins are on met2 and met3.

Power. VPWR and VGND run as met1 follow-pin rails, 1.6 um met4 straps at a 55.2 um pitch
over the standard-cell area and 3.2 um met5 straps at a 55.2 um pitch across the whole die,
which also feed the macros' met4 supply pins. The met5 straps are the block's supply pins.

Clock trees. smp_clk runs from its south pin on a buffered trunk to the stop gate and its
twin at the die centre, and the flow builds the tree below the gate itself (flow/5_cts.tcl).
Four root buffers, each for a quarter of the flip-flops, stand each behind a copy of the
stop gate that the tree stage places beside it: the gate's cell on the gate's own clock,
enable and test enable nets, so that each gate drives one root (the RTL keeps one gate,
and sign-off's rtl and equiv checks prove the copies). Below the roots, stages
split their part two, four and four ways at the median, down to leaves of at most 24
flip-flops within 400 um. Each SRAM clock pin has a buffer of its own beside the pin, fed
from the nearest buffer two stages above the leaves, so an SRAM clock pin sees one buffer
fewer than a flip-flop. Each FIFO entry gate stays beside the write decode that drives its
enable, hangs on the nearest buffer one stage below the roots and drives one buffer beside
it, which drives the entry's leaves. A clock gate that would drive more than 0.1 pF gets a
buffer beside it in the same way, which the free-running twin does. dac_clk starts at a
buffer beside its west pin, which drives a branch to the input register beside it and a line
of repeaters at most 800 um apart to the output register at the east edge. Its reset
synchronizer, which stands between the two, has a branch of its own from the nearest
repeater, balanced on that repeater's net before the two branches are balanced at the
pin. pclk and vclk have local trees near their edges.

Every tree stage is planned and balanced on wire estimates fitted to the block's own
extracted routing (flow/wire_rc.tcl). At ss_100C_1v60 met3 carries 0.204 fF and 0.23 ohm
per um, met4 0.164 fF and 0.23 ohm, met1 and met2 0.15 to 0.18 fF and 1.67 ohm. The upper
tree nets route on met3 and met4 and the leaf nets mostly on met1 and met2. A buf_16 at
ss_100C_1v60 takes about 0.23 ns unloaded and 1.0 ns more per pF, and its slew at the far
loads of a routed 0.28 pF net was 0.45 ns. Every clock net carries a wiring rule of 0.6 um
spacing on met3 and met4 (clock_space) but the FIFO entry branches. A tree net that loads
its buffer with more than 0.18 pF on the estimate (about 800 um of met3 with its pins) is
split between the buffer and a clone beside it on the same input, which adds no stage. A root
buffer over 0.18 pF is split once, in the first stage-limit round, between itself and a
clone behind a new gate copy of its own, so that no gate copy drives two roots; later
rounds clone no root, and a single far load gets a repeater only above 0.23 pF. The tree is then balanced both ways
(flow/clock_balance.tcl): chains of clkbuf_2 go ahead of early branches, up to 0.05 ns past
the target, and late branches lose cells of their chains, where the target is the latest
register less the chain delay on its own path. It runs at the tree stage, twice after the
global route of every net, and in the ECO's two trims on the extracted routing. The first
cell of a chain is first counted as 0.45 ns and each further one as 0.19 ns, the upper
figures at ss_100C_1v60; later rounds measure the chains.

The budget is 3.5 ns of insertion at ss_100C_1v60, of which the plan gives the tree stage
3.2 ns and leaves 0.3 ns to routing and the ECO. The table gives the latest path of the
run record Wire estimates fitted to extraction against that plan. The estimate is the tree
stage's own, whose figures came within 1% of extraction on the routed base build.

.. list-table:: smp_clk latest path at ss_100C_1v60 (ns)
   :header-rows: 1

   * - stage
     - cell
     - plan
     - estimate
     - what sets it
   * - clock port and trunk to the gate
     - buf_16
     - 0.40
     - 0.47
     - 1,100 um at 0.18 pF
   * - stop gate
     - sdlclkp_4
     - 0.55
     - 0.62
     - four root buffers beside it, 0.07 pF
   * - root
     - buf_16
     - 0.45
     - 0.72
     - 1,760 um at 0.34 pF to three loads
   * - level 1
     - buf_16
     - 0.45
     - 0.65
     - a clone, 1,050 um at 0.19 pF, behind the root's 0.60 ns slew
   * - level 2
     - buf_16
     - 0.45
     - 0.55
     - 960 um at 0.17 pF
   * - level 3
     - buf_16
     - 0.45
     - 0.54
     - 970 um at 0.17 pF
   * - leaf
     - buf_16
     - 0.40
     - 0.33
     - 180 um, eleven flip-flops
   * - total
     -
     - 3.15
     - 3.89
     -

The budget is met on release 1.5 and the plan's stage figures are not. The stages below the
roots carry 0.17 to 0.34 pF each, because every net drives the wire to all its children and
the die is 2,700 um from its centre to a corner. On release 1.5 (run record Root split
layout) the final database measures 3.415 ns; its latest path runs trunk 0.44 ns, gate copy
0.46, root 0.49 (1,243 um of wire), a tree clone 0.46 (607 um), a FIFO entry gate 0.50,
the entry drive 0.40 (513 um), a delay cell of the ECO's first trim 0.36 and the entry
buffer 0.24, and ends at a FIFO entry word. On release 1.4 (run record Release 1.4) the
final database measures 3.657 ns; its
latest path runs trunk 0.41 ns, gate copy 0.52, root 0.38 (800 um of wire), a far-load
buffer that the ECO put on the root net 0.46, two tree clones 0.44 and 0.43 (662 and 808
um), a level 0.40, a balance cell of the tree stage 0.33 and leaf 0.22, and ends at an SRAM
read-data register of u_ref_a. On release 1.3 (run record Stop, disable and video FIFO repairs, commit e942e53),
the same flow on the repaired RTL, the final database measures 3.532 ns; its latest path
runs trunk 0.40 ns (0.066 ns of port ahead), gate copy 0.44, root 0.52 (1,373 um of wire),
a balance cell of the tree stage 0.43, level 1 0.31, level 2 0.29, two delay cells of the
ECO's second trim 0.45, level 3 0.30 and leaf 0.34, and the ECO added no far-load buffer
below a root. On release 1.2 (run record dac_clk line and release 1.2, commit 9ebe418) the
tree stage planned 3.275 ns and the final database measured 3.728 ns; its latest path ran
trunk 0.41 ns (0.067 ns of port ahead), gate copy 0.51, the root's ECO clone 0.39, a
far-load buffer that the ECO put on it 0.46, level 1 0.41, FIFO entry gate 0.42, entry
drive 0.42, a delay cell of the ECO's second trim 0.37 and leaf 0.27. These points stand,
each with the figure that decides it:

- The stop gate. Either it drives one buf_16 beside it (0.47 ns for the gate and about
  0.45 ns for that buffer at 0.2 pF, no gain), or it is replicated once for each root with
  a shared enable register. On the sdlclkp_4 Liberty at ss_100C_1v60 with the trunk's 0.2 to
  0.3 ns of slew, the gate takes about 0.55 ns into four root buf_16 inputs and their stub
  (0.063 pF) and about 0.40 ns into one (0.018 pF), so a gate per root saves about 0.15 ns
  on every path and lets each root be cloned. It changes the netlist against the RTL's
  single gate and needs the equivalence check to accept it. Built by the tree stage as
  copies on the gate's own nets (run record Stop gate copies and two-sided balance, commit
  48a9292; kept in release 1.2), each copy took 0.45 ns into its root, the tree stage's latest register
  came 0.17 ns earlier, and sign-off's rtl, equiv and gatesim checks passed with the
  copies. Roots of clkbuf_16 instead would gain about 0.03 ns (0.09 ns at the gate, 0.06 ns
  lost at the root).
- Upper nets with wider spacing on met3 and met4. Tried on the run record Clock rule and
  kept tree (commit ebe01bb, reverted): a rule of 0.6 um spacing on met3 and met4 on every
  clock net but the FIFO entry branches (on those too, global routing overflowed in 459
  cells at the FIFO), planned on values fitted to the rule's own extracted nets, with tree
  nets split above 0.18 pF. Routed, the rule's nets carried 0.155 fF per um on met3 and
  0.141 on met4 at ss_100C_1v60, against 0.188 and 0.144 for the clock nets of release 1.1:
  on met4 most of the capacitance is to the straps and the layers above and below, not to
  the wires beside it. The tree stage planned 3.521 ns and the routed tree measured 3.692
  ns (3.892 and 3.843 ns on release 1.1), but the final database came to 4.214 ns with
  0.574 ns of skew, since the routed tree's skew was 0.801 ns and the ECO's two trims added
  296 delay cells and moved the latest register from 3.814 to 3.973 ns. The rule pays only
  with a tree whose routed skew the ECO need not trim.
- The ECO's trims. The trims only add delay, and each one's route moves the latest
  register again, so insertion after the ECO is set by how far the routed tree's skew is
  over trim_skew (0.45 ns), not by the tree's own stages. With the ECO's round 0 keeping
  the tree stage's balancing cells (the same trial), round 0 left the latest register at
  3.686 ns on a trial tree and at 3.814 ns on the record run's, against 4.107 ns on release
  1.1, and the trims took it back above 3.9 ns. A balance that also takes cells out, run at
  the tree stage, after the global route of every net and in the ECO's trims (commit
  48a9292), brought the routed tree's spread to 0.493 ns and the final insertion to 3.687
  ns with 0.337 ns of skew, but the trims took almost nothing out, since the branches
  later than the target had no delay cells ahead of them. That record failed sign-off on
  two slew pins of the dac_clk line (0.5045 ns against 0.5 ns). With the dac_clk tree
  rebuilt, the same smp_clk flow is release 1.2: 3.728 ns with 0.389 ns of skew, the trims
  adding 291 cells against targets of 3.424 and then 3.602 ns.
- Clone placement. The tree stage's clones stand beside their original, so a clone's wire
  runs back past its parent's other children. The ECO's clones of round 0 now stand midway
  towards their own group, unless a clock gate feeds them, and a clock buffer whose loads
  stand together moves midway between its input's driver and them (run record ECO clock
  clones placed midway). That closed the last slew pins but not insertion: smp_clk came to
  4.132 ns at ss_100C_1v60 against 4.066 ns with the clones beside their original. Placing
  the tree stage's own clones towards their loads has not been tried.
- Root nets. Unsplit roots are over the slew limit once routed, so the ECO's round 0 clones
  a root beside it and its round 1 puts a far-load buffer midway on a root net or its
  clone, a stage that the plan does not have: 0.46 ns on the latest path of release 1.2
  and of release 1.4 (design review row CT11). The tree stage now splits each root over
  0.18 pF once, in its first stage-limit round, with a gate copy of its own for the new
  root, so that eight gate copies drive one root each (run records Root split by gate
  copies and Root split layout). On its finished layout the ECO put no buffer on a clock
  net, and the latest register came to 3.415 ns at ss_100C_1v60 against 3.657 ns on
  release 1.4; that layout is release 1.5.
- The SRAM pin registers in the strips beyond the macro rows are the latest sinks. Giving
  the strips and the SRAM clock pins their own branches from the roots has not been built.
- Macro orientation. The rows face their port 0 edges to the die edge. Turning them would
  move the pin registers off the strips but lengthen every SRAM pin register's path to the
  logic, and the floorplan check holds 824 pins within 100 um of their registers in the
  present orientation, so it stays.

The clock-cell question is settled: at ss_100C_1v60 with 0.1 ns input slew, buf_16 takes
0.277 ns into 0.1 pF and clkbuf_16 0.330 ns, so the tree keeps buf_16.

Scan. Every flip-flop but the synchronizer stages is a mux-D scan flop. Chains are
stitched by location after global placement: eight on smp_clk, one each on pclk, vclk and
dac_clk, none crossing domains and none ending on a synchronizer's first stage. Once the
clock trees stand, the tree stage orders each domain's flip-flops again, first along a walk
of its clock tree and then by hop length (flow/scan_order.tcl), so that most shift paths
stay on one leaf net, no hop crosses a macro and as few as the chains allow run past 200 um.
