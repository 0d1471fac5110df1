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

Clock report on routed wires
----------------------------

The clock report of the first pass extracted each corner inside its timing session and timed
no wire at all, so its figures were too low (2.984 ns of smp_clk insertion at
ss_100C_1v60). scripts/clock_report.tcl now extracts in a session of its own, reads the SPEF
and fails if any clock driver lacks parasitics (commit 35a51ff). On this run's routed
database before the ECO it reads:

=============  ========  =========  =====  =====
corner         clock     insertion  skew   slew
=============  ========  =========  =====  =====
ss_100C_1v60   smp_clk   4.408      1.013  0.225
ss_100C_1v60   pclk      1.603      0.116  0.248
ss_100C_1v60   vclk      1.508      0.045  0.129
ss_100C_1v60   dac_clk   2.122      0.147  0.133
tt_025C_1v80   smp_clk   2.472      0.556  0.148
=============  ========  =========  =====  =====

Two damaged cases, one with a leaf wire removed and one with an SRAM clock buffer made 2 ns
slow, fail as they must. The first damaged tree of the project, an SRAM clock pin moved to
the stop gate's output, now fails on its missing parasitics before its skew, so it was
replaced.

The latest smp_clk sink at ss_100C_1v60 sees seven cells from the pin, at these delays::

    smp_clk_trunk (buf_16)                 0.373   trunk up the centre, 0.197 pF
    u_stop_gate (sdlclkp_4)                0.625
    gated_clk_level0_0_delay_1_0           0.352   balance chain of the tree stage
    clk_smp_2 (buf_16)                     0.473   0.281 pF
    clk_smp_2_0 (buf_16)                   0.673   0.279 pF
    clk_smp_2_0_1 (buf_16)                 0.705   0.368 pF
    clk_smp_2_0_1_0 (buf_16)               0.500
    clk_smp_2_0_1_0_1 (buf_16, leaf)       0.343

Each buf_16 that drives a long branch takes 0.5 to 0.7 ns at ss, about 0.22 ns of it
intrinsic, so splitting the wires with more buffers would add more than it saves. The
insertion limit of 3.5 ns at ss needs a tree with fewer levels between the stop gate and the
leaves, which this run did not try. The balance chain on that path was put there by the tree
stage on its global-route estimate, which had this branch early, and it is now on the
latest branch.

ECO clock trim
--------------

The ECO's first round trims the smp_clk tree. Its first version timed the tree again after
each level of delay cells it added, but a net that an edit touches loses its SPEF parasitics
in the session, so the later levels were planned on bare pins. On this database it added
504 cells and its own estimate still spread the late arrivals over 0.924 ns. The trim now
plans every level on the arrivals read before the first edit, with the delay of a chain's
first cell (0.343 ns at ss) and of each further cell (0.255 ns) measured on the tree stage's
own chains, and puts the number of cells that comes nearest each gap (commit c2aa3ea). It
planned 151 cells and late arrivals of 4.236 to 4.408 ns.

Both trims were run on the same routed database, the old one in this run's ECO and the new
one in a second ECO from the same 6_route checkpoint. The first check after each trim's
incremental route:

==============================  ============  ============
after the trim, round 1 check   old trim      new trim
==============================  ============  ============
smp_clk spread, ss_100C_1v60    0.787 ns      0.554 ns
smp_clk spread, ff_n40C_1v95    0.340 ns      0.269 ns
func setup, ss                  -0.213 ns     -0.250 ns
func hold, ss                   -0.228 ns     +0.064 ns
func hold, ff                   -0.037 ns     -0.020 ns
delay cells added               504           151
==============================  ============  ============

The routed spread is three times the planned 0.17 ns, since the new cells' nets and every net
they touch are routed again. A second trim round on the new extraction is the next step.

ECO repair
----------

The ECO then ran its repair rounds. Each round extracts both corners, checks both modes at
both, repairs on the SPEFs, routes what changed and repairs antennas (stage time 7,338 s at
8 threads). Its checks, func mode (shift was clean for setup in every round):

=======  ========  ==============  =================  =========  ==========  =====
round    step      smp_clk spread  setup wns (ends)   hold ss    hold ff     slew
=======  ========  ==============  =================  =========  ==========  =====
0        routed    1.013           -0.357 (5)         +0.144     -0.004      3,578
1        trim      0.787           -0.213 (4)         -0.228     -0.037      3,663
2        repair    0.788           -5.140 (5)         +0.291     +0.049      2,518
3        repair    0.783           -1.765 (3)         +0.292     +0.052      2,123
=======  ========  ==============  =================  =========  ==========  =====

Hold is clean after the first repair round. Setup and slew are not, and the cause is the
same for both. Most of the slew misses are on long scan connections that the tree stage's
scan reordering made: a chain's last flip-flop to its scan_out buffer at the south centre,
the first to its scan_in pin, and the dac_clk chain's one jump between the input registers
on the west edge and the output registers on the east edge (3.2 mm). The func setup miss of
round 2 is that jump, timed through SCD::

    dac_out[59]$_DFF_PN0_/Q (sdfrtp_4)      3.045
    wire21524/X (buf_1)  slew 0.907        3.888
    wire21523/X (buf_1)  slew 1.085        5.046
    wire21522/X (buf_1)  slew 1.682        6.692
    ...
    u_dac_passthrough.input_q[9]$_DFF_PN0_/SCD   16.255   slack -5.140

