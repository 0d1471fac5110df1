Transform length trial
======================

The first synthesis counted 64,162 cells against the plan's 37,000, most of them in the
transform. TRANSFORM_LENGTH now reaches every unit that depends on it, so we synthesized the
design at both lengths the requirements allow and kept the one whose count comes nearer the
plan. At 256 the blocks take 192 new samples per band, references are limited to 64 samples,
band B trails band A by 32 samples and the stride is 1,536 cycles. The SRAMs stay the same ten.

What ran
--------

Both lengths were synthesized by ``make synth THREADS=1`` (flow/1_synth.tcl, Yosys 0.69) in
copies of the checkout with build folders of their own. The 512 run used commit 7f13ca3 as
it stands. The 256 run used the same RTL with the default of TRANSFORM_LENGTH in
rtl/atsugi_pc.sv set to 256, which is the RTL of the commit that makes 256 the default.

The flat netlist does not show which unit a mapped gate came from, so each length was also
synthesized once more with the same script apart from two changes. Every unit that atsugi_pc
instantiates was marked ``keep_hierarchy`` before ``synth -flatten``, so that the units
were flattened inside but not into each other, and ``stat -json`` replaced the report. ABC
then cannot optimize across the unit boundaries, so these totals run 7 to 10% above the flat
counts. Use them for the split, and the flat counts for the size.

Yosys's own lines of the flat runs, 512 first::

       62526 3.13E+06 cells
        8946  1.79E+05   sky130_fd_sc_hd__dfxtp_1
   Chip area for module '\atsugi_pc': 3133922.095200

       54587 3.06E+06 cells
        6263  1.25E+05   sky130_fd_sc_hd__dfxtp_1
   Chip area for module '\atsugi_pc': 3055619.496800

Result
------

The counts include the ten SRAM macros, as Yosys prints them.

===============================  ==============  ==============
figure                           512             256
===============================  ==============  ==============
cells, flat netlist              62,526          54,587
flip-flops                       10,444          7,750
standard cell area               0.476 mm2       0.398 mm2
cells, units kept apart          66,984          60,140
===============================  ==============  ==============

Cells by unit in the runs with the units kept apart. Each SRAM wrapper holds 34 cells (its
32 read data flip-flops and two inverters), and the reset synchronizers, clock gates,
clock_stop and the top level together hold 51 at either length.

=====================  ==============  ==============  ==========
unit                   512             256             difference
=====================  ==============  ==============  ==========
fft_pipeline           30,753 (45.9%)  25,457 (42.3%)  -5,296
spectrum_multiply      10,171          10,327          +156
rx_frontend            8,832           8,709           -123
combiner               7,854           6,252           -1,602
video_out              3,954           3,954           0
clutter_average        1,553           1,553           0
stride_control         1,109           1,098           -11
apb_regs               957             1,005           +48
smp_regs               784             784             0
ols_input              482             466             -16
dac_passthrough        144             144             0
ten SRAM wrappers      340             340             0
the rest               51              51              0
total                  66,984          60,140          -6,844
=====================  ==============  ==============  ==========

At 256 the transform loses a first butterfly, the stage of constant twiddle factors and 64
words of flip-flop delay (2,048 flip-flops), since its flip-flop delays now span 32 down to 1
instead of 64 down to 1. The combiner's band B history halves from 64 to 32 words. Nothing else depends much on
the length. The front end, the product multiplier, the FIFO and the clutter unit together
hold about 24,500 cells at either length, so 256 still lies 17,600 cells above the plan's
37,000.

Decision
--------

TRANSFORM_LENGTH = 256 comes nearer 37,000 by 7,939 cells and becomes the default. 512
stays available as a parameter value and must still match its own cases bit for bit.

Checks and what was not run
---------------------------

At 512 the bench passed 17 of 17 items with the same figures as before (stride_busy_cycles
2,897, stop_ack_cycles 3,076, restart_cycles 4), by ``signoff run --only bench`` with the
cases of that length in place.

The first bench runs at 256 failed. The pass index of stride_control did not wrap at 256,
the input buffers hold sample t at word t mod 512 at either length, so a window starts one
transform length before the word after its closing sample, and the products at 256 are
shifted by 16. Commit 028db3f fixes all three. After it the bench passed 17 of 17 items at
256 (stride_busy_cycles 1,470, stop_ack_cycles 1,540, restart_cycles 4) and again 17 of 17
at 512 with unchanged figures. The bench at 256 was the first version that takes its stream
geometry from the length of its case set. Three of its names clash with lines of the
generated sizes.vh (NEW_SAMPLES, OUTPUT_WINDOWS and STRIDE_CYCLES), so it ran on a copy of
the cases without those three lines, whose values it derives itself.

The counts above predate 028db3f. No run went beyond synthesis, so neither length has a
placed count, timing or area after repair.
