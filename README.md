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

The picture is the final database of release 1.3 (run record Stop, disable and video FIFO repairs, commit e942e53), drawn by scripts/layout_picture.py with the macros, the cell area and the clock nets. dac_clk runs from its west pin through a line of repeaters to the output register at the east edge.

## Targets and results

Every figure below is release 1.3's, the repaired RTL laid out and signed off, from the
run record Stop, disable and video FIFO repairs: `make THREADS=12 SIGNOFF_FLAGS=--record
signoff` in a clean clone at commit e942e53, with the build folder that the same command
had started empty at commit 34430bd. Synthesis ran again at every commit and came out
identical, so placement, the tree stage, global and detailed route were kept from that
start (global route again after its overflow allowance changed), the ECO and the later
stages ran at commits d59e0da and e942e53, and `signoff run` and the project's own checks
on the final database. The record run ended in SIGNOFF PASS with 28 checks passed.
`signoff run signoff/atsugi_pc.toml --release` on the same build in the project's folder,
with the runs/signoff.csv that the record run wrote (commit 6cf3f6c), ended in SIGNOFF PASS with 30 checks passed (lock and
record among them). SRAM timing rests on the typical Liberty with a 10% derate, so every
figure through a macro is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| stride_busy_cycles (throughput) | at most 1,536 (the stride at N = 256) | 1,475 | bench, test=workload |
| DAC bus latency, port to port | at most 3 dac_clk cycles | 2 | bench |
| stop_ack_cycles | at most 3,200 | 1,528 worst over every stop of every run at N = 256 (2,985 at N = 512), 557 with band B's close 2,398 cycles late or the input paused | bench |
| restart_cycles | at most 6 | 4 | bench |
| output against the model | bit for bit | every bench run passes at both lengths, and on the synthesized and final netlists at N = 256 (24 of 24) | signoff bench, gatesim |
| mutants caught | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 | signoff mutants |
| coverage of lines and branches | 90% each | 99.2% and 98.2% | signoff coverage |
| setup, both modes, every corner | no negative slack | met, worst +0.339 ns (func, ss_100C_1v60) | signoff slack |
| hold, both modes, every corner | no negative slack | met, worst +0.050 ns (ff_n40C_1v95) | signoff slack |
| recovery and removal | no negative slack | met | signoff slack |
| skew per domain | 0.6 ns | smp_clk 0.402 ns at ss, 0.257 at tt, 0.190 at ff; dac_clk 0.253 at ss, 0.131 at tt, 0.099 at ff; pclk 0.094 ns and vclk 0.093 ns at most | scripts/clock_report.tcl |
| insertion, smp_clk through the gate | 3.5 ns | 3.532 ns at ss_100C_1v60 (open), 1.997 at tt, 1.339 at ff | scripts/clock_report.tcl |
| insertion, other clocks | 3.0 ns | pclk 1.578, vclk 1.482, dac_clk 2.458 ns at ss_100C_1v60 | scripts/clock_report.tcl |
| port registers near the mean clock arrival | 0.5 ns | met at every corner (smp_clk 0.163 ns at ss) | signoff clocks |
| clock slew at register pins | 150 ps at tt | met (134 ps) | signoff clocks |
| slew and capacitance | Liberty and SDC limits | met at every corner (worst 0.346 ns at ss_100C_1v60, an SRAM address pin) | signoff electrical |
| a buffer at each port | every switching port | met | signoff electrical |
| starting utilization | 45% | 47.5% after global placement | scripts/check_floorplan.tcl |
| static IR drop | 3% per rail | 0.55% on the worst rail, fed at the strap ends on the west and east edges | signoff ir |
| DRC, LVS, antennas | clean | clean (SRAMs as black boxes; density not checked) | signoff drc, lvs, antenna |
| die | 3:2, long side west to east, at most 7.4 mm2 | 3,288.3 x 2,193.3 um (7.21 mm2) | signoff placement, goals |
| cells | about 37,000 as placed | 56,031 synthesized, 72,284 after global placement (taps apart), 75,462 in sign-off's placed_cells figure for the final database | signoff size, placement, scripts/check_floorplan.tcl |
| power at the workload | none set | 191.8 mW, of which the SRAMs are an estimate at 6 mW each | signoff power |

## Releases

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

