Antenna views
=============

Release 1.5's GDS breaks the technology LEF's antenna rule on two nets, on met3, at the A1
inputs of two o21ai_0 cells, as measured on the GDS with the metal and gates inside the
macros: 4,415 against 3,308 at _73735_/A1 (net net13748) and 4,116 against 3,308 at
_71839_/A1 (net net8991). check_antennas passed that layout, in the flow and in sign-off.
This record gives the cause, the LEF copies that the views stage now writes, and the layout
made again with them, which had reached the ECO when this record was written.

Cause
-----

check_antennas knows a cell or macro pin only from its LEF. The kit's LEF gives the DIODE
pin of sky130_fd_sc_hd__diode_2 an ANTENNAGATEAREA of 0.4347 um2 beside its ANTENNADIFFAREA
of 0.4347 um2, but the cell's GDS has no poly: measured through poly, licon, li1, mcon and
met1, the pin joins 0.4347 um2 of diffusion and no gate. The check therefore counts every
diode on a net as 0.4347 um2 of gate, and the side-area ratio that it reads falls with each
diode, while on the mask a diode only raises the allowed ratio (on met3 by 400 for each um2
of diffusion that joins the gate below met3, from 2,609 at 0.0225 um2). The repair, which
judges its diodes by the same check, stopped adding diodes once the ratio it read was under
the limit.

The layout made again (below) shows the size of it on the same net. Its net13748 still
runs from the same driver to _73735_/A1 and now carries 25 diodes. scripts/antenna_compare.tcl
read the DEF of its detailed route's database twice, with the cells' LEF copy and with the
kit's cell LEF and release 1.5's SRAM copies, and ran `check_antennas -net net13748 -verbose`:
the met3 side-area ratio at _73735_/A1 reads 4,684.63 against 6,947 with the copy, and 67.55
against the same 6,947 with the kit's LEF, which divides the same metal by 11.0 um2 of gate
(the input's 0.159 and 25 diodes) in place of 0.159, and reports each diode as a gate. The limit
of 3,308 in the finding on release 1.5 is the met3 ratio for about 1.77 um2 of diffusion,
about four diodes' worth; release 1.5's database was not kept on this machine, so how many
diodes that net had there was not read.

Of the 1,761 antenna values of the cells' LEF, measured the same way on each cell's GDS, no
other lies above the cell's own figure. The kit's SRAM LEFs carry no antenna values. The
views stage gave every SRAM input an antenna gate area of 0.06 um2 already; the SRAM outputs
had nothing, so the met4 of the macro behind each output and its driver's diffusion were not
counted.

LEF copies
----------

scripts/antenna_views.py, run by the views stage (flow/views.tcl), measures the kit's GDS
and writes the run-time LEF copies that every stage reads:

- Cells (build/atsugi_pc/views/sky130_fd_sc_hd.lef): each signal pin's gate and diffusion
  area is measured on the cell's GDS. A LEF value above the measured one is brought down to
  it and a gate area of zero is dropped. The DIODE pin's gate area is the one value changed.
- SRAM inputs: the gate area of 0.06 um2 stays, under the 0.222 to 0.6 um2 of gate measured
  behind each input. The macro's own metal behind an input, 24 to 109 um2 of side area on the
  pin's layer, is left out, which errs to the safe side as long as it is no more than the
  layer's lowest side ratio (400) times the gate area that the 0.06 leaves out. The script
  checks that for every input and stops where it does not hold; it holds for all 116.
- SRAM outputs: the macro's own met4 behind each (43.6 to 105.6 um2 of side area) as partial
  metal, and its driver's 0.554 um2 of diffusion on met4, where a net's wires reach the pin.

`make antenna-views-cases`, a CI step, runs the script on two drawn cells and a drawn macro
(tests/cases/antenna_views). The good case gives the expected report, and the bad macro,
with 200 um of met3 behind an input of 0.15 um2 of gate, stops the script. KLayout ends with
status 0 on Python's sys.exit with a message and prints nothing, so the script prints its
message and exits with 1; before that change the bad case ended with status 0.

The layout made again
---------------------

`make THREADS=12 handoff` runs in a clean clone at commit cf6363e, with its build folder
started empty. Every stage input hash there equals main's. Up to the global route's antenna
repair the run gives release 1.5's figures (the global route's balance check reads the
latest register at 3.416 ns and smp_clk setup at -0.422 ns, as before), since nothing before
it reads antenna values.

==================  =========  ==============================================================
stage               seconds    result
==================  =========  ==============================================================
views               46         the LEF copies above
synthesis           134
global placement    1,204
detailed placement  73
tree stage          about 300
global route        2,967      14 overflow cells at SRAM edges and 51 elsewhere, left to the
                               detailed router; antenna repair below
detailed route      4,263      three routes; 0 antenna nets at the end; 6 routing violations
                               left to the ECO's routes; 2,327 diodes in the layout
ECO                 running    see Status
==================  =========  ==============================================================

The global route's antenna repair, at a ratio margin of 30%:

=====  ==========  =======  ======
round  violations  jumpers  diodes
=====  ==========  =======  ======
1      909         435      1,748
2      99          16       317
3      33          2        90
4      13          2        31
5      4           0        12
=====  ==========  =======  ======

After detailed routing, check_antennas found 46 nets over the limit, all on metal that the
router laid with no diffusion joined below it (ratios of 408 to 1,710 against 400); the
repair put 120 diodes on them and the route ran again, then 4 nets and 9 diodes, and the
third route left none. `signoff run --only antenna` on that database (with a copy of the
configuration that names it in place of the final database, kept outside the repository)
passed its one item in 151 s.

The ECO's rounds so far, from the stage's round reports (func mode; setup and skew at
ss_100C_1v60, hold at ff_n40C_1v95, slew pins at ss_100C_1v60 in each mode):

=====  ==========  ========  ========  ============  ============================================
round  setup wns   hold wns  skew      slew pins     work of the round and its route
=====  ==========  ========  ========  ============  ============================================
0      -0.012      +0.011    0.530     159 a mode    23 drivers sized, 5 clock nets split, 35 port
                                                     buffers; the route's antenna pass put 13
                                                     diodes on 2 nets, then none over
1      -0.010      +0.011    0.532     12 a mode     trim: 107 delay cells in, 56 out; one
                                                     antenna net, one diode
2      +0.067      +0.003    0.454     12 a mode     trim: 92 in, 50 out; 4 antenna nets after
                                                     its first route, 9 diodes, then none over
3      -0.066      +0.017    0.419     12 a mode     repair and route; stopped with the work
=====  ==========  ========  ========  ============  ============================================

Each round took 37 to 60 minutes, nearly all of it in the detailed route, whose last
iterations work on a few violations up to the router's 64th, and in its antenna passes.

Status
------

The ECO was in round 3, before its route ended, when the work stopped, after rounds 0 to 2
had routed with no net over the antenna ratio. Its end, the later stages, `signoff run` and a
measurement of its GDS were not run. The layout was not taken further, since the RTL changed
(commit 93bc9db): the layout of the run record Held last word and the layout with measured
views carries the same LEF copies with the new RTL and replaces it.
