Tree balanced again on its routing
==================================

This run took the routed database of the second full pass (run record Second full pass,
built at commit cc28c56) through the ECO of commit 680efca, then to GDS, the hand-off views,
`signoff run` and the project's own checks, all from `make signoff THREADS=10` in a clean
clone. Every stage before the ECO was reused, since its inputs are unchanged.

Causes found on the last final database
---------------------------------------

The final database of the run record ECO sizing on extracted parasitics was timed again at
ss_100C_1v60 with sign-off's SPEF, in sessions outside the flow.

Slew. The 1,311 pins over sat on 195 nets. Most were ``wire*`` repeaters of repair_design at
buf_8, each driving one SRAM pin register's D input 450 to 830 um away, with 0.17 to 0.24 pF
of wire, 0.45 to 0.62 ns of slew at the driver and 0.56 to 0.79 ns at the far end. Eleven or
twelve antenna diodes sat on many of them, and each diode counts as a pin over, which is
where the 1,022 diode pins came from. buf_8 was the largest size that the ECO's sizing could
take for a signal net. The dac_clk branches were the worst nets: each of the branch buffers
at the die centre (buf_16, 0.44 to 0.47 ns at its output) drove the leaves at the west or
east edge over 1,800 to 2,200 um of wire, and the clones that the ECO had split off stood
beside it and drove the same wire, so the leaves saw 0.69 to 0.98 ns.

Insertion. Balancing chains (clkbuf_2) made up 0.46 to 1.97 ns of the arrival of every
register behind the stop gate, and 2.8 to 3.0 ns on the ten of the free-running branch. The trim adds chains to early branches up to the latest
register, but never takes one out, and the tree stage's chains had been set against arrivals
that the ECO's sizing and splits had since changed. Arrival less the chain cells' own delays
gave 3.56 ns for the latest register, and that was the figure that led to this run.

Changes to the ECO
------------------

- Signal drivers may take buf_12, buf_16 and the other 12 and 16 sizes in the ECO's sizing,
  which judges each size on the routed wire. Synthesis and repair still leave them out.
- A clock net whose far loads (over 800 um from the driver) stand close together gets a
  clkbuf_16 midway between the driver and them, which takes every load of the net, so that
  the loads keep equal stage counts. The smp_clk tree is left to the splits, since a further
  stage there adds insertion. A first try at commit e5bd95b had no such exception and put ten
  midway buffers on smp_clk stages of 800 to 1,540 um. It was stopped during its first route
  and run again.
- Round 0 takes every balancing chain out of the smp_clk tree (151 cells), after the sizing
  and splits and before the port buffers.
- Rounds 1 and 2 trim the tree, each on the extracted arrivals of the round before, and
  rounds 3 and 4 repair and size as rounds 2 and 3 did before. The second trim mends what
  the step delays of the first one missed.

Rounds
------

The ECO took 9,188 s at 10 threads (six checks, five routes), part of it beside a CI run of
five threads. Its checks, func mode; shift mode had the same hold and electrical figures and
met setup in every round. Skew is the clock report's measure, and slew counts every pin over,
antenna diodes included:

=====  ======  ========  ==============  =============  ============  =====  ====  =====
round  step    skew ss   setup ss        hold ss / ff   tt clock      slew   cap   slew
               (ns)      wns (ends)      wns (ns)       pins > 150    ss     ss    ff
=====  ======  ========  ==============  =============  ============  =====  ====  =====
0      routed  1.013     -0.357 (5)      +0.144/-0.004  16            3,578  8     460
1      tree    2.519     -0.014 (2)      -1.048/-0.464  0             836    7     215
2      trim    0.591     -0.006 (2)      -0.020/-0.005  0             838    7     215
3      trim    0.430     -0.153 (2)      +0.094/-0.022  0             826    7     215
4      repair  0.435     -4.862 (3)      +0.269/+0.049  0             758    39    268
5      size    0.428     +0.066          +0.266/+0.051  0             144    0     0
=====  ======  ========  ==============  =============  ============  =====  ====  =====

The step named in each row is the one whose routing that row's check timed.

- tree (round 0): 489 nets over at ss_100C_1v60, of which 408 got a larger driver in the
  first pass (350 on the last run, without the 12 and 16 sizes) and 99 were left at their
  largest size after three passes; 31 smp_clk stages over 0.30 ns; 67 clock nets split and
  the two dac_clk branches repeated, with 158 buffers; 151 balancing cells taken out; 54
  port buffers; 1,362 nets changed.
- trim (round 1): the late arrivals spread over 2.645 ns. With no chain left, the trim took
  its step delays from the tree stage's figures (0.300 ns for a cell that drives a node,
  0.180 ns for one that drives another) and added 227 cells for late arrivals of 3.950 to
  4.122 ns.
- trim (round 2): the spread was 0.621 ns. The chains of round 1 measured 0.289 and 0.205
  ns, and 149 more cells were planned for 3.929 to 4.089 ns.
- repair (round 3): 46 drivers resized (73 nets at their largest size), then repair_design
  resized 109 instances and inserted 175 buffers in 189 nets, and hold repair 30 buffers.
- size (round 4): 153 drivers resized (18 nets at their largest size); no setup repair was
  needed.

The trims brought smp_clk skew to 0.428 ns at ss_100C_1v60 against 0.561 ns on the last run,
near the aim of 0.45 ns, at the cost of 376 delay cells against 192.

smp_clk insertion
-----------------

