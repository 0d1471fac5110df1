Integration notes
=================

Atsugi-PC is one flat hard block with four clock inputs, four reset inputs and a stop
handshake. This page is what the SoC integrator needs beyond the port table of the
interface description (Atsugi-PC interface, Ports). The resets, the stop handshake and a
vclk stall are described in Resets and the smp_clk stop.

Clocks
------

=========  ==========  =================================================================
clock      period      notes
=========  ==========  =================================================================
smp_clk    12.5 ns     south edge, centre, stopped only through the stop handshake
pclk       40 ns       north edge, with the APB pins, always on
vclk       20 ns       east edge, may stop at any time without notice
dac_clk    10 ns       west edge, centre, clocks only the DAC bus
=========  ==========  =================================================================

The four clocks are asynchronous to each other. Every crossing inside the block is
synchronized and bounded at 12.5 ns, so the SoC needs no constraint between them beyond
treating them as asynchronous. In scan shift every clock runs at 50 ns with scan_en and
test_mode high.

Clock insertion
~~~~~~~~~~~~~~~

The SoC's tree should reach the block's clock pins early by the block's own insertion, so
that the registers on both sides of a port are clocked together. The table gives the
arrival of the rising edge inside the block, from its clock pin driven with no transition
time, on the final database of release 1.5 (run record Root split layout), with its
extracted parasitics, one corner in each session. The mean is taken over the flip-flops by
the hand-off step (``make handoff``) and is the figure to balance to. The latest sink, SRAM clock pins included, is
the clock report's insertion and includes the 5% derates.

=============  ========  ========  ==========
corner         clock     mean ns   latest ns
=============  ========  ========  ==========
ss_100C_1v60   smp_clk   2.948     3.415
ss_100C_1v60   pclk      1.408     1.655
ss_100C_1v60   vclk      1.019     1.231
ss_100C_1v60   dac_clk   2.136     2.401
tt_025C_1v80   smp_clk   1.670     1.932
tt_025C_1v80   pclk      0.815     0.961
tt_025C_1v80   vclk      0.589     0.711
tt_025C_1v80   dac_clk   1.211     1.379
ff_n40C_1v95   smp_clk   1.116     1.290
ff_n40C_1v95   pclk      0.556     0.656
ff_n40C_1v95   vclk      0.403     0.484
ff_n40C_1v95   dac_clk   0.810     0.916
=============  ========  ========  ==========

smp_clk's insertion at ss_100C_1v60 is 3.415 ns against its 3.5 ns target, and its skew
there, 0.459 ns, meets 0.6 ns. Its mean arrival there is 0.273 ns earlier than on release
1.4, whose tree had no root split. pclk and vclk enter through a buffer at their pins.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers, and the block's
own SDC sets them by a reference pin near that mean. The hand-off SDC has ideal clocks, so
there the same figures count from the clock pin. Each figure is the delay outside the block. An input
must arrive within the maximum after the clock edge and not before the minimum, and an
output leaves the block in time for the maximum before the next edge. Every input is driven
by sky130_fd_sc_hd__buf_4 and every output loaded with 10 fF.

================================================  =====  ========  =============  =============
ports                                             dir    clock     max outside    min outside
================================================  =====  ========  =============  =============
rx_i, rx_q, rx_valid, rx_sweep                    in     smp_clk   5.0 ns         0.0 ns
rx_ready                                          out    smp_clk   5.0 ns         0.0 ns
dac_in                                            in     dac_clk   5.5 ns         0.0 ns
dac_out                                           out    dac_clk   5.0 ns         0.0 ns
vid_ready                                         in     vclk      8.0 ns         0.0 ns
vid_data, vid_valid, vid_first, vid_last          out    vclk      9.0 ns         0.0 ns
paddr, psel, penable, pwrite, pwdata              in     pclk      16.0 ns        0.0 ns
prdata, pready, pslverr                           out    pclk      18.0 ns        0.0 ns
scan_in, scan_out (func mode)                     both   chain's   2.0 ns         0.0 ns
================================================  =====  ========  =============  =============

The resets and stop_req are asynchronous. Each is bounded by set_max_delay 12.5 ns from its
port, with no hold check, and stop_ack likewise to its port. In the shift mode every port
gets 10 ns outside against its clock at the 50 ns period.

Scan and test mode
------------------

Every flip-flop except the synchronizer stages is a mux-D scan flop. The flow stitches 11
chains by location after global placement and orders them again by clock leaf once the
trees are built. No chain crosses a clock domain, no chain ends on
a synchronizer's first stage, and each scan_out leaves through a buffer at its port. In the
RTL scan_out is tied to 0, so an RTL simulation of the SoC sees 0 there.

========  ========  ======================================================
chain     clock     flops
========  ========  ======================================================
0 to 7    smp_clk   972 or 973 (four of each)
8         pclk      178
9         vclk      77
10        dac_clk   144
========  ========  ======================================================

These are the chains of the second full pass, which the later ECO runs kept, 8,179 flops in
all, in the order that the clock tree stage gives them (a walk down each domain's tree, so
that most shift paths stay on one leaf net). The scan shift simulation passed all eleven
chains on the final database of the run record Clock midway buffers on smp_clk only. The SRAMs are not on any chain.

The test ports are hooked up as follows:

