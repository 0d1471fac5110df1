# Atsugi-PC

Atsugi-PC is the dual-band pulse compressor of a solid-state marine radar, built as one flat
hard block of the radar's baseband SoC on sky130 (sky130_fd_sc_hd) at 80 MHz. It takes
12-bit complex samples at 20 MSPS, splits them into two bands 10 MHz apart, compresses each
band by overlap-save fast correlation with a 512-point transform, adds the two magnitudes,
removes a recursive clutter average and streams 2,048 range bins per sweep to the display
processor. Four asynchronous clocks (smp_clk, pclk, vclk, dac_clk), a clock stop and
restart on smp_clk, and per-domain resets. The specification is doc/plan.rst and the
port and register description doc/interface.rst.

![Routed layout: eight SRAMs in a north and a south row, the two delay lines in the centre band, signal wiring on met2 to met4 and the met5 supply straps](doc/layout.png)

The picture is the routed GDS of the run in runs/08_first_full_pass.rst, drawn by
scripts/layout_picture.py with met2 to met5 and the macro outlines shown.

## Targets and results

Every figure comes from the first full pass (runs/08_first_full_pass.rst): a clean checkout
built to GDS by `make signoff` at commit 7ce0975, with its `signoff run` (figures in
runs/signoff.csv) and the project's own checks. SRAM timing rests on the typical Liberty with a 10%
derate, so every figure through a macro is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| stride_busy_cycles (throughput) | at most 3,072 | 2,897 | bench, test=workload |
| stop_ack_cycles | at most 3,200 | 3,076 | bench, test=stop |
| restart_cycles | at most 6 | 4 | bench, test=stop |
| output against the model | bit for bit | every bench run passes on the RTL (17 of 17 items) and on the synthesized and final netlists (22 of 22) | signoff bench, gatesim |
| mutants caught | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 | signoff mutants |
| coverage of lines and branches | 90% each | 99.2%, 98.4% | signoff coverage |
| setup, both modes, every corner | no negative slack | -2.314 ns (func, ss_100C_1v60, 44 endpoints) | signoff slack |
| hold, both modes, every corner | no negative slack | -0.716 ns at ss_100C_1v60, -0.387 at tt, -0.220 at ff (223 to 261 endpoints) | signoff slack |
| recovery and removal | no negative slack | met | signoff slack |
| skew per domain | 0.6 ns | smp_clk 1.063 ns at ss, 0.630 at tt, 0.429 at ff; pclk, vclk, dac_clk under 0.1 ns | scripts/clock_report.tcl |
| insertion, smp_clk through the gate | 3.5 ns | 2.984 ns at ss_100C_1v60 | scripts/clock_report.tcl |
| insertion, other clocks | 3.0 ns | pclk 0.750, vclk 0.717, dac_clk 0.996 ns at ss_100C_1v60 | scripts/clock_report.tcl |
| port registers near the mean clock arrival | 0.5 ns | smp_clk 1.119 ns at ss, 0.635 at tt | signoff clocks |
| slew and capacitance | Liberty and SDC limits | 2,230 slew and 47 capacitance misses at ss | signoff electrical |
| starting utilization | 45% | 46.9% after global placement, 47.6% routed | scripts/check_floorplan.tcl, signoff placement |
| static IR drop | 3% per rail | 0.076% (VPWR), 0.074% (VGND), fed at every met5 pin shape | signoff ir |
| DRC, LVS, antennas | clean | clean (SRAMs as black boxes) | signoff drc, lvs, antenna |
| die | 3:2, long side west to east | 3,326.9 x 2,217.8 um | signoff placement |
| cells | about 37,000 as placed | 81,290 placed, 61,108 synthesized | signoff placement, size |
| power at the workload | none set | 200.7 mW (101.7 mW in the SRAMs) at tt_025C_1v80 | signoff power |

## Status

The design is not signed off. The full run ended in SIGNOFF FAIL with 23 checks passed,
among them DRC, LVS, antennas, IR drop, power, equivalence of the final and synthesized
netlists, gate-level simulation, bench, coverage, mutants and the constraint checks. It
failed slack, electrical, clocks, rtl and crossings. Crossings failed only for want of
[[crossing]] entries, which signoff/atsugi_pc.toml now has. With them, `signoff run --only
crossings` on the same build passed 15 of 15. The other misses stand in signoff/pending with
their figures. Of the project's own checks in `make signoff`, the clock report passed with
smp_clk skew at ss and tt listed as open, and its damaged tree failed as it must (only at
ff_n40C_1v95, since the pending rows cover the other corners). The floorplan check passed
with the address registers open, and the scan shift passed through all eleven chains of the
final database. The four-state simulation passed. `make signoff` therefore ended with
"signoff: failed: signoff", the sign-off run being its only failing step.

