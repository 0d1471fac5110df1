Second full pass
================

This run took the design at transform length 256, with every SRAM pin registered and the
register names kept through synthesis, from a clean checkout to GDS. It began at commit
d3a89f8 in a checkout of its own with an empty build folder and `make route THREADS=8`.
Three findings stopped it on the way, and each fix was pulled into the checkout before the
stage it concerned ran again, as described below. The ECO and the later stages ran at
commit 32c4a5e, whose stage inputs equal those of the run, apart from the split of
6_route.tcl described under Routing.

Synthesis and placement
-----------------------

=================================  ===============  ===============
figure                             first pass       this run
=================================  ===============  ===============
transform length                   512              256
synthesized cells (with SRAMs)     61,108           55,773
placed cells, taps apart           74,069 (81,290   69,559
                                   after routing)
die                                3,326.9 x        3,287.4 x
                                   2,217.8 um       2,193.3 um
utilization after placement        46.9%            47.1%
smp_clk setup at placement (ss)    +0.668 ns        +0.588 ns
=================================  ===============  ===============

The die is 7.21 mm2 against the goal of 7.4 mm2. The floorplan check passed every item on
the placed database, the SRAM pin registers among them (824 registered pins, each register
within 100 um of its pin, and 62 pins tied).

The first placement of this run had no step that moved the new pin registers, and 295 of
them sat more than 100 um from their pins. flow/4_place_global.tcl now moves every pin
register, with any repair buffer on its path, just outside the macro edge that holds its
pin (commit 70fd02a), and placement ran again.

Global routing
--------------

With the pin registers placed, global routing overflowed by 1,259 cells, 67 of them away
from the SRAM edges, and the stage stopped on its allowance of 50::

    global route: 1192 overflow cells at SRAM edges, 67 elsewhere
    Error: 6_route.tcl, 63 global route overflows away from the SRAM edges

The overflow sat around the 60 um channel between the delay lines. Most of the nets with
the largest overflow were bits of the DAC bus, each a chain of repair buffers from its
input register at the west edge to its output register at the east edge, for example::

    net20037: from u_dac_passthrough.input_q[54]/Q (23, 1282) to dac_out[54]/D (3228, 1194)
      through wire20037 (1647, 1236) and wire20038 (1329, 1331)

The DAC pins lay level with the delay lines, so the straight line between them crossed the
band, and the buffers went into the only gap in it. Commit a5ba5c9 moved the DAC pins of
both edges above the delay lines and widened the delay-line channel from 60 to 120 um, as
the 120 um trial of runs/06_routing.rst had suggested (117 against 199 overflow at 512).

=================================  ===============  ===============
global route                       before           after
=================================  ===============  ===============
overflow, total                    1,483            0
overflow cells away from SRAMs     67               0
wire length                        4.70 m           4.37 m
smp_clk setup after repair (ss)    not reached      +0.889 ns
=================================  ===============  ===============

Routing
-------

Detailed routing ended with no violation and antenna repair took one round (4 nets). The
stage then stopped in filler placement after 38 minutes::

    [WARNING DPL-0011] Padding check failed (1).
     u_delay_0.u_macro_15612
    [ERROR DPL-0033] detailed placement checks failed.

A tie cell of a tied SRAM pin had an antenna diode placed against it, inside the padding
that keeps conb_1 apart from its neighbours at every legalization. The routed database was
lost, since the stage wrote it only at the end. Commit 526b83c split routing into a
global-route stage and a detailed-route stage with a checkpoint between them, wrote the
routed database before filler, and no longer checks that padding after routing (signoff
drc judges the layout itself). The global-route database of the failed attempt was made by
the same commands as the new global-route stage, so it was kept as that stage's checkpoint,
and only the detailed route ran again (1,614 s): no violation after the first pass, 4
antenna nets repaired and routed again, then none, and 3.38 m of wire.

ECO
---

The ECO runs in rounds on extracted parasitics (runs/12_eco_loop.rst). Its first check, on
the routed database before any repair:

=======================  ===========  ===========  ===========  ===========
round 0                  setup wns    setup ends   hold wns     slew pins
=======================  ===========  ===========  ===========  ===========
func, ss_100C_1v60       -0.357 ns    5            +0.144 ns    3,578
func, ff_n40C_1v95       +3.403 ns    0            -0.004 ns    460
shift, ss_100C_1v60      +4.800 ns    0            +0.144 ns    3,578
shift, ff_n40C_1v95      +9.818 ns    0            -0.004 ns    460
=======================  ===========  ===========  ===========  ===========

The smp_clk spread that the ECO measures was 1.013 ns at ss_100C_1v60 and 0.331 ns at
ff_n40C_1v95 before its trim.
