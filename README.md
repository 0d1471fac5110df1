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

The picture is the final database of release 1.5 (run record Root split layout), drawn by scripts/layout_picture.py with the macros, the cell area and the clock nets. dac_clk runs from its west pin through a line of repeaters to the output register at the east edge.

## Targets and results

Every figure below is release 1.5's, from the run record Root split layout: the RTL of
commit 6d9bbeb, unchanged since release 1.4, laid out with the tree stage's root split.
`make THREADS=12 handoff` ran in a clean clone at commit e383333, whose flow, RTL and
constraints are main's, from release 1.4's detailed placement (the stages up to there have
the same inputs); every stage from the tree stage on ran once, uninterrupted, apart from a
detailed route that was stopped with earlier work and ran again whole. `make THREADS=12
SIGNOFF_FLAGS=--record signoff` then ran in the project's folder at commit d43db23 with the
pending row of smp_clk insertion taken out, on that build folder, where no stage ran again,
and its `signoff run` ended in SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults, record not
applicable). The project's own checks ran by their commands beside it on the same final
database and all passed. `signoff run --release` was not run on release 1.5. SRAM timing
rests on the typical Liberty with a 10% derate, so every figure through a macro is an
estimate.

| target | limit | measured | source |
|---|---|---|---|
| stride_busy_cycles (throughput) | at most 1,536 (the stride at N = 256) | 1,475 | bench, test=workload |
| DAC bus latency, port to port | at most 3 dac_clk cycles | 2 | bench |
| stop_ack_cycles | at most 3,200 | 1,528 worst over every stop of every run at N = 256 (2,985 at N = 512), 557 with band B's close 2,398 cycles late or the input paused | bench |
| restart_cycles | at most 6 | 4 | bench |
| output against the model | bit for bit | every bench run passes at both lengths, and on the synthesized and final netlists at N = 256 (24 of 24) | signoff bench, gatesim |
| mutants caught | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 | signoff mutants |
| coverage of lines and branches | 90% each | 99.2% and 98.3% | signoff coverage |
| setup, both modes, every corner | no negative slack | met, worst +0.118 ns (func, ss_100C_1v60) | signoff slack |
| hold, both modes, every corner | no negative slack | met, worst +0.041 ns (ff_n40C_1v95) | signoff slack |
| recovery and removal | no negative slack | met | signoff slack |
| skew per domain | 0.6 ns | smp_clk 0.459 ns at ss, 0.260 at tt, 0.178 at ff; dac_clk 0.087 at ss, 0.085 at tt, 0.048 at ff; pclk 0.194 ns and vclk 0.181 ns at most | scripts/clock_report.tcl |
| insertion, smp_clk through the gate | 3.5 ns | 3.415 ns at ss_100C_1v60, 1.932 at tt, 1.290 at ff | scripts/clock_report.tcl |
| insertion, other clocks | 3.0 ns | pclk 1.655, vclk 1.231, dac_clk 2.401 ns at ss_100C_1v60 | scripts/clock_report.tcl |
| port registers near the mean clock arrival | 0.5 ns | met at every corner (smp_clk 0.137 ns at ss) | signoff clocks |
| clock slew at register pins | 150 ps at tt | met (132 ps) | signoff clocks |
| slew and capacitance | Liberty and SDC limits | met at every corner (worst 0.331 ns at ss_100C_1v60, u_prod_a.u_macro/addr0[7]) | signoff electrical |
| a buffer at each port | every switching port | met | signoff electrical |
| starting utilization | 45% | 47.5% after global placement | scripts/check_floorplan.tcl |
| static IR drop | 3% per rail | 0.56% on the worst rail, fed at the strap ends on the west and east edges | signoff ir |
| DRC, LVS, antennas | clean | DRC and LVS clean (SRAMs as black boxes; density not checked). Antennas: signoff antenna passed, but the GDS breaks the rule on two nets (met3, 4,415 and 4,116 against 3,308 at two o21ai_0 inputs), which check_antennas did not see through the kit's diode LEF; see Status | signoff drc, lvs, antenna; the GDS with the macros' own metal and gates |
| die | 3:2, long side west to east, at most 7.4 mm2 | 3,285.5 x 2,190.6 um (7.20 mm2) | signoff placement, goals |
| cells | about 37,000 as placed | 53,951 synthesized, 70,356 after global placement (taps apart), 73,457 in sign-off's placed_cells figure for the final database | signoff size, placement, scripts/check_floorplan.tcl |
| power at the workload | none set | 191.5 mW, of which the SRAMs are an estimate at 6 mW each | signoff power |

