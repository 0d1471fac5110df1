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

Bench, mutant and coverage figures come from `signoff run` on commit RESULT_COMMIT. Layout and
timing figures come from the first full pass (runs/08_first_full_pass.rst), a clean checkout
built by `make signoff` at commit 7ce0975. SRAM timing rests on the typical Liberty with a 10%
derate, so every figure through a macro is an estimate.

TARGET_TABLE

## Status

The design is not signed off: SIGNOFF_SUMMARY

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

OPEN_LIST

## Running it

Tools the project needs, all on the machine image: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the model checks, the flow through global placement with its checks, `signoff run --early` on the placed database, the scan shift and four-state simulations |
| `make place` | synthesis, floorplan, power grid, global and detailed placement under build/atsugi_pc/ |
| `make cts route eco finish handoff` | clock trees, routing, the timing ECO on extracted parasitics, the final database and GDS, and the hand-off views under build/atsugi_pc/handoff/ (flow/backend.mk) |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks: clock insertion and skew per domain (scripts/clock_report.tcl, with a damaged tree that must fail), the floorplan check, the scan shift through every chain on the final database and the four-state simulation; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `python3 model/test_model.py` | the model's own checks |
| `python3 model/gen_cases.py` | writes tests/cases/ again |

build/ should be a link to a folder outside the checkout (for example under /var/cache).
A stage runs again only when the content of its inputs changes. Threads are set with
`THREADS=N` (default 4).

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
