Clock tree structure
====================

smp_clk reaches 9,999 sinks through two gates at the die centre. Behind the stop gate are
the datapath flip-flops, the twenty SRAM clock pins and the 32 FIFO entry gates with their
flip-flops, and behind its always-enabled twin are ten free-running flip-flops. These runs
chose the structure that flow/5_cts.tcl now builds. Figures are at ss_100C_1v60 with
placement parasitics unless a table names other corners, and come from
scripts/clock_report.tcl, or from report_clock_latency before the script existed.

The first five runs used a legalized global placement of the same netlist without design
repair, so their data paths mean nothing and only the trees were judged. The later four
used the stage 5 database of run 5 in runs.csv (placement at 18:29, before the flow
repaired timing there).

Stock tree
----------

clock_tree_synthesis on the whole of smp_clk (with the SRAM pins taken off) split the stop
gate's net into a register tree and a macro tree for the FIFO entry gates, and then
balanced the free branch against them with a chain of 21 buffers on the root::

    [INFO CTS-0011]  Clock net "gated_clk" for macros has 32 sinks.
    [INFO CTS-0011]  Clock net "gated_clk_regs" for registers has 8846 sinks.
    ...
    1 0.009 0.053 0.208 5.418 ^ delaybuf_25_smp_clk/X (sky130_fd_sc_hd__clkbuf_16)

The free flip-flops then arrived last, at 6.76 ns. The port itself drove the 1,100 um to the
gates (0.68 ns, 0.88 ns slew).

Fix
---

The flow now builds the trunks itself and names the nets below them to the tree builder
(-clk_nets): one clkbuf_16 at the south pin drives the trunk to both gates, and one beside
each gate starts its tree. The SRAM pins are taken off before the tree is built. A pass
after the tree compares the mean arrival of the sinks behind each load of a branch point
and chains clkbuf_2 cells ahead of the early ones: the free branch gets 17 of them, the
FIFO entry gates 7.

Where the SRAM pins went
------------------------

=========================================================  =========  ======  ==========
SRAM clock pins                                            insertion  skew    worst slew
=========================================================  =========  ======  ==========
on the nearest leaf net (placement without repair)         5.00       0.87    0.53
fed from the net of the nearest leaf buffer (stage 5)      5.40       1.16    0.71
a net of their own in the tree builder's list (stage 5)    6.01       1.89    2.32
a tree of their own, built by halving (stage 5)            5.17       0.91    0.53
=========================================================  =========  ======  ==========

On a leaf net, the pins at the die edge hung 600 um from their leaf and arrived last. Fed
from the leaf buffer's input net, the long wires slowed that whole subtree (0.71 ns slew on
a flip-flop of clkbuf_5_31_0). Given a net of macros alone, the tree builder built nothing::

    [INFO CTS-0098] Clock net "sram_clock_root"
    [INFO CTS-0099]  Sinks 20
    [INFO CTS-0100]  Leaf buffers 0

The flow now builds a tree for the SRAM pins itself: the pin set is halved along its longer
side five times, with a buffer at the centre of each half. Every pin is then six buffers
from the stop gate's buffer, and their mean arrival came out within 0.12 ns of the register
tree's without a chain.

Flip-flops on branch nets
-------------------------

With the SRAM tree in place, the latest sinks and the slowest clock edges were flip-flops of
u_combiner.history. Some hung directly on clknet_5_28_0_gated_clk_root_regs, a net between
two levels of the tree with 19 loads over 410 x 300 um, and the leaves behind that net got
its slow edge too::

    u_combiner.history[1][99]$_DFFE_PP_/CLK 4.599 slew 0.533
    clkbuf_5_28_0_gated_clk_root_regs/X 4.571 slew 0.531

The flow now moves every flip-flop that the tree builder left on such a net to the nearest
leaf net of the same tree (12 flip-flops here).

=============================  =========================  =====================  ======================
stage 5 database               insertion (ss / tt / ff)   skew (ss / tt / ff)    worst clock slew (ss / tt)
=============================  =========================  =====================  ======================
SRAM tree                      5.17 / 2.98 / 2.06         0.91 / 0.54 / 0.38     0.53 / 0.36
SRAM tree, branch flops moved  5.13 / 2.96 / 2.04         0.63 / 0.38 / 0.27     0.27 / 0.18
=============================  =========================  =====================  ======================

pclk, vclk and dac_clk stay at 1.51, 1.26 and 2.57 ns of insertion at ss, with skews of
0.07, 0.05 and 0.04 ns.

Clustering
----------

