ECO sizing on extracted parasitics
==================================

This run took the routed database of the second full pass (run record Second full pass,
built at commit cc28c56) through a new timing ECO, then to GDS, the hand-off views and
`signoff run`. Every stage before the ECO was reused, since its inputs are unchanged. The ECO
ran at commit 68d27f9 from `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone.
The finish stage ran again at commit 601e9de, which changed only flow/7_finish.tcl (see Port
buffers and the netlist), and the hand-off views, `signoff run` and the project's own checks
were then started by hand, side by side, as described under Sign-off. The stage inputs of
commit 601e9de equal those of this build.

What the routed database held
-----------------------------

The ECO's first check on the routed database (round 0 of both ECOs below), func mode:

==================  ===============  ===============  ===============
check               ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==================  ===============  ===============  ===============
smp_clk spread      1.013 ns         0.556 ns         0.331 ns
setup wns (ends)    -0.357 ns (5)    +2.580 ns        +3.403 ns
hold wns (ends)     +0.144 ns        +0.038 ns        -0.004 ns (1)
slew pins over      3,578            not counted      460
clock pins > 150    --               16               --
==================  ===============  ===============  ===============

The old ECO's final database had 2,198 slew pins over at ss_100C_1v60. Of them, 1,317 were
antenna diodes, which count as pins of the net that they sit on, and 307 the pins of
``wire*`` repeaters that repair_design had added on the wire estimate. The rest were clock
nets and the D pins of the SRAM pin registers. The clock nets were:

- the 32 FIFO entry gates (sdlclkp_4, already the largest), each driving its entry's nine
  clock buffers across the FIFO, at 1.28 to 1.40 ns of slew;
- smp_clk tree stages (buf_16) at 0.6 to 0.77 ns, the free-running branch at 1.1 ns, the
  dac_clk west leaves at 0.7 ns and the pclk root's sixteen branch inputs.

At the typical corner, 16 register clock pins were over 150 ps, on two pclk leaf nets and
one smp_clk leaf net, each driven by a clkbuf_16 or buf_16.

None of these is mended by inserting repeaters on the estimate, and the clock nets are left
alone by repair_design. Each is a driver too weak for the routed wire that it has, or a net
too long for the largest driver.

The ECO as rebuilt
------------------

flow/7_eco.tcl keeps its rounds of extraction, checks in sessions of their own, repair on the
SPEFs, incremental routing of changed nets and antenna repair. What each round does changed:

- Sizing on the routed wire. Every driver of a net over the slew or capacitance limit, read
  from report_check_types on the extracted parasitics, is replaced by the size of its own
  function that the worst ratio of value to limit asks for, with a fifth of room. The net
  keeps its wire and its parasitics, so the new size is judged on the real load, not on an
  estimate. On the routed database the first pass resized 350 of 489 nets' drivers; the
  other 139, and those still over after it (275 nets in all), were at their largest size.
- A check at tt_025C_1v80. Each round extracts the typical corner too and checks func mode
  there. It counts the register and macro clock pins over 150 ps and lists their drivers.
- Clock nets that no size mends are split. The loads go into two to four groups by position,
  as the ratio asks, and a buffer driver is cloned for each further group, with its input on
  the same net, so the branch keeps its number of stages. A clock gate is not cloned: it
  drives one clkbuf_16 beside it for each group.
- The smp_clk tree's slow stages are split the same way (see the next section).
- Port buffers. Every input port whose net reaches anything but one buffer, and every output
  port not driven by a buffer alone, gets a buf_4 at the pin (54 ports; clock ports and
  antenna diodes aside). Later repair runs with -skip_buffer_removal, so they stay.
- The order of the rounds. Round 0 sizes (clock nets included), splits and buffers the
  ports. Round 1 trims the smp_clk tree on the new tree's extracted arrivals. Round 2 sizes,
  then runs repair_design and repair_timing. Round 3 sizes and runs repair_timing without
  new buffers or gate clones, since a repeater added there would be sized on the estimate
  and no round would size it again on its wire. Round 4 only checks.

smp_clk insertion
-----------------

On the routed database the latest smp_clk register at ss_100C_1v60 (u_inbuf_a's
pin_addr1_q[8]) came at 4.408 ns, with one balancing delay cell of 0.350 ns on its path. For
each register, its arrival less the delay cells on its path is what it would have with every
balancing cell removed. The largest of those is 4.355 ns (u_ref_b's pin_addr0_q[0]), so
removing delay cells cannot bring insertion under 4.355 ns; 657 of the 7,860 registers
would still come after 4.0 ns. Both registers named are SRAM pin registers in the macro rows,
far from the stop gate at the die centre.

Along the latest path, each buf_16 stage took 0.47 to 0.71 ns, driving 0.28 to 0.37 pF, which
is mostly wire, with 0.43 to 0.56 ns of slew at its input. The ECO therefore splits every
buffer below the stop gate whose output slew at ss_100C_1v60 is over 0.30 ns (31 stages on
this database): each clone drives about half the wire, and the next stage sees a faster edge,
with no stage added. It is the third attempt at this limit, after the tree stage's own five
levels (first pass) and balancing on global-route parasitics (second pass).

Rounds
------

The ECO took 7,449 s at 8 threads (five checks, four routes). Its checks, func mode; shift
mode had the same hold and electrical figures and met setup in every round. The skew is the
clock report's, midway between early and late arrival of each smp_clk register; slew counts
every pin over, antenna diodes included, and the typical corner counts only the clock pins
over 150 ps:

=====  ======  ========  ==============  =============  ============  =====  ====  =====
round  step    skew ss   setup ss        hold ss / ff   tt clock      slew   cap   slew
               (ns)      wns (ends)      wns (ns)       pins > 150    ss     ss    ff
=====  ======  ========  ==============  =============  ============  =====  ====  =====
0      routed  1.013     -0.357 (5)      +0.144/-0.004  16            3,578  8     460
1      tree    1.396     -0.298 (7)      -0.079/-0.150  0             1,936  9     229
2      trim    0.566     +0.136          -0.060/-0.020  0             1,925  9     229
3      repair  0.561     -5.227 (3)      +0.295/+0.047  0             1,865  38    272
4      size    0.561     +0.139          +0.287/+0.052  0             1,311  0     0
=====  ======  ========  ==============  =============  ============  =====  ====  =====

The step named in each row is the one whose routing that row's check timed. What each step
did:

- tree (round 0): 3 clock nets over 135 ps at tt_025C_1v80, all driven at the largest size;
  489 nets over at ss_100C_1v60, of which 350 got a larger driver and 139 were at their
  largest; 31 smp_clk stages over 0.30 ns; 69 clock nets split with 158 buffers (one with a
  single load left as it was); 54 port buffers; 1,239 nets changed.
- trim (round 1): the late arrivals spread over 1.466 ns at ss. 192 delay cells were planned
  for late arrivals of 4.363 to 4.534 ns, against 4.408 ns latest before round 0.
- repair (round 2): 17 drivers resized (229 nets at the largest size), then repair_design
  resized 105 instances and inserted 197 buffers in 371 nets, and hold repair 12 buffers.
- size (round 3): 157 drivers resized (164 nets at the largest size) and one hold buffer; no
  setup repair was needed on its check.

Round 3's check shows again what the old ECO met in every round: repair_design's repeaters,
sized on the wire estimate, left 3 endpoints at -5.227 ns once routed. Round 4 sized them on
their routed wires and setup met (+0.139 ns at ss). The last round is what the old ECO
lacked.

What the split did to insertion
-------------------------------

Timed on round 0's routing at ss_100C_1v60 alone (a session on the round's database and SPEF,
outside the flow), before the trim, the latest smp_clk register came at 4.534 ns (u_prod_a's
pin_din0_q[10]), against 4.408 ns on the routed database, and 27 registers came after 4.3
ns. Its clock path::

    smp_clk_trunk (buf_16)                   0.375
    u_stop_gate (sdlclkp_4)                  0.677   6 loads, 0.068 pF (5 and 0.054 pF before)
    gated_clk_level0_0_delay_0_0 (clkbuf_2)  0.465   2 loads, 0.030 pF
    clk_smp_3 (buf_16)                       0.509   0.281 pF
    clk_smp_3_0 (buf_16)                     0.579
    clk_smp_3_0_3 (buf_16)                   0.438
    gated_clk_level3_0_delay_5_0             0.356
    clk_smp_3_0_3_0 (buf_16)                 0.306
    clk_smp_3_0_3_0_0 (buf_16, leaf)         0.282

A clone takes its input from the same net as the buffer it copies. Where that net is driven
by the stop gate or by a balancing delay cell (clkbuf_2), the clone's input and wire load the
weak driver: the gate went from 0.625 to 0.677 ns, and the delay cell ahead of clk_smp_3
took 0.465 ns. The buffers on this path took 0.28 to 0.58 ns each, against 0.34 to 0.71 ns on
the old latest path, which ran through another branch. The trim of round 1 planned every
branch up to that latest arrival (4.363 to 4.534 ns in its own session).

On the final database the clock report gives 4.365 ns at ss_100C_1v60, against 4.624 ns on
the second full pass. The latest sinks are now the four registers of the free-running branch
(u_clock_stop's bridge_idle synchronizer, stop_pending and stopped), behind the trunk's
balancing chain, to which the trim added its cells; the latest register of the gated tree is
at 4.345 ns (u_clutter_average.stage_value[2][7]), and the registers spread from 3.7 to 4.35
ns. Why the gated tree's latest register came down from 4.534 ns after round 0 to 4.345 ns at
the end was not traced.

The tree stage of the second full pass balanced to a latest sink of 3.235 ns at
ss_100C_1v60, on a global route of the clock nets with the clock wire estimate, and routed
and extracted the same tree came out at 4.408 ns. The gap is not in the wire capacitance: on
the net of each stage along one branch (clk_smp_3 down to its leaf), the tree stage's report
gives 0.24, 0.16, 0.11, 0.10 and 0.05 pF, and the routed database's SPEF 0.26, 0.17, 0.11,
0.09 and 0.05 pF. Where the 1.2 ns comes from was not traced; it is the first thing to find
before the tree is built again.

Splitting a stage only where its own driver is a buffer, not the gate or a delay cell, is the
obvious refinement, but the limit of 3.5 ns is 0.85 ns away and the bulk of the tree arrives
after 3.8 ns: it needs a tree with shorter wires per stage from the gate down, which the tree
stage has to build.

Port buffers and the netlist
----------------------------

The first sign-off run on this database failed equiv and structure: every buffered output
(vid_data, vid_first, vid_last, vid_valid) and the read-side registers behind vid_ready
differed from the synthesized netlist. The ECO had moved each output port to its buffer's
new net and left the port's name on the buffer's input, and the Verilog writer joined the
two by ``assign vid_data[0] = port_buffer_vid_data_0__net;``, which shorts the buffer. The
final stage now gives each port's net the port's name back (53 nets renamed, no shape
changed) and stops if a port is left on a net of another name (commit 601e9de). The netlist
written from the new final database has no assign, and the second sign-off run, whose
figures follow, passed equiv and structure.

Sign-off
--------

The finish stage ran again at commit 601e9de, then `signoff run signoff/atsugi_pc.toml -j 10
--record` (61 minutes) beside `make handoff THREADS=4` (799 s), then the project's own checks.
The signoff run ended in SIGNOFF FAIL with 25 checks passed. Its only failing measurement is
slew; every other failed item was a pending row whose miss no longer occurs, and those rows
are removed.

====================================  ======================  ======================
item                                  second full pass        this run
====================================  ======================  ======================
setup, worst (both modes, 3 corners)  -1.101 ns (2 ends)      +0.139 ns
scan_out[10] output setup             -1.765 ns               met
hold, worst                           +0.052 ns               +0.052 ns
slew pins over, ss / tt / ff          2,123 / 378 / 158       1,311 / 20 / 0
capacitance pins over, ss             16                      0
ports without a buffer                35                      0
clock pin slew at tt (150 ps)         160.5 ps, 18 pins       met
smp_clk skew ss / tt / ff (0.6)       0.783 / 0.458 / 0.336   0.561 / 0.335 / 0.233
smp_clk insertion ss (3.5)            4.624 ns                4.365 ns
dac_clk skew at ss (0.6)              0.149 ns or less        0.349 ns
dac_clk insertion at ss (3.0)         2.217 ns                2.354 ns
IR drop per rail                      0.54%                   0.55%
power at the workload                 187.6 mW                188.8 mW
cell area                             645,205 um2             647,039 um2
DRC, LVS, antennas                    clean                   clean
====================================  ======================  ======================

Setup and hold come from runs/signoff.csv, skew and insertion from scripts/clock_report.tcl
on the same database, the rest from the signoff run. The ECO's last check agreed with
sign-off at both ends: +0.139 ns setup at ss and +0.052 ns hold at ff in both. The floorplan
check, the scan shift through all eleven chains of the final database and the four-state
simulation passed, and both damaged clock cases failed as they must. The clock report itself
failed only on its pending row for smp_clk skew at ss, which the run now meets.

What is left
------------

- Slew, 1,311 pins at ss_100C_1v60 and 20 at tt_025C_1v80. 1,022 of the pins at ss are
  antenna diodes on nets that are over. The rest: the dac_clk branches from the die centre to
  the edges (0.58 to 0.98 ns), whose split clones still drive a wire across half the die and
  need a repeater near the far end of each branch; smp_clk tree nets up to 0.6 ns; and
  signal nets whose driver is at buf_8, the largest size that synthesis and repair may use.
  A session on the final database that allowed the 12 and 16 sizes for signal nets left 16
  of 187 signal nets over (not routed; an estimate of what a round with those sizes would
  leave).
- smp_clk insertion at ss_100C_1v60, 4.365 ns against 3.5 ns, as above.