| item | release 1.1 (6c8d525) | release 1.2 (9ebe418) | release 1.3 (e942e53) |
|---|---|---|---|
| RTL | c60b63e | c60b63e | 8712bd1's (seven repairs) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| smp_clk insertion and skew, ss | 4.132 ns, 0.386 ns | 3.728 ns, 0.389 ns | 3.532 ns, 0.402 ns |
| smp_clk insertion, tt / ff | 2.342 / 1.552 ns | 2.120 / 1.414 ns | 1.997 / 1.339 ns |
| dac_clk insertion and skew, ss | 2.477 ns, 0.568 ns | 2.450 ns, 0.233 ns | 2.458 ns, 0.253 ns |
| slew pins over, worst slew | 0, 0.388 ns | 0, 0.399 ns | 0, 0.346 ns |
| setup / hold, worst | +0.305 / +0.051 ns | +0.503 / +0.051 ns | +0.339 / +0.050 ns |
| ECO | 1,955 s, 5 routes | 3,194 s, 5 routes | 5,225 s, 4 routes |
| cell area, power, IR drop | 673,270 um2, 190.6 mW, 0.55% | 674,097 um2, 191.3 mW, 0.55% | 678,708 um2, 191.8 mW, 0.55% |
| `make signoff`, 12 threads | 6,240 s from empty | 11,142 s from empty | not timed whole (see Status) |

## Status

Release 1.3 is commit e942e53, signed off: the record run described under Targets and
results ended in SIGNOFF PASS with 28 checks passed and every project check passing (the clock
report with its four damaged cases, the floorplan check, the scan shift through every
chain on the final database and the four-state simulation). `signoff run --release` on the same build in
the project's folder, with the runs/signoff.csv that the record run wrote, ended in SIGNOFF
PASS with 30 checks passed and frozen, rebuilt, levels and faults not applicable, in 3,950 s. No tag
names the release in the repository; the commit does. The commits up to c2db1ea change
documentation, the run records and runs/signoff.csv as the record run wrote it, and later
ones the RTL and bench as below. Releases 1.2 (commit
9ebe418) and 1.1 (commit 6c8d525) stay buildable from their commits; release 1.0 (commit
ebd0541) was not signed off.

Since release 1.3, the RTL on main carries three repairs of DROP_COUNT. A sweep whose last
word the display takes during a stop with the smp_clk source switched off, followed by
vclk_rst_n in the same stop, is no longer counted (run record Take record and the count of a
reset cut, commit b8746ce). Sweeps cut by smp_rst_n are recorded on pclk, in a record that
presetn alone and vclk_rst_n alone leave intact and that clears only when both are asserted
together, as at power-up (commit 6d9bbeb). The record counts the open sweep and a finished
sweep whose last words are still in the FIFO, up to two, and pclk follows the display's takes
itself, so a sweep taken during a stop with the source off is not counted (run record Reset
cut records). The bench runs reset_vclk_taken, reset_smp_cut, reset_smp_cut_preset,
reset_smp_tail, reset_smp_taken and reset_smp_two_cuts cover them. Each fails on an earlier
RTL (the run records name which), and every run passes on main at N = 512 (`make
bench-512`). The same bench at N = 256 (`signoff run --only bench,mutants,coverage`) on main
had not finished compiling when this work stopped, so CI is its first run there, and mutants
and coverage were not run on this RTL.

Main's RTL has not been laid out to sign-off. The layout of commit d0203c5 failed sign-off
on the slew of the pclk port net alone (run record Reset cut record on pclk). The tree stage
now puts a buffer at the pclk and vclk pins ahead of their trees and keeps it there after the
tree builder, and the ECO's last two rounds take delay cells out of late smp_clk branches
(commits 94ed4dd and a1853a0). A layout of commit 6d9bbeb from synthesis was started in a
clean clone. It had finished detailed routing, with six metal spacing violations left for
the ECO's routes, and was in the ECO when this work stopped, so there is no final database,
sign-off run or clock report of it (run record Reset cut records). Release 1.3 stays the
hand-off.

Release 1.3's RTL carries seven repairs since release 1.2 (run record Stop, disable and
video FIFO repairs). A stop or a cleared ENABLE no longer waits for band B's window, so a
paused or slow input cannot hold either off, and every stop of every bench run meets 3,200
cycles at both lengths. A stop is acknowledged while presetn is held, and the committed
bank can no longer change while smp_clk loads it. The video FIFO keeps sweep framing over
a vclk reset during a stop and over a second cut during a discard, and counts a sweep whose
last word was offered but not taken at a vclk reset. Each repair has a bench run at both
lengths that fails on release 1.2's RTL and passes now.

The record run's build folder was not empty at its last commit: its stages up to detailed
route were made by the same command started empty at commit 34430bd, and kept because their
inputs' content did not change (synthesis ran again at each commit and came out identical).
A whole `make signoff` from an empty folder at commit e942e53 has not been run; every stage
is deterministic at a fixed thread count, so it would remake the same databases, but that
was not seen.

A record run in a clean clone outside the project's folder has no locked limits beside it,
so lock is not applicable, and --record writes runs/signoff.csv instead of comparing it, so
record is not applicable either. The release run in the project's folder judges both.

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
Take record and the count of a reset cut, Reset cut record on pclk, and Reset cut records,
and in runs/runs.csv.

Open (each miss with its figure and cause stands in signoff/pending):

- Main's RTL and flow (commit 6d9bbeb) have no finished layout and no sign-off run. The
  mend of the pclk port net (a buffer at the pin) has been seen at the tree stage only, and
  the global-route estimate of the latest smp_clk register came to 3.641 ns, later than the
  layout of d0203c5's 3.551 ns at the same point (run record Reset cut records).