The intrinsic figure of 3.56 ns did not hold. Timed on round 0's routing, with every chain out
and before any trim, the latest register came at 4.122 ns (the FIFO entry words), and the
SRAM pin registers of u_prod_a and u_inbuf_a at 4.09 to 4.11 ns. The chain cells had stood
beside each tree node, so the gate and each buffer had driven a few short inputs, while
without them each drives the long wires to its nodes itself. The stop gate, for one, went
from 0.53 ns with its chain cells as loads to 0.86 ns driving eight root buffers over 0.123
pF with 0.567 ns of slew. Subtracting the chain cells' own delays had left that out.

The trims planned every branch up to 4.122 and then 4.089 ns, and the clock report gives
4.134 ns at ss_100C_1v60 on the final database. The latest path runs to u_clutter_even's SRAM
pin registers::

    smp_clk_trunk (buf_16)                   0.376
    u_stop_gate (sdlclkp_4)                  0.638   8 loads, 0.056 pF
    eco1_clock_delay_14 (clkbuf_2)           0.359
    eco0_clock_split_133 (buf_16)            0.409   0.225 pF
    clk_smp_3_1 (buf_16)                     0.563   0.182 pF
    eco0_clock_split_138 (buf_16)            0.508   0.227 pF
    eco0_clock_split_146 (buf_16)            0.398   0.176 pF
    eco2_clock_delay_94 (clkbuf_2)           0.563
    clk_smp_3_1_3_2_0 (buf_16, leaf)         0.251

Four buf_16 stages drive 0.18 to 0.23 pF of wire each, and with the gate and the trunk they
take 3.2 ns with the leaf, before any balancing. So this attempt moved the figure from 4.365
to 4.134 ns and found where the rest lies. It is not in the chains but in the tree's own
stages, and only the tree stage can build a tree with shorter wires per stage from the gate
down. That is the fourth attempt at this limit.

The 1.2 ns gap between the tree stage's estimate (3.235 ns on the second full pass) and the
routed tree (4.408 ns) does not lie in the chains alone. With every chain out, and after
round 0's sizing and splits had made the stages faster, the routed tree still came at 4.122
ns, 0.9 ns over the tree stage's estimate with its chains. How each stage's estimate went
wrong was not traced further.

Sign-off
--------

`make signoff THREADS=10` ran `signoff run signoff/atsugi_pc.toml -j 10` on the final
database after the hand-off views. It ended in SIGNOFF OPEN, with 28 checks passed and only
electrical open, on its pending row for slew, which is the first run of this design with no
failed check. The ECO's last check agreed with it: +0.066 ns setup at ss_100C_1v60, +0.051 ns
hold at ff_n40C_1v95, and 144 slew pins at ss in both.

====================================  ======================  ======================
item                                  ECO sizing run          this run
====================================  ======================  ======================
setup, worst (both modes, 3 corners)  +0.139 ns               +0.066 ns
hold, worst                           +0.052 ns               +0.051 ns
slew pins over, ss / tt / ff          1,311 / 20 / 0          144 / 5 / 0
nets with slew over, ss               195                     24
capacitance pins over, ss             0                       0
clock pin slew at tt (150 ps)         met                     met, 134.6 ps
smp_clk skew ss / tt / ff (0.6)       0.561 / 0.335 / 0.233   0.428 / 0.272 / 0.171
smp_clk insertion ss (3.5)            4.365 ns                4.134 ns
dac_clk skew at ss (0.6)              0.349 ns                0.300 ns
dac_clk insertion at ss (3.0)         2.354 ns                2.671 ns
IR drop per rail                      0.55%                   0.55% / 0.54%
power at the workload                 188.8 mW                188.6 mW
cell area                             647,039 um2             649,218 um2
DRC, LVS, antennas                    clean                   clean
verdict                               SIGNOFF FAIL            SIGNOFF OPEN
====================================  ======================  ======================

Setup, hold and the rest come from the signoff run, skew and insertion from
scripts/clock_report.tcl on the same database. The run was not started with `--record`, so
runs/signoff.csv was renewed afterwards on the same build by `signoff run --only
size,bench,placement,routing,slack,power,exceptions,goals,record --record` (SIGNOFF PARTIAL,
8 passed), which gave the same figures. Its selection leaves out timed_endpoints, which keeps
the value of the run before, equal to this run's (37,496).

The project's own checks in `make signoff` passed: the clock report (with smp_clk insertion
at ss on its pending row) and both of its damaged cases, which failed as they must; the
floorplan check with no item failed; the scan shift through all eleven chains of the final
database; and the four-state simulation (384 words, no mismatch).

What is left
------------

- Slew, 144 pins on 24 nets at ss_100C_1v60 and 5 pins at tt_025C_1v80. Nineteen nets are
  repeaters of repair_design at buf_8 to buf_16 that drive an SRAM pin register's D input
  450 to 580 um away, 0.26 to 0.51 ns at the driver and up to 0.83 ns at the far end, nine
  of them with seven to twelve antenna diodes. One is u_ref_a.pin_din0_q[20] (sdfxtp_4), whose Q
  drives its SRAM pin and the next scan flop 450 um away (1.042 ns at the SRAM pin). Four are
  clock nets at 0.53 to 0.57 ns. None is mended by a size. The next step is the midway buffer
  of this run for signal nets as well, and a buffer on the scan branch of a pin register.
- smp_clk insertion at ss_100C_1v60, 4.134 ns against 3.5 ns, as above. It needs a tree with
  shorter wires per stage from the tree stage, and a full run from the clock trees.