repair_design puts buf_1 repeaters on such a wire, sized for the per-micron estimate of the
new segments, and once routed and extracted each one drives a slew of 1 to 3.4 ns (wire21724,
a buf_1 on a 640 um net, 3.37 ns at ss). The next round resizes them: on the final database
a session with the round-3 SPEFs took wire21724 and wire21666 from buf_1 to buf_8 and their
slew to 0.42 and 0.44 ns. But each round also inserts new repeaters that are sized on the
estimate again, and three rounds were not enough. The next steps are a per-micron estimate
taken from the extracted long nets, a last round that only resizes, and scan chains that
start and end near their pins.

The second ECO with the new trim, from the same routed database, went the same way on
setup and slew (round 2: spread 0.531 ns, setup -5.241 ns on 6 endpoints, hold clean,
2,518 slew pins at ss).

Sign-off
--------

The ECO's last check and the final stage took the database to GDS, and the hand-off views
were written (1,104 s). The checkout was then brought to commit 35a51ff with flow/7_eco.tcl
kept at cc28c56, so that the bench, the clock report and its cases were the current ones and
no stage was built again. `signoff run signoff/atsugi_pc.toml -j 8 --record` on this build
ended::

    SIGNOFF FAIL atsugi_pc (not signed off): 24 passed; failed: rtl, slack, clocks, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The failures, besides rows of signoff/pending that no longer fail::

    fail output_setup/func/ss_100C_1v60: -1.7646 ns (at least 0),
      u_dac_passthrough.input_q[29]$_DFF_PN0_/Q to scan_out[10]; 1 of 154 endpoints miss
    fail setup/func/ss_100C_1v60: -1.1006 ns (at least 0), band_first$_DFF_PN0_/Q to
      sweep_error$_DFF_PN0_/D; 2 of 17018 endpoints miss, by 1.306 ns in all
    fail port_buffers: 35 ports meet logic with no buffer or pad between: paddr[0], paddr[1],
      penable, pwdata[31], smp_rst_n and 30 more
    fail slew/func/ss_100C_1v60: 2123 pins over; worst place14536/A 3.376 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 16 pins over; worst wire21724/X 184.7 fF (at most 81.49)
    fail slew/func/tt_025C_1v80: 160.46 ps (at most 150), access_index_hold[3]$_DFFE_PP_/CLK;
      18 of 8306 pins over

Hold in both modes at every corner, the port registers' skew, rtl (every register and macro
input paired and proved, 165 of 25,777 compare points by 20,000 random cycles only), gate-level
simulation (24 of 24), the bench (18 of 18), coverage, mutants (27 of 30 and 20 of 20), LVS,
antennas, routing, IR (0.54% on each rail), DRC (SRAMs as black boxes, density not checked),
power (187.6 mW) and the constraint checks passed. rtl failed only on its two pending rows,
which no longer fail. The run took 4,313 s at 8 threads, most of it in DRC. The setup miss inside smp_clk ends on
a net driven by one of the ECO's buf_1 repeaters (wire21649, slew 2.43 ns), and the output
miss is the dac_clk chain's last hop to its pin. port_buffers is new against the first pass's
run: placement drops the synthesis buffers, and no step inserts port buffers.

While the sign-off run went on, a second make in the same build hashed the SRAM views at the
same moment as another, and one of them wrote the views again. They came out byte for byte
the same as before, and the project's checks were then run one at a time.

The project's own checks on this build: the floorplan check passed every item, the scan
shift passed all eleven chains, the four-state simulation passed, and both damaged clock
cases failed as they must. The clock report:

=============  ========  =========  =====  ======  =========================
corner         clock     insertion  skew   slew    verdict
=============  ========  =========  =====  ======  =========================
ss_100C_1v60   smp_clk   4.624      0.783  0.227   insertion and skew over
ss_100C_1v60   pclk      1.615      0.121  0.255
ss_100C_1v60   vclk      1.522      0.045  0.129
ss_100C_1v60   dac_clk   2.217      0.149  0.133
tt_025C_1v80   smp_clk   2.524      0.458  0.150
ff_n40C_1v95   smp_clk   1.674      0.336  0.113
=============  ========  =========  =====  ======  =========================

The second ECO with the new trim ended its rounds with an smp_clk spread of 0.548 ns at ss
(late arrivals), setup -1.886 ns on 4 endpoints, hold clean and 2,193 slew pins.
Its final database, through the final stage and the clock report alone (no sign-off run):

=============  ========  =========  =====  =========  =====
corner         clock     insertion  skew   old trim   limit
=============  ========  =========  =====  =========  =====
ss_100C_1v60   smp_clk   4.472      0.548  0.783      0.6
tt_025C_1v80   smp_clk   2.502      0.349  0.458      0.6
ff_n40C_1v95   smp_clk   1.647      0.259  0.336      0.6
=============  ========  =========  =====  =========  =====

So the new trim meets the skew limit at every corner on this routed database, and the
insertion at ss stays over 3.5 ns.

Against the first full pass
---------------------------

======================================  ===================  ===================
figure                                  first pass           this run
======================================  ===================  ===================
setup, func, ss_100C_1v60               -2.314 ns (44 ends)  -1.101 ns (2 ends)
hold, worst corner                      -0.716 ns            met
slew pins over at ss                    2,230                2,123
capacitance pins over at ss             47                   16
port registers from the mean            1.119 ns             within 0.5 ns
smp_clk skew at ss (with wires)         not measured         0.783 ns
smp_clk insertion at ss (with wires)    not measured         4.624 ns
rtl registers unproved                  954                  0
======================================  ===================  ===================

What was not done: a tree with fewer levels for the insertion limit, a per-micron estimate
taken from the extracted nets and a resizing-only last ECO round, port buffers, and a full
run with the new trim through sign-off.