## Releases

Release 1.5 is release 1.4's RTL laid out again from the tree stage with the root split:
each smp_clk root over 0.18 pF is split once behind a new copy of the stop gate, so eight
gate copies drive one root each and the ECO put no buffer on a clock net. smp_clk insertion
at ss_100C_1v60 came to 3.415 ns, under the 3.5 ns target for the first time and 0.242 ns
earlier than release 1.4 (run record Root split layout). The bench now runs each test in
a process of its own, which cut each bench build's compile from over an hour to minutes.

Release 1.4 is release 1.3's design with the three repairs of DROP_COUNT (run records Take
record and the count of a reset cut, Reset cut record on pclk and Reset cut records), laid out
again from synthesis. The tree stage puts a buffer at the pclk and vclk pins, which mends the
slew of the pclk port net that failed sign-off on the layout of commit d0203c5, and the ECO's
size rounds take delay cells out of late smp_clk branches and add none. smp_clk insertion at
ss_100C_1v60 came to 3.657 ns, 0.125 ns later than release 1.3's, because the ECO put a
far-load buffer on an unsplit root net again (run record Release 1.4).

Release 1.3 is the RTL of release 1.2 with the seven repairs of the run record Stop,
disable and video FIFO repairs, laid out again from synthesis with the same flow and one
new stage: an abutment stage on the routed database that keeps apart the cell pairs whose
npc shapes break the npc spacing rule, after the first sign-off run of the repaired layout
failed DRC on one such pair. smp_clk insertion at ss_100C_1v60 came to 3.532 ns, still
over its 3.5 ns target; the ECO needed no far-load buffer below a root this time.

Release 1.2 took smp_clk insertion from 4.132 to 3.728 ns at ss_100C_1v60 and dac_clk skew
from 0.568 to 0.233 ns, on release 1.1's RTL. The stop gate is copied once per root buffer
by the tree stage, the clock nets carry a wiring rule of 0.6 um spacing on met3 and met4,
tree nets split above 0.18 pF, the smp_clk tree is balanced both ways at the tree stage,
after global routing and in the ECO's trims (run records Clock rule and kept tree, and Stop
gate copies and two-sided balance), and dac_clk's reset synchronizer has a branch of its
own from a line of repeaters at most 800 um apart (run record dac_clk line and release
1.2).

| item | release 1.1 (6c8d525) | release 1.2 (9ebe418) | release 1.3 (e942e53) | release 1.4 (4f8833a) | release 1.5 (042f763) |
|---|---|---|---|---|---|
| RTL | c60b63e | c60b63e | 8712bd1's (seven repairs) | 6d9bbeb's (three more repairs) | 6d9bbeb's |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| smp_clk insertion and skew, ss | 4.132 ns, 0.386 ns | 3.728 ns, 0.389 ns | 3.532 ns, 0.402 ns | 3.657 ns, 0.484 ns | 3.415 ns, 0.459 ns |
| smp_clk insertion, tt / ff | 2.342 / 1.552 ns | 2.120 / 1.414 ns | 1.997 / 1.339 ns | 2.070 / 1.380 ns | 1.932 / 1.290 ns |
| dac_clk insertion and skew, ss | 2.477 ns, 0.568 ns | 2.450 ns, 0.233 ns | 2.458 ns, 0.253 ns | 2.383 ns, 0.145 ns | 2.401 ns, 0.087 ns |
| slew pins over, worst slew | 0, 0.388 ns | 0, 0.399 ns | 0, 0.346 ns | 0, 0.349 ns | 0, 0.331 ns |
| setup / hold, worst | +0.305 / +0.051 ns | +0.503 / +0.051 ns | +0.339 / +0.050 ns | +0.314 / +0.050 ns | +0.118 / +0.041 ns |
| ECO | 1,955 s, 5 routes | 3,194 s, 5 routes | 5,225 s, 4 routes | about 14,000 s in two parts, 5 routes | 11,882 s, 5 routes |
| cell area, power, IR drop | 673,270 um2, 190.6 mW, 0.55% | 674,097 um2, 191.3 mW, 0.55% | 678,708 um2, 191.8 mW, 0.55% | 676,674 um2, 191.4 mW, 0.55% | 675,295 um2, 191.5 mW, 0.56% |
| `make signoff`, 12 threads | 6,240 s from empty | 11,142 s from empty | not timed whole (see Status) | not timed whole (see Status) | not timed whole; `signoff run` 3,575 s |