- DROP_COUNT windows of the record of sweeps cut by smp_rst_n (specification, Resets): a sweep
  opened less than about two pclk cycles before smp_rst_n falls may not be counted, and one cut
  or finished less than two before it can be counted once more. A sweep whose last word waits
  in the output register at the reset is counted, although the display still takes that word
  after it (design review row RC9). Cuts are lost when presetn and vclk_rst_n are asserted
  together before the count. The windows are stated and not tested.
- After presetn, STATUS reads 0 in accesses decided at the fifth and sixth pclk edges after
  presetn rises, before the committed bank's resend raises its request at the sixth (one
  cycle after the smp side leaves reset); a COMMIT written then is accepted and sent in
  place of the resend, and one decided at the sixth edge goes with the resend's request and
  is sent once more after the acknowledge. The specification (Configuration) states both;
  the configuration in force is always a whole committed bank. Found by tracing why stride_busy_cycles moved from 1,474 to
  1,475 (the workload's set-up ends in that gap, 240 ns earlier), and not mended.
- smp_clk insertion at ss_100C_1v60: 3.532 ns against 3.5 ns on release 1.3, and 3.605 ns
  on the layout of commit d0203c5, where the latest path ends at a FIFO entry register behind
  its entry clock gate (the pending row gives its stages). On release 1.3's latest path two
  delay cells of the ECO's second trim take 0.45 ns and a balance cell of the tree stage
  0.43 ns: the second trim planned late arrivals up to 3.487 ns against a target of 3.438
  ns, and its own route moved this branch to 3.532 ns (design review row CT10). The ECO put
  no far-load buffer below a root this time (row CT11). A trial that splits the roots at the
  tree stage, each behind a gate copy of its own (run record Root split by gate copies, on
  release 1.2's RTL, not on main and not run to sign-off), reached 3.411 ns after the ECO's
  round 3 with no stage added below a root and one trim. Not built yet: own branches for the
  SRAM pin registers, the tree stage's clones placed towards their loads, and a balance that
  does not chase the 0.1 to 0.2 ns that routes move between rounds.
- The ECO's trims add 225 delay cells (154 and 71) and take 25 out in two routes, against
  the aim of tens.
- The resizer's buffers at output ports still leave 19 ports on nets of another name, which
  the final stage swaps (finish log of release 1.3).
- Scan: 33 hops over the 200 um limit on release 1.3 (30 on smp_clk, one each on pclk, vclk
  and dac_clk, in the tree stage's log), where the chains' flip-flops allow no fewer than
  30 (make scan-hops). Shift-mode hold is repaired by the ECO (+0.050 ns at ff_n40C_1v95 on
  release 1.3). Design review rows CT2 and CT3 (each in part), CT6, CT9, CT10, CT11, CT13,
  CT15 and CT16 stand open.
- Cell count: 72,284 cells after placement against the requirements' 37,000 as placed.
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
  release 1.3 the stages took: global placement 1,143 s, global route 3,050 s and detailed
  route 2,429 s (those three beside bench and CI runs), ECO 5,225 s, abutment 559 s, and
  `signoff run` 3,672 s with a CI run beside it; the last `make signoff`, from the ECO's
  database on, took 6,471 s.
- CI time depends on the pool: 1,022 s (12 of 12 steps passed) on the full pool of 15
  threads with an empty HOME in a clean clone at commit fc163c9, with a global route of 8
  threads running beside it, and 2,654 s for the landing of commit d59e0da. A smaller pool
  is not within the aim of about 20 minutes: at commit ee4c19e, 12 of 12 steps passed in
  6,340 s on a pool of 4 threads beside a layout run, and at commit e942e53, with the
  abutment stage's pair classifier as a thirteenth step, 13 of 13 steps passed in 4,364 s
  on a pool of 8 threads (.ci/run with an empty HOME in a clean clone) beside release 1.3's
  sign-off run.

## Running it

Tools the project needs, all on the machine image: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command (scripts/ci.sh): `signoff run --only lock,design,bench,mutants,coverage`, the model and schedule checks, the flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed database, the scan shift and four-state simulations, the abutment stage's pair classifier, each project check with its bad case, side by side on a pool of 15 threads |
| `make place` | synthesis, floorplan, power grid, global and detailed placement under build/atsugi_pc/ |
| `make cts global_route route eco abutment finish handoff` | clock trees, global and detailed routing, the timing ECO in rounds on extracted parasitics, the npc spacing of abutting cells mended on the routed database (flow/7_abutment.tcl), the final database and GDS, and the hand-off views under build/atsugi_pc/handoff/ (flow/backend.mk) |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks: clock insertion and skew per domain on extracted parasitics (scripts/clock_report.tcl, with two damaged cases that must fail), the floorplan check, the scan shift through every chain on the final database and the four-state simulation. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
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
