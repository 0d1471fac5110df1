First full pass
===============

This run took the design from a clean checkout to GDS and through the full sign-off once.
The checkout began at commit 5d99d6c with an empty build folder, and `make cts` built stages
1 to 5 there. After a pull to commit 146e32f (the overflow allowance of 6_route), `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` ran the later stages. While it ran, main was
pulled into the checkout six more times. The three changes that touched a stage (the ECO's
routing, its antenna rounds and a comment in it) all arrived before the ECO started, and
the others touched only checks, pending rows and documents. Its first sign-off attempt stopped on an unreadable netlist (see
Netlist names below), and after the fix in flow/7_finish.tcl (commit 7ce0975) `make
signoff` ran again from the finish stage. Every stage input of this build equals that of
commit 7ce0975, so the hashes of a fresh build at that commit would keep them all. The
figures below come from this build.

Stage times (8 threads)
-----------------------

=================  ========
stage              seconds
=================  ========
1_synth            115
4_place_global     1,095
5_cts              194
6_route            3,050
7_eco              3,402
7_finish           20
=================  ========

Routing
-------

Global routing left 199 overflow, 107 cells of it at the SRAM pin edges and 23 elsewhere
(runs/06_routing.rst). Repair on global-route parasitics left smp_clk at +0.578 ns of
setup slack. Detailed routing ended with no violation. Antenna repair needed two rounds
(141 nets, then 6, then none).

ECO on extracted parasitics
---------------------------

flow/7_eco.tcl extracts the routed database at ss_100C_1v60 (max rules) and ff_n40C_1v95
(min rules), one session a corner, and repairs with both SPEFs loaded and scan_en freed.

=========================  ====================  ======================
ss_100C_1v60 setup         before (extracted)    after (global route)
=========================  ====================  ======================
smp_clk                    -0.884 ns, 16 ends    +0.862 ns
pclk                       +14.446 ns            +15.063 ns
vclk                       +6.366 ns             +7.225 ns
dac_clk                    +0.613 ns             +2.040 ns
hold, ff_n40C_1v95         58 ends failing       none failing
=========================  ====================  ======================

repair_design fixed 680 slew, 5 capacitance and one fanout violation (389 cells resized,
120 buffers). repair_timing resized 13 cells for setup and added 215 hold buffers, many of
them on shift paths into SCD pins. The ECO's figures after repair rest on global-route
parasitics, since the new routing was not extracted inside the stage.

A first version of the ECO kept the routing and routed only the changed nets. On a trial
database its detailed route stopped with DRT-1231 (a pin without access point) on an
untouched flip-flop, so the ECO now routes every signal net again from a new global route,
and the whole stage took 57 minutes here. The antenna loop needed three rounds (222, 12, 1, 0).

Clock trees on the routed database
----------------------------------

scripts/clock_report.tcl with extracted parasitics, one corner a session:

=============  ========  =========  =====  ===================================
corner         clock     insertion  skew   verdict
=============  ========  =========  =====  ===================================
ss_100C_1v60   smp_clk   2.984      1.063  skew over 0.6 ns
ss_100C_1v60   pclk      0.750      0.057
ss_100C_1v60   vclk      0.717      0.035
ss_100C_1v60   dac_clk   0.996      0.096
tt_025C_1v80   smp_clk   1.670      0.630  skew over 0.6 ns
ff_n40C_1v95   smp_clk   1.127      0.429
=============  ========  =========  =====  ===================================

The routed smp_clk tree meets the 3.5 ns insertion limit that the placement estimate
(3.78 ns) had missed, but its skew does not. The earliest sink at every corner is a FIFO
entry flip-flop and the latest a transform delay flip-flop. The balancing pass in
flow/5_cts.tcl matched branch means with placement parasitics, whose clock wire model
overstates long wires, so the long branches came out faster after routing than the short
entry branch. The fix, balancing again on extracted parasitics as an ECO, has not been
run.

Netlist names
-------------

The first sign-off attempt of this build stopped in every netlist check: Yosys could not
read the final netlist, because each clock buffer that flow/5_cts.tcl adds drives a net of
the same name::

    final.v:237996: ERROR: Cannot add cell `\clk_entry_0' because a signal with the same
    name was already created at final.v:75090.7-75090.18!

flow/7_finish.tcl now renames those nets (1,294 of them) in the final database.

Sign-off
--------

`signoff run signoff/atsugi_pc.toml -j 8 --record` on this build took 40 minutes, most of
it in DRC (2,404 s) and LVS (1,338 s). Its last line::

    SIGNOFF FAIL atsugi_pc (not signed off): 23 passed; failed: rtl, crossings, slack,
    clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC, LVS, antennas, routing, placement, grid, IR drop (0.076% on VPWR), power (200.7 mW at
the workload), equivalence of the final and synthesized netlists, gate-level simulation (22
of 22), bench, coverage (99.2% of lines, 98.4% of branches), mutants (27 of 30, 20 of 20),
the constraint checks and the goals passed. The failures::

    fail setup/func/ss_100C_1v60: -2.314 ns (at least 0), spectrum_write_enable_b$_DFF_PN0_/Q
      to u_ref_b.u_macro/din0[30]; 44 of 21302 endpoints miss, by 26.89 ns in all
    fail hold/func/ss_100C_1v60: -0.71586 ns (at least 0), u_fft_pipeline.g_stage[4]...
      word[0][34]$_DFF_P_/Q to u_fft_pipeline.g_stage[3]...second_half$_DFF_PN1_/SCD;
      223 of 21254 endpoints miss, by 41.74 ns in all
    fail hold/func/ff_n40C_1v95: -0.21984 ns (at least 0), ...; 261 of 21254 endpoints miss
    fail slew/func/ss_100C_1v60: 2230 pins over; worst place9681/A 7.785 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 47 pins over; worst wire21659/X 429.8 fF (at most 81.49)
    fail port_skew/func/ss_100C_1v60/smp_clk: 1.1192 ns (at most 0.5),
      result_write_address[0]$_DFF_P_/CLK at 5.091, mean 3.972; 3 of 43 port registers over
    fail registers: 954 of 9023 registers' next states differ from the RTL
    fail unlisted/func: 3382 crossings with no [[crossing]] entry

The worst setup path launches at 4.66 ns of clock arrival, spends 12.5 ns in data path nets
that now break the slew limit, and ends at an SRAM clock pin that arrives at 3.56 ns. Hold
misses are worst on scan paths into SCD pins across the smp_clk skew. The rtl check could
not pair 1,549 flip-flops of the netlist, which synthesis had renamed, with the RTL's
registers.

The crossings were then listed in signoff/atsugi_pc.toml by scheme, and `signoff run
--only crossings` on the same build passed 15 of 15 items. Every other miss is in
signoff/pending with its figure. runs/signoff.csv holds this run's figures.

What was not done: the skew balancing on extracted parasitics, a second ECO round on the
ECO's own routing, and a full run after either. The IR figure feeds the grid at every met5
pin shape and so shows little.