## Status

The RTL on main is laid out but not signed off, and release 1.5 is not a clean hand-off. Two items are
open on top of release 1.5:

- Release 1.5's GDS breaks the technology LEF's antenna rule on two nets, on met3 at the A1
  inputs of two o21ai_0 cells (4,415 at _73735_/A1 and 4,116 at _71839_/A1, against 3,308),
  as measured on the GDS with the metal and gates inside the macros. Sign-off's antenna check
  passed it, because check_antennas reads the kit's LEF, which gives the antenna diode's pin a
  gate area of 0.4347 um2 that its GDS does not have, so that each diode counted as gate and
  lowered the ratio read (run record Antenna views). Since commit d79a76d the views stage
  writes LEF copies whose antenna values are measured on the kit's GDS
  (scripts/antenna_views.py): the diode's pin has no gate area, the SRAM outputs state the
  macro's own met4 and driver diffusion, and the SRAM inputs keep their 0.06 um2 gate area,
  which the script shows to err to the safe side.
- DROP_COUNT counted a sweep whose last word waited in the output register at smp_rst_n,
  although the display takes that word after the reset. Since commit 93bc9db the pclk record
  ends the tail at the reader's move of the last word into the output register, and the
  bench run reset_smp_held_last fails on the earlier RTL and passes now (run record Held last
  word and the layout with measured views). The repair brings a miss of its own, listed below.

One layout carries both: `make THREADS=12 handoff` from an empty build folder in a clean
clone at commit 93bc9db, whose stage inputs are main's. Its ECO came out clean at round 6's
timing after six routes, each with no net over the antenna ratio: setup +0.462 ns at
ss_100C_1v60, hold +0.050 ns at ff_n40C_1v95, no slew, capacitance or fanout pin over. The
clock report passed on the final database, with smp_clk insertion 3.331 ns and skew 0.540 ns
at ss_100C_1v60. The hand-off stage ended too (`make handoff` status 0). `signoff run`, the
other project checks and a measurement of the GDS were not run (run record Held last word
and the layout with measured views).
The figures in this README stay release 1.5's until that layout is finished and signed off.
The tree holds no script or patch of an earlier ECO or metal change outside the flow's stages
(scripts/ holds checks and reports), so none has to be kept apart from the build.

Release 1.5 is commit 042f763, which carries the run record Root split layout, signed off
(antennas aside, above): the record run described under Targets and results ended in SIGNOFF PASS with
29 checks passed, and every project check passed (the clock report with its four
damaged cases, the floorplan check, the scan shift through every chain on the final database
and the four-state simulation). signoff/pending is empty. The release bars (`signoff run
--release`, which also compares the figures with runs/signoff.csv) were not run on release
1.5. No tag names the release in the repository. Release 1.4 (commit 4f8833a), release 1.3
(commit e942e53), release 1.2 (commit 9ebe418) and release 1.1 (commit 6c8d525) stay
buildable from their commits; release 1.0 (commit ebd0541) was not signed off.

Release 1.4's RTL carries three repairs of DROP_COUNT since release 1.3. A sweep whose last
word the display takes during a stop with the smp_clk source switched off, followed by
vclk_rst_n in the same stop, is no longer counted (run record Take record and the count of a
reset cut, commit b8746ce). Sweeps cut by smp_rst_n are recorded on pclk, in a record that
presetn alone and vclk_rst_n alone leave intact and that clears only when both are asserted
together, as at power-up (commit 6d9bbeb). The record counts the open sweep and a finished
sweep whose last words are still in the FIFO, up to two, and pclk follows the display's takes
itself, so a sweep taken during a stop with the source off is not counted (run record Reset
cut records). The bench runs reset_vclk_taken, reset_smp_cut, reset_smp_cut_preset,
reset_smp_tail, reset_smp_taken and reset_smp_two_cuts cover them. Each fails on an earlier
RTL (the run records name which). Every run passes at N = 512 (`make bench-512`) and, in the
record run's bench, mutants, coverage and gatesim checks, at N = 256.