RTL freeze is declared at commit a0d0afe, the last change to rtl/. From there an RTL change
needs a reason from a report, a review finding or a failing test. CI runs coverage with the
other function checks since then.

Atsugi-PC is one flat block with no hardened partition, so flat timing across a hierarchy
does not apply, and `signoff` reads the whole layout in each check.

Done: the specification, interface and design review table (doc/), the bit-exact model and
its checks, the full RTL at TRANSFORM_LENGTH = 512, the self-checking bench with eleven runs,
constraints for func and shift, and the flow from synthesis to GDS and the hand-off views
(LEF abstract, netlists, Liberty for both modes at three corners, SDC, SPEF). CI runs the
function checks with mutants and coverage, the model checks, the flow through global
placement with its constraint and floorplan checks, `signoff run --early` on the placed
database, the scan shift simulation and the four-state simulation, each with a bad case where
the check is the project's own.

Open (each miss with its figure stands in signoff/pending):

- smp_clk skew (1.063 ns at ss_100C_1v60 and 0.630 ns at tt_025C_1v80, against 0.6 ns).
  The tree was balanced on placement parasitics, which overstate long clock wires, so after
  routing the FIFO entry flip-flops arrive first. The same skew sets the port register miss
  in signoff clocks (result_write_address[0], 1.119 ns from the mean) and most hold misses.
  The next step is a balancing pass on extracted parasitics as an ECO.
- Setup at ss_100C_1v60 (-2.314 ns on 44 endpoints) and slew and capacitance (2,230 and 47
  pins). The ECO stage repaired on the parasitics of the 6_route wiring and then routed every
  net again, so its repairs rest on wiring that no longer exists, and the antenna diodes came
  after them. The ECO must extract its own routing and repair again before the final
  database.
- Hold (-0.716 ns at ss, -0.220 ns at ff) on up to 261 endpoints, worst on scan shift paths
  into SCD pins, for the two reasons above.
- signoff rtl: 1,549 flip-flops of the netlist lost their names in synthesis (memories of the
  combiner and others become _100524_ and on), so 954 registers and 18 macro inputs are not
  proved equal to the RTL. equiv (final against synthesized netlist) and gatesim pass.
  Synthesis should keep the register names.
- IR drop is read with the grid fed at every met5 pin shape, which shows little. The real
  feed points of the SoC are not known here.
- Cell count: 81,290 placed cells (as signoff placement counts them) against the plan's
  37,000 and the limit file's 74,000. signoff size judges only the netlist, whose 61,108
  cells lie within 1.5 times 74,000. Most of the cells are the transform's multipliers and
  flip-flop delays, the front end and the FIFO. TRANSFORM_LENGTH stays at 512.
- Design review m4: the addr1 pins of the input buffers are driven through address logic,
  not by a register, so there is no register to place beside the pins (scripts/check_floorplan.tcl
  lists it as open). Registering them adds a cycle of read latency to every stream.
- Three mutant survivors that no port can show: an inverted bit of the clutter unit's odd
  low half that a hold path cancels, and two transform tags without a reset that are
  always qualified by a reset valid flag.
- The clock tree stage names each added buffer's net after the buffer. flow/7_finish.tcl
  renames those nets so that the netlist can be read. The tree script itself was left as it
  ran, since a change there rebuilds every later stage.

## Running it

Tools the project needs, all on the machine image: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the model checks, the flow through global placement with its checks, `signoff run --early` on the placed database, the scan shift and four-state simulations |
| `make place` | synthesis, floorplan, power grid, global and detailed placement under build/atsugi_pc/ |
| `make cts route eco finish handoff` | clock trees, routing, the timing ECO on extracted parasitics, the final database and GDS, and the hand-off views under build/atsugi_pc/handoff/ (flow/backend.mk) |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks: clock insertion and skew per domain (scripts/clock_report.tcl, with a damaged tree that must fail), the floorplan check, the scan shift through every chain on the final database and the four-state simulation. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `python3 model/test_model.py` | the model's own checks |
| `python3 model/gen_cases.py` | writes tests/cases/ again |

build/ should be a link to a folder outside the checkout (for example under /var/cache).
A stage runs again only when the content of its inputs changes. Threads are set with
`THREADS=N` (default 4). At 8 threads the stages to GDS took 2.2 hours and the sign-off run
40 minutes (runs/08_first_full_pass.rst), and `make ci` about 40 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the project's own simulation checks |
| model/ | the bit-exact Python model, the schedule check, the case generator, simulation models of the kit cells |
| tests/cases/ | generated test cases and bad inputs for the project's own checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | one Tcl script per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and a record of each run that decided something |
