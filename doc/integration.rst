Integration notes
=================

Atsugi-PC is one flat hard block with four clock inputs, four reset inputs and a stop
handshake. This page is what the SoC integrator needs beyond the port table in
doc/interface.rst. The hand-off views (GDS, LEF abstract, Liberty for func and shift,
netlist, SPEF and SDC) are built by ``make handoff`` under build/atsugi_pc/handoff/, and
the GDS by ``make finish`` as build/atsugi_pc/final.gds. They are not kept in the
repository.

Clocks
------

=========  ==========  =================================================================
clock      period      notes
=========  ==========  =================================================================
smp_clk    12.5 ns     enters at the south edge, center; may be stopped only through the
                       stop handshake
pclk       40 ns       north edge, with the APB pins; always on
vclk       20 ns       east edge; may stop at any time without notice
dac_clk    10 ns       west edge, center; clocks only the DAC bus
=========  ==========  =================================================================

The four clocks are asynchronous to each other. Every crossing inside the block is
synchronized and bounded at 12.5 ns, so the SoC needs no constraint between them beyond
treating them as asynchronous. In scan shift every clock runs at 50 ns with scan_en and
test_mode high.

Resets
------

Each domain's reset is active low, asserted asynchronously and released inside the block
through a two-flip-flop synchronizer on its own clock. A reset of one domain alone is
allowed at any time. Its outcome at the ports is given in the specification's reset table.
In short:

- smp_rst_n stops processing and clears the references. The host must load the references
  and run the reference pass again before processing can start.
- presetn returns the configuration to its reset values, which stops processing at the
  end of the window in progress.
- vclk_rst_n cuts the sweep being delivered and counts it in DROP_COUNT.
- dac_rst_n clears the DAC bus for four dac_clk edges.

The clock of a domain must run for at least three cycles after its reset is released before
the domain is used. pclk accesses in the two cycles after presetn are answered with
PSLVERR.

Stopping smp_clk
----------------

The power manager stops smp_clk with a four-phase handshake. It raises stop_req and waits
for stop_ack. The block finishes the window in progress, holds rx_ready low so that no new
window starts, closes its clock gate and raises stop_ack within 3,200 smp_clk cycles. The
smp_clk source may then be switched off. It must be running again before stop_req falls.
After stop_req falls, rx_ready rises within 6 cycles and stop_ack falls, with all state
kept. The front end must hold its samples while rx_ready is low, and the output is then
identical to a run without the stop.

While stopped or stopping, APB accesses to the smp side (SMP_STATUS, REF_CTRL and the
reference memories) are answered at once with PSLVERR. The pclk registers stay available.
smp_rst_n during a stop ends the stop.

vclk may stop without notice. The block then keeps processing and drops whole sweeps once
its 32-word output FIFO is full, counting them in DROP_COUNT. Delivery resumes at the next
sweep start after vclk returns.

Power and floorplan
-------------------

The block's supply pins are its met5 horizontal straps (VPWR, VGND), to be fed from the
SoC grid at the die edges. Signals use met1 to met4. The die is a 3:2 rectangle with the
long side west to east. The pins are placed by interface: samples and the DAC bus input on
the west edge, the DAC bus output and video on the east, APB on the north, clocks, resets,
the stop handshake and scan on the south (smp_clk at the center of that edge).