smp_clk insertion at ss_100C_1v60 is 3.415 ns on release 1.5, under the 3.5 ns target and
release 1.3's 3.532 ns. Release 1.4 measured 3.657 ns, because the ECO's first trim round
put a far-load buffer of 0.46 ns on the unsplit root net clk_smp_2 once it was routed. The
tree stage now splits each smp_clk root over 0.18 pF once, behind a new copy of the stop
gate (commit 3de2367), so that eight gate copies drive one root each, and on release 1.5
the ECO put no buffer on a clock net (run record Root split layout, design review row
CT11). The latest register is a FIFO entry word, behind a long root net and its entry gate.

The bench now runs each test in an initial process of its own (commit c8f96ee). With every
test in one process, Verilator made one coroutine of about 262,000 lines of C++ that took
over an hour to compile in each bench build; the bench build now compiles in about three
minutes, and every run prints the same lines as in release 1.4's record run. Release 1.5's
`signoff run` took 3,575 s at -j 12, against 13,500 s for release 1.4's.

Release 1.3's RTL carries seven repairs since release 1.2 (run record Stop, disable and
video FIFO repairs). A stop or a cleared ENABLE no longer waits for band B's window, so a
paused or slow input cannot hold either off, and every stop of every bench run meets 3,200
cycles at both lengths. A stop is acknowledged while presetn is held, and the committed
bank can no longer change while smp_clk loads it. The video FIFO keeps sweep framing over
a vclk reset during a stop and over a second cut during a discard, and counts a sweep whose
last word was offered but not taken at a vclk reset. Each repair has a bench run at both
lengths that fails on release 1.2's RTL and passes now.

Release 1.5's build folder holds release 1.4's stages up to detailed placement, made by
`make THREADS=12 handoff` from an empty folder in a clean clone at commit 6d9bbeb, and the
later stages of one `make THREADS=12 handoff` in a clean clone at commit e383333. A whole
`make signoff` from an empty folder at one commit has not been run for release 1.5; every
stage is deterministic at a fixed thread count, so it would remake the same databases, but
that was not seen. --record writes runs/signoff.csv instead of comparing it, so record is not
applicable in the record run; the release run judges it.

RTL freeze is declared at commit c60b63e, made for the transform length of 256 and the
registers at every SRAM pin. From there an RTL change needs a reason from a report, a review
finding or a failing test. The repairs on main have theirs (the bench runs named above).
The repairs of the run record Stop, disable and video FIFO repairs are such changes: each of the seven defects has a bench run at both lengths that
fails on release 1.2's RTL and passes on the repaired RTL. Atsugi-PC is one flat block with no
hardened partition, so flat timing across a hierarchy does not apply, and `signoff` reads
the whole layout in each check.

What was closed up to release 1.1, and what each closure rests on, is listed in the run
record Clock rule and kept tree (What release 1.1 had closed). The trials since then are in
the run records Clock rule and kept tree, Stop gate copies and two-sided balance, dac_clk
line and release 1.2, Root split by gate copies, Stop, disable and video FIFO repairs,
Take record and the count of a reset cut, Reset cut record on pclk, Reset cut records,
Release 1.4, Root split layout, Antenna views and Held last word and the layout with measured
views, and in runs/runs.csv.

Open, each with its figure and cause (signoff/pending is empty, since sign-off passed every
item on release 1.5):

- Antennas: release 1.5's GDS has the two nets over the met3 ratio given under Status. The
  layout with the measured LEF copies is finished through the hand-off stage; its GDS has
  not been measured and it has not been signed off.
- DROP_COUNT misses a sweep whose last word is held in the output register over smp_rst_n
  and then cleared by vclk_rst_n before the display takes it (design review row RC12). The
  smp reset clears the free branch's unread tail, so the vclk reset finds none, and the pclk
  record ended the tail at the move. A probe of the bench read 0 at both lengths where 1 is
  right; the RTL before commit 93bc9db read 1 there, since it counted the held word at the
  smp reset. Not mended.
- scripts/npc_pairs.py stops with Python's sys.exit and a message, which KLayout ends with
  status 0 and no output: the abutment stage and `make npc-pairs` then fail only on the
  missing or short output file, without the message. Found while writing the LEF copies'
  script, which prints its message and exits with 1; npc_pairs.py was not changed.

