Mutant survivors
================

The mutation check of the sign-off bench catches 27 of the 30 mutants drawn over all modules
and 20 of 20 in control logic. Three survive every run. Each was applied by hand to a copy of
the RTL and run in the bench, to find the stimulus that would catch it. None changes
anything at the ports, so no test can.

======  ==========================  ==================================================
mutant  place                       change
======  ==========================  ==================================================
10      rtl/clutter_average.sv:172  bit 13 of odd_low inverted at the register output
11      rtl/fft_pipeline.sv:325     out_inverse never reset
27      rtl/stride_control.sv:430   fft_in_inverse never reset
======  ==========================  ==================================================

What ran
--------

``signoff run signoff/atsugi_pc.toml -j 4 --only mutants`` at commit 3a49ad7 left the same
three survivors (573 s). Its prover had given up on each after 20 s of CPU, so the three
miters from that run were given to ABC again with the same script and 2,400 s.

Each mutant was then written into a copy of rtl/ outside the checkout, as Yosys reads it.
odd_low became a register whose hold path and write-back both read the inverted bit, and
each flag a plain flip-flop on the gated clock. Two more copies of each separate the cause:
odd_low inverted in the write-back word alone, and each flag held through the reset and
loaded again only after the release. The bench was built from every copy as signoff builds
it (Verilator 5.046, seed 1) and ran all twelve runs at N = 256. A scratch copy of the bench
also ran reset_smp with smp_rst_n falling 3.5 N cycles after the close instead of 2.5 N.
There both flags are 1 at the reset, since inverse B is being fed and inverse A results
leave the transform. Display lines in the RTL copies printed the flags at the fall of
smp_rst_n, at each gated edge in reset and at the release, and every write to the odd
clutter bank.

Result
------

=================================================  ================================
copy                                               runs that fail
=================================================  ================================
RTL as it stands                                   none of 12
mutant 10                                          none of 12
bit 13 of odd_low inverted in the write-back only  9 of 12
mutant 11                                          none of 12, none with late reset
out_inverse held through the reset                 none of 12, none with late reset
mutant 27                                          none of 12, none with late reset
fft_in_inverse held through the reset              none of 12, none with late reset
=================================================  ================================

With mutant 10 the odd bank received the same 1,024 words as the RTL as it stands in
config2, word 325 with 65,535 in its low half (bin 1,301) among them, and the same 1,536 in
workload. The write-back variant fails at the first word of a later sweep whose bin 4w + 1
has a positive output (word 0 of sweep 1 in most runs, word 4 in config2). reset_smp,
reset_pclk and reset_dac deliver only first sweeps, which store without reading. ABC found
mutant 10 different in its third frame and reached no verdict on 11 and 27 in 2,400 s.

Causes
------

odd_low is loaded at bin 4w + 1 and holds otherwise, so Yosys reads it as a flip-flop whose
input multiplexer feeds its output back. The mutant inverts the output for both readers,
the write-back word and that feedback, and so the stored bit flips at every edge on which
the register holds. The write-back takes odd_low at bin 4w + 3, two edges after the load
with one hold edge between, and the two inversions cancel. The combiner reads a window's
band A lags in consecutive steps, every window starts at a multiple of four positions and
gives 192, 384, 128 or no bins, so bins 4w + 1 to 4w + 3 always take consecutive edges. A
stop closes the gate only after the combiner's slot. smp_rst_n clears result_valid together
with the write enables, so a group cut by a reset is not written back. The wrong bit shows
only at the din pins of u_clutter_odd in the cycle after the hold edge, while the chip
select is high. The prover compares macro pins, which fits the difference that ABC found in
its third frame. The variant that is wrong in the write-back alone shows that the case set
makes the bit matter, at the noise level of workload as well as at the limit in config2.

out_inverse is loaded at every gated edge from the last stage's pass_inverse, and
fft_in_inverse from the last feed stage, both of which reset to 0. smp_rst_n sets the stop
gate's enable at once, so the gated clock runs through the reset, and the reset synchronizer
releases at the second free edge after smp_rst_n rises, which the gate passes too. The first
gated edge of a reset therefore loads each flag with the 0 that the reset would have given,
as the display lines showed. Until that edge fft_in_inverse is read only by pass_inverse[0],
which is in reset itself. Every reader of out_inverse in stride control and
spectrum_multiply also takes out_valid, which is reset, except the kind of result, which
enters the multiplier's pipeline behind a low valid bit and reaches no write.

The held copies keep a stale 1 past the release, as a reset with test_mode high could, since
the synchronizer is then bypassed and a reset can fall and rise between two edges. The flag
still travels only with a pass whose valid bit is low. pass_inverse[0] takes it at position 0
with pass_valid[0] low, and each stage link takes the flags of the link before it as
position 0 of a pass arrives, so a valid pass carries its own flags through every stage.

Decision
--------

No test was added for these three. They stay as survivors, within the bars (27 of 30
against the 26 required, 20 of 20 against 14).