========================================  ===================================
sink clusters (size, diameter)            smp_clk at ss
========================================  ===================================
30, 80 um                                 insertion 5.38 ns before balancing
40, 100 um, buffers every 500 um          insertion 5.00 ns, mean 4.74 ns
60, 150 um                                mean 5.23 ns
========================================  ===================================

A separate buffer for the FIFO entry gates at the stop gate, meant to save the tree
builder's own split, left the gate with 0.27 pF to drive (1.26 ns, 1.2 ns slew) and a mean
of 5.13 ns, so it was dropped.

What is still missed
--------------------

Insertion at the slow corner is 5.13 ns against 3.5 ns. Every clkbuf_16 stage costs 0.37 to
0.63 ns at ss_100C_1v60, the stop gate alone 0.6 ns and the trunk 0.47 ns, and the register
tree has eight buffers below the gate. The typical and fast corners pass (2.96 and 2.04 ns).
Skew passes at tt and ff and misses at ss by 31 ps (0.631 ns). The worst clock slew at the
typical corner, 0.18 ns on u_rx_frontend.history[517], is still over sign-off's 150 ps.
These figures rest on placement parasitics; the routed tree was not measured.

Tree built by the flow
----------------------

The stock tree builder put a register root, an H-tree of six levels and a leaf level below
the stop gate's buffer, eight or nine clkbuf_16 stages at 0.39 to 0.63 ns each at
ss_100C_1v60. Before the change, the latest sink's clock path on the stage 5 database
read::

    u_stop_gate.u_cell/GCLK                  sdlclkp_4    0.600    1.074
    gated_clk_root/X                         clkbuf_16    0.627    1.702
    clkbuf_regs_0_/X                         clkbuf_16    0.387    2.089
    clkbuf_0_gated_clk_root_regs/X ... leaf  clkbuf_16    6 stages 4.723

flow/5_cts.tcl now builds the smp_clk tree below the stop gate itself. Four root buffers
beside the gate each take a quarter of the flip-flops, split at the median across the longer
side. Each later stage splits its part again (two, four and four ways) and drives the parts
from a buffer at the sink nearest their centroid, and leaves hold at most 24 flip-flops
within 400 um. That is five stages below the gate. The SRAM clock pins each get a buffer
beside the pin, fed from the nearest buffer two stages above the leaves. One buffer drives
the 32 FIFO entry gates, and each gate drives buffers for its own flip-flops. The dac_clk
branch buffers now stay at the centre and drive leaf buffers at the registers, where the
tree builder had moved them to the registers and left the centre buffer with both long
wires (0.93 ns, 0.70 ns slew).

A level balancing pass walks down the tree. At each level the mean arrival below every
buffer is compared with the latest of the level, and buffers more than 0.2 ns early get a
chain of clkbuf_2 cells ahead of them. The latest branch is never delayed.

Each row below is the tree alone on the stage 5 database of the current RTL (placement of
20:37, floorplan before the clock pins were moved inside the die), scripts/clock_report.tcl
at ss_100C_1v60 with placement parasitics, except the last row, which is the whole stage
with timing repair.

=============================================================  =========  ====  ==================
tree below the stop gate                                       insertion  skew  notes
=============================================================  =========  ====  ==================
own tree, root buffers balanced to the latest branch           4.36       0.78  SRAM branch latest
SRAM pins on a branch of their own, three stages               4.31       0.79  SRAM root 0.97 ns
SRAM pins fed from the tree two stages above the leaves        4.16       0.96
tree buffers buf_16 in place of clkbuf_16                      4.14       0.87  0.05 ns a stage
level balancing, 0.2 ns allowance, leaves of 20 within 250 um  3.81       0.53
leaves of 24 within 400 um                                     3.70       0.45
the same in flow/5_cts.tcl, after timing repair                3.78       0.42  tt slew 0.161 ns
=============================================================  =========  ====  ==================

The last row's worst clock slew at tt_025C_1v80 (0.161 ns) was on a FIFO entry leaf of 17
flip-flops. Entry leaves now hold at most 12 within 200 um; that change has not been
measured on its own. Setup slack on smp_clk after the tree was -0.102 ns on one endpoint
(30 endpoints and -0.739 ns with the stock tree on the same placement), and +0.016 ns after
repair. dac_clk insertion fell from 2.99 to 2.18 ns.

Insertion on smp_clk still misses 3.5 ns at ss_100C_1v60 by about 0.3 ns. The trunk and the
stop gate take 1.0 ns before the tree starts, and the root quarter that holds the west end
of the centre band arrives 0.5 ns after the fastest quarter, which the balancing then adds
to the others. It is listed in signoff/pending with the routed figure.
