# Atsugi-PC

Atsugi-PC is the dual-band pulse compressor of a solid-state marine radar, built as one flat
hard block of the radar's baseband SoC on sky130 (sky130_fd_sc_hd) at 80 MHz. It takes
12-bit complex samples at 20 MSPS, splits them into two bands 10 MHz apart, compresses each
band by overlap-save fast correlation with a 256-point transform, adds the two magnitudes,
removes a recursive clutter average and streams 2,048 range bins per sweep to the display
processor. Four asynchronous clocks (smp_clk, pclk, vclk, dac_clk), a clock stop and
restart on smp_clk, and per-domain resets. The transform length is a parameter, and 512
stays a working value. The Atsugi-PC specification and the Atsugi-PC interface description
are in doc/.

![Routed layout: eight SRAMs in a north and a south row, the two delay lines in the centre band, the standard cells between them and the four clock trees in colour](doc/layout.png)

The picture is the final database of the run record ECO sizing on extracted parasitics,
drawn by scripts/layout_picture.py with the macros, the cell area and the clock nets.

## Targets and results

Every figure comes from the run record ECO sizing on extracted parasitics. Its stages
through detailed routing are those of the second full pass, built from a clean checkout at
commit cc28c56 (their inputs are unchanged since). The ECO ran at commit 68d27f9 and the
finish stage at commit 601e9de, whose stage inputs equal those of the current commit; the
hand-off views, `signoff run --record` (figures in runs/signoff.csv) and the project's own
checks ran on that build at 601e9de. SRAM timing rests on the typical Liberty with a 10%
derate, so every figure through a macro is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| stride_busy_cycles (throughput) | at most 3,072 (stride 1,536 at N = 256) | 1,474 | bench, test=workload |
| stop_ack_cycles | at most 3,200 | 2,923 worst over every run that stops (band B's close 1,400 cycles late), 1,528 with band B on time | bench |
| restart_cycles | at most 6 | 4 | bench |
| output against the model | bit for bit | every bench run passes on the RTL (18 of 18 items) and on the synthesized and final netlists (24 of 24) | signoff bench, gatesim |
| mutants caught | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 | signoff mutants |
| coverage of lines and branches | 90% each | passed (3 of 3 items) | signoff coverage |
| setup, both modes, every corner | no negative slack | met, worst +0.139 ns (func, ss_100C_1v60) | signoff slack |
| hold, both modes, every corner | no negative slack | met, worst +0.052 ns | signoff slack |
| recovery and removal | no negative slack | met | signoff slack |
| skew per domain | 0.6 ns | smp_clk 0.561 ns at ss, 0.335 at tt, 0.233 at ff; dac_clk 0.349 at ss; pclk and vclk 0.095 ns at most | scripts/clock_report.tcl |
| insertion, smp_clk through the gate | 3.5 ns | 4.365 ns at ss_100C_1v60, 2.451 at tt, 1.629 at ff | scripts/clock_report.tcl |
| insertion, other clocks | 3.0 ns | pclk 1.374, vclk 1.534, dac_clk 2.354 ns at ss_100C_1v60 | scripts/clock_report.tcl |
| port registers near the mean clock arrival | 0.5 ns | met at every corner | signoff clocks |
| clock slew at register pins | 150 ps at tt | met | signoff clocks |
| slew and capacitance | Liberty and SDC limits | slew: 1,311 pins over at ss (1,022 of them antenna diodes), 20 at tt, none at ff; capacitance met | signoff electrical |
| a buffer at each port | every switching port | met (54 port buffers added by the ECO) | signoff electrical |
| starting utilization | 45% | 47.1% after global placement | scripts/check_floorplan.tcl |
| static IR drop | 3% per rail | 0.55% on VPWR and VGND, fed at the strap ends on the west and east edges | signoff ir |
| DRC, LVS, antennas | clean | clean (SRAMs as black boxes; density not checked) | signoff drc, lvs, antenna |
| die | 3:2, long side west to east, at most 7.4 mm2 | 3,287.4 x 2,193.3 um (7.21 mm2) | signoff placement, goals |
| cells | about 37,000 as placed | 55,763 synthesized, 69,559 after global placement (taps apart) | signoff size, placement |
| power at the workload | none set | 188.8 mW, of which the SRAMs are an estimate at 6 mW each | signoff power |

## Status

The design is not signed off. The sign-off run of the ECO sizing run ended in SIGNOFF FAIL
with 25 checks passed. Its only failing measurement is slew (1,311 pins at ss_100C_1v60 and
20 at tt_025C_1v80); the other items that it failed were pending rows whose misses no longer
occur (setup, the scan_out[10] output, capacitance, port buffers, pclk clock slew), and those
rows are removed. Of the project's own checks, the floorplan check, the scan shift through
all eleven chains of the final database and the four-state simulation passed, and both
damaged clock cases failed as they must. The clock report met every skew and every
insertion but smp_clk's at ss_100C_1v60 (4.365 ns, pending), and failed only on its pending
row for smp_clk skew at ss, which the run now meets and which is removed. With the pending
list of this commit, slew and smp_clk insertion are the two open rows.

RTL freeze is declared again at commit c60b63e, the last change to rtl/, made for the
transform length of 256 and the registers at every SRAM pin. From there an RTL change needs
a reason from a report, a review finding or a failing test.

Atsugi-PC is one flat block with no hardened partition, so flat timing across a hierarchy
does not apply, and `signoff` reads the whole layout in each check.

Closed since the first full pass:

- Transform length 256 by trial synthesis (run record Transform length trial): 55,763 cells
  synthesized against 61,108 at 512. 512 stays a working value: the model checks both
  lengths and `make bench-512` runs the bench at 512.
- Every SRAM input pin driven from a register beside the pin, held by the floorplan check
  (824 pins within 100 um, 62 tied), which closed design review m4.
- Register names kept through synthesis: signoff rtl proves every register and macro input
  against the RTL.
- Setup (+0.139 ns) and hold (+0.052 ns) in both modes at every corner, and the port
  registers within 0.5 ns of the mean clock arrival at every corner.
- smp_clk skew at every corner (0.561 ns at ss_100C_1v60).
- Capacitance, a buffer at every switching port, and clock slew at the register pins at
  tt_025C_1v80 (run record ECO sizing on extracted parasitics).
- Supply pins at the ends of the met5 straps, where the SoC's straps meet the block, so that
  IR drop is read from the real feed points (run record Static IR drop at the SoC feed
  points, and the Integration notes, Power and floorplan).
- Routing split into a global-route and a detailed-route stage, and the ECO in rounds on its
  own extracted routing, with only changed nets routed again. The ECO sizes drivers on their
  routed wires and ends with a round that adds no repeater on the estimate, and its last
  check agreed with sign-off's setup and hold to the picosecond.
- The clock report times the routed wires. The first pass's report had extracted inside its
  timing session and timed no wire, so its insertion figures were too low.
- The bench's stop and vclk stall runs cover every point of the first exit item, and each
  run that stops prints the stop figures (Atsugi-PC specification, Stops and stalls in the
  bench).
- CI runs its lanes side by side on a pool of 15 threads.

Open (each miss with its figure and cause stands in signoff/pending):

- Slew: 1,311 pins over at ss_100C_1v60 and 20 at tt_025C_1v80. 1,022 of the pins at ss are
  antenna diodes on nets that are over. The rest are the dac_clk branches from the die centre
  to the west and east edges (up to 0.98 ns against 0.5 ns), smp_clk tree nets up to 0.6 ns,
  and signal nets whose driver is already buf_8, the largest size that synthesis and repair
  may use. A session on the final database that allowed the 12 and 16 sizes left 16 of 187
  signal nets over; the dac_clk branches need a repeater near the far end of each branch.
  Neither was tried in a routed run.
- smp_clk insertion at ss_100C_1v60 (4.365 ns against 3.5 ns). Three attempts stand: the
  first full pass's tree, the project's five-level tree balanced on global-route parasitics
  (second full pass, 4.624 ns) and the ECO's split of the slow tree stages (this run).
  The tree's registers arrive from 3.7 to 4.35 ns through a stop gate of 0.63 to 0.68 ns and
  buf_16 stages of 0.3 to 0.7 ns each that drive long wires. The tree stage had balanced the
  same tree to 3.235 ns on its global-route estimate, and routed it came out at 4.408 ns with
  about the same wire capacitance per stage; that gap, not yet traced, is the first thing to
  find before the tree is built again.
- Cell count: 69,559 cells after placement against the requirements' 37,000 as placed.
  The specification's Transform length section gives the measured count by unit and where
  it departs from the estimate, the run record Transform length trial the count at both
  lengths, and the run record Cell count and register names the trials on the mapping.
- signoff rtl proves 165 of its 25,777 compare points only by 20,000 random cycles
  (u_combiner.weighted_a and others), not by a full proof.
- Three mutant survivors that no port can show: an inverted bit of the clutter unit's odd
  low half that a hold path cancels, and two transform flags without a reset that are
  always qualified by a reset valid flag.
- The bench drops two whole sweeps in a row only as one cut in the FIFO and one lost first
  word, and at N = 512 the stop run has no window free for a stop in the combiner.
- The ECO's port buffers leave each output port on a net of another name, which the final
  stage renames; the ECO itself should keep the port's name on the port's net.
- Release 1.0 and the tag v1.0 are not made, since the design is not signed off.

## Running it

Tools the project needs, all on the machine image: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command (scripts/ci.sh): `signoff run --only lock,design,bench,mutants,coverage`, the model and schedule checks, the flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed database, the scan shift and four-state simulations, each project check with its bad case, side by side on a pool of 15 threads |
| `make place` | synthesis, floorplan, power grid, global and detailed placement under build/atsugi_pc/ |
| `make cts global_route route eco finish handoff` | clock trees, global and detailed routing, the timing ECO in rounds on extracted parasitics, the final database and GDS, and the hand-off views under build/atsugi_pc/handoff/ (flow/backend.mk) |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks: clock insertion and skew per domain on extracted parasitics (scripts/clock_report.tcl, with two damaged cases that must fail), the floorplan check, the scan shift through every chain on the final database and the four-state simulation. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make bench-512` | the bench at TRANSFORM_LENGTH = 512 (outside CI) |
| `python3 model/test_model.py` | the model's own checks at both lengths |
| `python3 model/schedule.py` | the stride schedule and stop figures from the specification's rules |
| `python3 model/gen_cases.py` | writes tests/cases/ again |

build/ should be a link to a folder outside the checkout (for example under /var/cache).
A stage runs again only when the content of its inputs changes. Threads are set with
`THREADS=N` (default 4) and pinned for each stage, since runs repeat exactly only at a fixed
count. Two makes must not run in one build folder at once, since both would hash and write
the same stage files. At 8 threads the stages to GDS take about 3.8 hours (second full
pass: synthesis 159 s, placement 1,563 s, clock trees 308 s, routing 943 s and 3,195 s; ECO
sizing run: ECO 7,449 s, finish 32 s), the hand-off views 799 s at 4 threads, and the
sign-off run 61 minutes at `-j 10`, most of it in DRC. `make ci` on a clean checkout with an
empty HOME passed 12 of 12 steps in 43 minutes at commit 5f16540 with its pool of 15 threads
(the flow through global placement took 39 of them), in 44 minutes at commit 68d27f9 on a
pool of 6 threads while the ECO loaded the machine, and in 20 minutes at commit 32c4a5e.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the project's own simulation checks |
| model/ | the bit-exact Python model, the schedule check, the case generator, simulation models of the kit cells |
| tests/cases/ | generated test cases at both lengths and bad inputs for the project's own checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | one Tcl script per stage |
| scripts/ | the project's own checks, CI and the layout picture |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, reset and stop note, integration notes |
| runs/ | the run table and a record of each run that decided something |