- DROP_COUNT windows of the record of sweeps cut by smp_rst_n (specification, Resets): a sweep
  opened less than about two pclk cycles before smp_rst_n falls may not be counted, and one cut
  or finished less than two before it can be counted once more. A sweep whose last word moves
  into the output register less than three pclk cycles before the reset can be counted,
  although the display takes that word after it: reset_smp_held_last reads 1 for resets 1
  vclk cycle after the word is offered, and its scan (not kept) read 1 up to 3 vclk cycles
  at N = 256 and 2 at N = 512. Cuts are lost when presetn and vclk_rst_n are asserted
  together before the count. The other windows are stated and not tested.
- After presetn, STATUS reads 0 in accesses decided at the fifth and sixth pclk edges after
  presetn rises, before the committed bank's resend raises its request at the sixth (one
  cycle after the smp side leaves reset); a COMMIT written then is accepted and sent in
  place of the resend, and one decided at the sixth edge goes with the resend's request and
  is sent once more after the acknowledge. The specification (Configuration) states both;
  the configuration in force is always a whole committed bank. Found by tracing why stride_busy_cycles moved from 1,474 to
  1,475 (the workload's set-up ends in that gap, 240 ns earlier), and not mended.
- smp_clk insertion at ss_100C_1v60 meets its 3.5 ns target on release 1.5 by 0.085 ns.
  Not built: own branches for the SRAM pin registers and the FIFO entry gates, the tree
  stage's clones placed towards their loads, and a balance that does not chase the 0.1 to
  0.2 ns that routes move between rounds.
- The ECO's trims add 169 delay cells (92 and 77) and take 116 out over three rounds on
  release 1.5, against the aim of tens.
- The resizer's buffers at output ports still leave 27 ports on nets of another name, which
  the final stage swaps (finish log of release 1.5).
- Scan: 28 hops over the 200 um limit on release 1.5, as on release 1.4 (24 on smp_clk, two on pclk, one each
  on vclk and dac_clk, in the tree stage's log), where the chains' flip-flops allow no fewer
  than 24 (make scan-hops). Shift-mode hold is repaired by the ECO (+0.041 ns at
  ff_n40C_1v95 on release 1.5). Design review rows CT2 and CT3 (each in part), CT6, CT9, CT10, CT13,
  CT15 and CT16 stand open.
- Cell count: 70,356 cells after placement against the requirements' 37,000 as placed.
  The specification's Transform length section gives the measured count by unit and where
  it departs from the estimate, the run record Transform length trial the count at both
  lengths, and the run record Cell count and register names the trials on the mapping.
- signoff rtl proves 165 of its 25,848 compare points only by 20,000 random cycles
  (u_combiner.weighted_a and others), not by a full proof.
- Three mutant survivors that no port can show (run record Mutant survivors): an inverted
  bit of the clutter unit's odd low half that its own hold path cancels within one edge,
  and two transform flags without a reset, which the first gated edge of a reset loads from
  reset registers.
- The bench drops two whole sweeps in a row only as one cut in the FIFO and one lost first
  word, and at N = 512 the stop run has no window free for a stop in the combiner.
- The abutment stage looks only at cells side by side in a row; cells above and below one
  another are left to sign-off's DRC.
- `make signoff` took 11,142 s at 12 threads from an empty folder on release 1.2 (6,240 s on
  release 1.1), mostly in global routing with its two balance rounds and in the ECO. On
  release 1.4 the stages took: global placement 1,718 s, global route 2,977 s and detailed
  route 4,912 s (those three beside bench compiles), ECO about 8,800 s to round 3's repair
  beside bench compiles and 5,254 s resumed, abutment 28 s, hand-off 873 s, and `signoff
  run` 13,500 s beside a layout run, the bench builds' C++ compiles taking over 70
  minutes each. On the root split layout: tree stage 453 s, global route 3,526 s, detailed
  route 4,518 s, ECO 11,882 s, abutment 31 s, finish 41 s, hand-off 865 s. A whole
  `signoff run` with the bench's new build has not been timed.
- CI time depends on the pool: 1,022 s (12 of 12 steps passed) on the full pool of 15
  threads with an empty HOME in a clean clone at commit fc163c9, with a global route of 8
  threads running beside it, and 2,654 s for the landing of commit d59e0da. A smaller pool
  is not within the aim of about 20 minutes: at commit ee4c19e, 12 of 12 steps passed in
  6,340 s on a pool of 4 threads beside a layout run, and at commit e942e53, with the
  abutment stage's pair classifier as a thirteenth step, 13 of 13 steps passed in 4,364 s
  on a pool of 8 threads (.ci/run with an empty HOME in a clean clone) beside release 1.3's
  sign-off run. The bench has grown since: the landing of commit 273038b passed CI in 9,768
  s, close to the 180-minute bound; its step times were not kept. In release 1.4's record run
  each of the three bench builds spent over 70 minutes in one C++ compile; since commit
  c8f96ee the bench build compiles in about three minutes. At commit 6267f54, `.ci/run` with an
  empty HOME in a clean clone passed 14 of 14 steps in 1,990 s on a pool of 10 threads (flow
  6, function checks 4), beside the layout's global route.

## Running it

Tools the project needs, all on the machine image: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command (scripts/ci.sh): `signoff run --only lock,design,bench,mutants,coverage`, the model and schedule checks, the flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed database, the scan shift and four-state simulations, the abutment stage's pair classifier, the LEF copies' measurement on its cases, each project check with its bad case, side by side on a pool of 15 threads |
| `make place` | synthesis, floorplan, power grid, global and detailed placement under build/atsugi_pc/ |
| `make cts global_route route eco abutment finish handoff` | clock trees, global and detailed routing, the timing ECO in rounds on extracted parasitics, the npc spacing of abutting cells mended on the routed database (flow/7_abutment.tcl), the final database and GDS, and the hand-off views under build/atsugi_pc/handoff/ (flow/backend.mk) |
| `ECO_RESUME_ROUND=N make THREADS=12 handoff` | takes up an ECO that was stopped during its round N, from the database that round N - 1's route wrote (flow/7_eco.tcl refuses unless round N - 1's route ended and round N's did not), then the later stages |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks: clock insertion and skew per domain on extracted parasitics (scripts/clock_report.tcl, with two damaged cases that must fail), the floorplan check, the scan shift through every chain on the final database and the four-state simulation. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make antenna-views-cases` | the LEF copies' measurement (scripts/antenna_views.py, run by the views stage) on two drawn cells and a drawn macro in tests/cases/antenna_views: the good case must give the expected report and the bad macro must stop the script |
| `DEF=... CELL_LEF=... SRAM_LEFS=... NET=... REPORT=... openroad -no_init -exit scripts/antenna_compare.tcl` | a report, not a check: one net's antenna ratios on a routed DEF under a given set of LEFs, as in the run record Antenna views |
| `make npc-pairs` | the abutment stage's pair classifier (scripts/npc_pairs.py) on six hand-written pairs in tests/cases/npc_pairs, three of which break the npc spacing and must be reported |
| `make scan-hops scan-hops-bad` | the scan hops of the clock tree stage's database, which may hold no more hops over the limit or across a macro than its chain report records (scripts/scan_hops.tcl), and the damaged order in tests/cases/scan_order, which the check must fail |
| `make wire-rc` | extracts build/atsugi_pc/6_route.odb at the three corners and fits each layer's and via's R and C to it (scripts/rc_extract.tcl, scripts/rc_fit.py), writing flow/wire_rc.tcl, the committed wire estimates of every stage. Run it again after a change of layers, density or extraction rules |
| `openroad -no_init -exit scripts/clock_pin_slews.tcl` | a report, not a check: slew at the stop gate's pins and the smp_clk root buffers' outputs at ss_100C_1v60 on the final database and the clock report's extraction |
| `TRACE_DB=... TRACE_MODEL=... openroad -no_init -exit scripts/clock_path_trace.tcl` | a clock path's stages and long nets under one parasitic model (placement, tree stage, global route or SPEF), as in the run record Wire estimates fitted to extraction |
| `make bench-512` | the bench at TRANSFORM_LENGTH = 512 (outside CI) |
| `python3 model/test_model.py` | the model's own checks at both lengths |
| `python3 model/schedule.py` | the stride schedule and stop figures from the specification's rules |
| `python3 model/gen_cases.py` | writes tests/cases/ again |

build/ should be a link to a folder outside the checkout (for example under /var/cache).
A stage runs again only when the content of its inputs changes. Threads are set with
`THREADS=N` (default 4) and pinned for each stage, since runs repeat exactly only at a fixed
count. Two makes must not run in one build folder at once, since both would hash and write
the same stage files. Stage times are in each run record; on the run record dac_clk line and
release 1.2 at 12 threads, `make signoff` took 11,142 s from an empty build folder (global
placement 985 s, global route 2,203 s, detailed route 1,407 s, ECO 3,194 s, DRC 1,774 s).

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
