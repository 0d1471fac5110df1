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

The picture is the final database of release 1.1 (run record ECO clock clones placed midway), drawn by scripts/layout_picture.py with the macros, the cell area and the clock nets. dac_clk runs from its west pin to the output register at the east edge.

## Targets and results

Every figure comes from the run record ECO clock clones placed midway: `make THREADS=12
SIGNOFF_FLAGS=--record signoff` from an empty build folder in a clean clone at commit
6c8d525, every stage from synthesis to GDS, the hand-off views, `signoff run` and the
project's own checks. Commit 6c8d525 is release 1.1, signed off: the record run ended in SIGNOFF PASS, and `signoff
run signoff/atsugi_pc.toml --release` on the same build in the project's folder ended in
SIGNOFF PASS with 30 checks passed (lock and record among them). SRAM timing rests on
the typical Liberty with a 10% derate, so every figure through a macro is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| stride_busy_cycles (throughput) | at most 1,536 (the stride at N = 256) | 1,474 | bench, test=workload |
| DAC bus latency, port to port | at most 3 dac_clk cycles | 2 | bench |
| stop_ack_cycles | at most 3,200 | 2,923 worst over every run that stops (band B's close 1,400 cycles late), 1,528 with band B on time | bench |
| restart_cycles | at most 6 | 4 | bench |
| output against the model | bit for bit | every bench run passes on the RTL (18 of 18 items) and on the synthesized and final netlists (24 of 24) | signoff bench, gatesim |
| mutants caught | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 | signoff mutants |
| coverage of lines and branches | 90% each | passed (3 of 3 items) | signoff coverage |
| setup, both modes, every corner | no negative slack | met, worst +0.305 ns (func, ss_100C_1v60) | signoff slack |
| hold, both modes, every corner | no negative slack | met, worst +0.051 ns (ff_n40C_1v95) | signoff slack |
| recovery and removal | no negative slack | met | signoff slack |
| skew per domain | 0.6 ns | smp_clk 0.386 ns at ss, 0.264 at tt, 0.194 at ff; dac_clk 0.568 at ss, 0.291 at tt, 0.211 at ff; pclk 0.132 ns and vclk 0.048 ns at most | scripts/clock_report.tcl |
| insertion, smp_clk through the gate | 3.5 ns | 4.132 ns at ss_100C_1v60 (open), 2.342 at tt, 1.552 at ff | scripts/clock_report.tcl |
| insertion, other clocks | 3.0 ns | pclk 1.450, vclk 1.503, dac_clk 2.477 ns at ss_100C_1v60 | scripts/clock_report.tcl |
| port registers near the mean clock arrival | 0.5 ns | met at every corner | signoff clocks |
| clock slew at register pins | 150 ps at tt | met | signoff clocks |
| slew and capacitance | Liberty and SDC limits | met at every corner (worst 0.388 ns at ss_100C_1v60, an SRAM address pin) | signoff electrical |
| a buffer at each port | every switching port | met (44 port buffers added by the ECO) | signoff electrical |
| starting utilization | 45% | 47.4% after global placement | scripts/check_floorplan.tcl |
| static IR drop | 3% per rail | 0.55% on the worst rail, fed at the strap ends on the west and east edges | signoff ir |
| DRC, LVS, antennas | clean | clean (SRAMs as black boxes; density not checked) | signoff drc, lvs, antenna |
| die | 3:2, long side west to east, at most 7.4 mm2 | 3,287.4 x 2,193.3 um (7.21 mm2) | signoff placement, goals |
| cells | about 37,000 as placed | 55,763 synthesized, 71,698 after global placement (taps apart), 75,441 in the final database with taps | signoff size, placement, scripts/check_floorplan.tcl |
| power at the workload | none set | 190.6 mW, of which the SRAMs are an estimate at 6 mW each | signoff power |

## Release 1.1 against release 1.0

Release 1.1 closes the slew left open by release 1.0. The wire estimates are fitted to the
block's own extraction (run record Wire estimates fitted to extraction), so the routed tree
before the ECO matches the tree stage's plan within 1.3%, and the ECO places its clock
clones midway towards their loads and moves a clock buffer whose loads stand together
(run record ECO clock clones placed midway).

| item | release 1.0 | release 1.1 |
|---|---|---|
| sign-off verdict | SIGNOFF OPEN, electrical open | SIGNOFF PASS |
| slew pins over, ss / tt / ff | 40 / 2 / 0, worst 1.042 ns | 0 / 0 / 0, worst 0.388 ns |
| setup / hold, worst | +0.121 / +0.051 ns | +0.305 / +0.051 ns |
| smp_clk insertion and skew, ss | 4.245 ns, 0.435 ns | 4.132 ns, 0.386 ns |
| dac_clk insertion and skew, ss | 2.682 ns, 0.315 ns | 2.477 ns, 0.568 ns |
| ECO | 9,856 s, 6 routes | 1,955 s, 5 routes |
| cell area, power, IR drop | 649,843 um2, 188.7 mW, 0.55% | 673,270 um2, 190.6 mW, 0.55% |
| `make signoff` | passed | passed, 6,240 s at 12 threads |

## Status

Release 1.1 is commit 6c8d525, signed off: its `make signoff` from an empty build folder in
a clean clone ended in SIGNOFF PASS with 28 checks passed and every project check passing, and
`signoff run --release` on the same build in the project's folder ended in SIGNOFF PASS
with 30 checks passed and frozen, rebuilt, levels and faults not applicable (1,453 s at
-j 12). No tag names the release in the repository; the commit does. Later commits
change documentation, the run records and runs/signoff.csv as the record run wrote it, add
the report scripts/clock_pin_slews.tcl, which no stage or check reads, and hold two flow
trials (ebe01bb with its revert 5867bef, and 7c37562 to 48a9292 with its revert 510b27b),
after which flow/, scripts/, tests/cases/ and the Makefile are release 1.1's again. The one target
missed stands on its pending row of the project's clock report: smp_clk insertion at
ss_100C_1v60 is 4.132 ns against 3.5 ns (2.342 ns at tt_025C_1v80 and 1.552 ns at
ff_n40C_1v95, within the limit). Release 1.0 (commit ebd0541) was not signed off.

The record run counts 28 passed checks. A record run in a clean clone outside the project's
folder has no locked limits beside it, so lock is not applicable, and --record writes
runs/signoff.csv instead of comparing it, so record is not applicable either. The release
run in the project's folder judges both.

RTL freeze is declared again at commit c60b63e, the last change to rtl/, made for the
transform length of 256 and the registers at every SRAM pin. From there an RTL change needs
a reason from a report, a review finding or a failing test.

Atsugi-PC is one flat block with no hardened partition, so flat timing across a hierarchy
does not apply, and `signoff` reads the whole layout in each check.

What release 1.1 closed since the first full pass, and what each closure rests on, is listed
in the run record Clock rule and kept tree (What release 1.1 had closed), with the run
record of each item.

Since release 1.1, two trials of the flow were run in full and not kept, and after each
main's flow went back to release 1.1's (commits 5867bef and 510b27b), so main builds
release 1.1:

- Clock rule and kept tree (commit ebe01bb): a clock wiring rule of 0.6 um spacing on met3
  and met4, tree nets split above 0.18 pF and an ECO whose round 0 keeps the tree stage's
  balancing. Final smp_clk insertion 4.214 ns with 0.574 ns of skew at ss_100C_1v60, since
  the ECO's trims, which only added delay, balanced to a routed skew of 0.801 ns; its
  sign-off run was stopped.
- Stop gate copies and two-sided balance (commit 48a9292, run record of that name): the
  same flow with the stop gate copied once per root buffer and the smp_clk tree balanced
  both ways, at the tree stage, after the global route of every net and in the ECO's trims.
  `make THREADS=12 SIGNOFF_FLAGS=--record signoff` from an empty build folder in a clean
  clone gave 3.687 ns of smp_clk insertion and 0.337 ns of skew at ss_100C_1v60 (4.132 and
  0.386 ns on release 1.1), with rtl, equiv and gatesim passing on the four gate copies,
  but sign-off failed on electrical: two pins of the dac_clk line net at 0.5045 ns of slew
  against 0.5 ns, and dac_clk skew came to 0.587 ns against 0.6 ns.

Open (each miss with its figure and cause stands in signoff/pending):

- smp_clk insertion at ss_100C_1v60 (4.132 ns against 3.5 ns). The stage budget and what
  sets each stage are in the specification (Floorplan and clocking). Eight attempts stand.
  The last (commit 48a9292) reached 3.687 ns; its latest register sat behind three delay
  cells on a level net that routed 1,437 um, and the ECO had put a buffer midway on a root
  net over the slew limit. Open: the dac_clk line's detour that failed that record, root
  nets split towards their groups (design review row CT11), a balance that does not chase
  routes moving by 0.1 to 0.2 ns between rounds (row CT10), own branches for the SRAM pin
  registers, and the tree stage's clones placed towards their loads.
- The ECO's round 0 takes the tree stage's 193 balancing cells out and its two trims put
  300 delay cells back, a route each. Both trials kept them, and on both the trims still
  added about 270 to 300 cells.
- dac_clk skew at ss_100C_1v60 is 0.568 ns, 0.032 ns inside its 0.6 ns limit, since the
  ECO's move of the east buffer made its one leaf earlier and dac_clk has no trim.
- The resizer's buffers at output ports still leave 24 ports on nets of another name, which
  the final stage swaps.
- Scan: 28 hops over the 200 um limit, where the chains' flip-flops allow no fewer than 23
  (make scan-hops). Shift-mode hold between clock branches is thin (0.05 to 0.07 ns at
  ff_n40C_1v95 on the tree stage's estimate) and is left to the ECO. The review rows CT2 and
  CT3 (each in part), CT6 and CT9 (doc/design_review.rst) stand open; CT7 is met on release
  1.1 without a fix of its own (SCE of the stop gate at 0.47 ns against 0.5 ns at
  ss_100C_1v60, scripts/clock_pin_slews.tcl). The review of the gate copies (rows CT10 to
  CT18) leaves CT10, CT11, CT13, CT15 and CT16 open.
- Cell count: 71,698 cells after placement against the requirements' 37,000 as placed.
  The specification's Transform length section gives the measured count by unit and where
  it departs from the estimate, the run record Transform length trial the count at both
  lengths, and the run record Cell count and register names the trials on the mapping.
- signoff rtl proves 165 of its 25,777 compare points only by 20,000 random cycles
  (u_combiner.weighted_a and others), not by a full proof.
- Three mutant survivors that no port can show (run record Mutant survivors): an inverted
  bit of the clutter unit's odd low half that its own hold path cancels within one edge,
  and two transform flags without a reset, which the first gated edge of a reset loads from
  reset registers.
- The bench drops two whole sweeps in a row only as one cut in the FIFO and one lost first
  word, and at N = 512 the stop run has no window free for a stop in the combiner.
- CI time depends on the pool: 31 minutes on a pool of 4 threads at commit d7ec8fd, and
  965 s (12 of 12 steps passed, the flow through global placement 866 s of them) on the
  full pool of 15 threads with an empty HOME in a clean clone at commit 6fa89ea (1,035 s at
  commit c5f9f56, 1,128 s at commit 52b9a1e), within the
  aim of about 20 minutes. A smaller pool is not
  yet within it.

## Running it

Tools the project needs, all on the machine image: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command (scripts/ci.sh): `signoff run --only lock,design,bench,mutants,coverage`, the model and schedule checks, the flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed database, the scan shift and four-state simulations, each project check with its bad case, side by side on a pool of 15 threads |
| `make place` | synthesis, floorplan, power grid, global and detailed placement under build/atsugi_pc/ |
| `make cts global_route route eco finish handoff` | clock trees, global and detailed routing, the timing ECO in rounds on extracted parasitics, the final database and GDS, and the hand-off views under build/atsugi_pc/handoff/ (flow/backend.mk) |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks: clock insertion and skew per domain on extracted parasitics (scripts/clock_report.tcl, with two damaged cases that must fail), the floorplan check, the scan shift through every chain on the final database and the four-state simulation. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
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
the same stage files. Stage times are in each run record; on the run record ECO clock
clones placed midway at 12 threads, `make signoff` took 6,240 s from an empty build folder
(global placement 677 s, detailed route 648 s, ECO 1,955 s, DRC 1,378 s).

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