- test_mode = 1 holds the smp_clk stop gate (one copy for each root in the layout), its free twin and
  the FIFO entry gates open through their test enables, and bypasses every reset
  synchronizer, so each domain's reset comes straight from its port.
- scan_en = 1 shifts the chains. With scan_en = 0 and test_mode = 1 the flops capture.
- scan_in[i] and scan_out[i] are chain i. Every clock shifts at 20 MHz, so the longest
  chain takes 973 cycles (48.7 us) to load.
- In functional mode scan_en and test_mode must be held at 0.
- Because the reset synchronizers are bypassed in test mode, the tester must hold the four
  resets high through shift.

DAC bus latency
---------------

dac_in passes to dac_out through two dac_clk registers, placed at the west and east pins.
The latency limit is three dac_clk cycles port to port. It is counted from the cycle in
which a word is on dac_in to the cycle in which the same word is on dac_out, so the RTL
gives two (for example, a word driven onto dac_in after edge 10 is on dac_out after
edge 12). The testbench measures it in its DAC check and prints it as a FIGURE line, on
which the limit is judged.

Power and floorplan
-------------------

The block's supply pins are VPWR and VGND on met5. Inside, they run as met1 rails, 1.6 um met4
straps at a 55.2 um pitch over the standard cells and 3.2 um met5 straps at a 55.2 um pitch
across the whole die, which also feed the SRAMs' met4 supply pins. Signals use met1 to met4.

VPWR and VGND are brought out only at the ends of the block's met5 straps, on the west and
east edges. Each pin is 3.2 um wide (the strap) and 1.6 um long, and the pins of each net lie
at a 55.2 um pitch up both edges (VPWR and VGND alternate 27.6 um apart). The LEF abstract
gives every position. The SoC's met5 straps must run west to east on these tracks and meet
the pins. Met5 over the block belongs to the block, so no SoC wiring may cross it. Met4 is
not offered, because the SRAM rows sit along the north and south edges and the block's met4
straps cover only the standard-cell area.

The IR figure assumes ideal supplies at the pins. Fed there, the final database of the
run record Clock midway buffers on smp_clk only drops 0.55% on the worst rail at the
188.7 mW workload, against 3% per rail, worst at the die centre halfway between the feed
edges. The SoC grid may use
the rest of the budget up to the pin edges.

The die is a 3:2 rectangle, 3,287.4 x 2,193.3 um, with the long side west to east. The
pins are placed by interface: samples and the DAC bus input on the west edge, the DAC bus
output and video on the east, APB on the north, and clocks, resets, the stop handshake and
scan on the south (smp_clk at the centre of that edge).

Hand-off views
--------------

``make handoff`` (flow/backend.mk) writes every view from the final database into
build/atsugi_pc/handoff/. None of them is kept in the repository. The Liberty models and
the SPEF are made from the same database, constraints and extraction rules as the
sign-off run.

==================================  ==================================================================
file                                contents and how it is made
==================================  ==================================================================
atsugi_pc.gds                       the block's layout, with the standard cells and the SRAM layouts
                                    merged from the PDK when the final GDS is streamed
atsugi_pc.lef                       abstract from write_abstract_lef: outline, signal pins on met2 and
                                    met3 at their edges, the VPWR and VGND pins as the database holds
                                    them, obstructions over the whole of met1 to met4, and on met5 only
                                    the supply shapes that are not pins
atsugi_pc.v                         final netlist without supply pins
atsugi_pc_power.v                   final netlist with VPWR and VGND on every cell
atsugi_pc_CORNER.spef               parasitics of ss_100C_1v60 (max rules), tt_025C_1v80 (nominal)
                                    and ff_n40C_1v95 (min rules), extracted by OpenRCX
atsugi_pc_MODE_CORNER.lib           timing model for func and shift at each corner, from
                                    write_timing_model in a session with only that corner's Liberty
                                    and SPEF loaded and propagated clocks
atsugi_pc_MODE.sdc                  constraints of each mode as the SoC reads them, written with
                                    ideal clocks, so port delays count from the block's clock pin
==================================  ==================================================================

Each timing model is written in its own session. With several corners loaded, every model
would get the slow corner's clock-to-output, which hides hold misses at the SoC level. The
clock ports' driving cells are left out of the model's session, since write_timing_model
would count them into every arc.

Some figures of the func models of the run record Clock midway buffers on smp_clk only,
read from the Liberty tables at 10 fF load, the larger of rise and fall, follow. Each scales
with the corner, and the fast view's clock-to-output is about a third of the slow view's,
as expected from the cell libraries:

==============================  ==============  ==============  ==============
arc                             ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==============================  ==============  ==============  ==============
smp_clk to rx_ready             7.48 ns         4.08 ns         2.67 ns
smp_clk to stop_ack             5.02 ns         2.64 ns         1.73 ns
dac_clk to dac_out              4.27 to 4.66    2.33 to 2.53    1.52 to 1.65
vclk to vid_valid               2.01 ns         1.07 ns         0.70 ns
pclk to prdata                  2.17 to 2.72    1.13 to 1.43    0.74 to 0.93
smp_clk insertion (min, max)    3.50, 3.94      1.92, 2.21      1.26, 1.45
==============================  ==============  ==============  ==============

The insertion row is the model's own clock tree path, which the SoC's timer reads from the
Liberty.
