Cell count and register names
=============================

The first full pass placed 81,290 cells against the plan's 37,000, and signoff rtl could not
pair 1,549 flip-flops of the netlist with registers of the RTL. We looked at where the cells
come from and at the synthesis steps that lose register names. Every run here was built by
``make place_global`` at 4 threads in build/atsugi_pc of a checkout at the commit given. The
baseline is the first full pass (commit 7ce0975, 8 threads), whose stage inputs equal those
of commit 8753c6a. A fresh synthesis at 8753c6a gave the same netlist, byte for byte.

Register names
--------------

Three Yosys steps took the names away.

Register arrays
    read_slang turns an unpacked array into a memory, for example u_combiner.history (64 words
    of 16 bits) and the transform's flip-flop delay lines (u_delay.word). The memory passes of
    synth then merge all words of such a shift register into one wide word (opt_mem_widen),
    and its flops came out as u_combiner.history[0][0] to u_combiner.history[0][1023]. The
    arrays are now mapped to flops word by word (memory_collect, memory_map) before synth runs.

Table address registers
    memory_dff moved the address register of each twiddle ROM (u_rom.index, u_rom.quadrant) to
    the table's output, where the new flops had no name (_100524_ and on). ``synth -nordff``
    leaves them in place.

Equal registers
    opt_merge folds flops with equal inputs into one. The upper halves of
    clutter_even_write_data and clutter_odd_write_data both take new_average, for example, so
    one of them had no partner, and neither had the registers whose next state reads it. Every
    flop is now kept through generic synthesis and the keep is cleared afterwards, so that
    unread flops still go. This costs 43 flops (10,465 against 10,422).

signoff rtl reads the netlist from files.odb, so we ran ``signoff run --only rtl`` with a
copy of signoff/atsugi_pc.toml whose files.odb names a database read from each synthesized
netlist::

    before:  fail registers: 954 of 9023 registers' next states differ from the RTL
             fail macros: 18 of 586 macro inputs differ from the RTL
             note: 1549 registers of the final netlist have no partner: _100524_, ...
    after:   fail pending/registers: nothing fails under the pending row atsugi_pc:rtl:registers: remove the row
             fail pending/macros: nothing fails under the pending row atsugi_pc:rtl:macros: remove the row
             note: not a full proof: 165 of 32234 compare points rest on 20000 random cycles

==================================  ==========  ==============  ================  ==============
netlist                             registers   macro inputs    RTL registers     netlist flops
                                    differing   differing       without partner   without partner
==================================  ==========  ==============  ================  ==============
8753c6a (as in the first pass)      954         18              1,579             1,549
arrays and -nordff only (trial)     1,631       18              101               54
63c55c1 (arrays, -nordff, keep)     0           0               0                 0
==================================  ==========  ==============  ================  ==============

The trial shows why the merged registers matter. Only 101 RTL registers lacked a partner,
but one of them was a bit of u_video_out.write_pointer_q, and then none of the 1,087 FIFO entry
flops that it addresses could be matched. The run at 63c55c1 took 417 s. The two pending rows for rtl must now be
removed, which the check itself asks for. It still has to be run on the final netlist of a
full pass.

Where the cells are
-------------------

The table counts the synthesized netlist of 8753c6a by unit. A gate is counted with the unit of the
nearest named flip-flop or macro that it drives, or else that drives it. The flop column
includes the 34 clock gates, and the SRAMs and tie cells are left out.

==================  =======  ======  ==========  =======  ======
unit                flops    logic   inverters   buffers  total
==================  =======  ======  ==========  =======  ======
u_fft_pipeline      4,998    19,008  4,104       1,007    29,117
u_spectrum_multiply 488      6,279   1,204       178      8,149
top level           1,140    4,715   599         359      6,813
u_rx_frontend       786      4,345   1,027       265      6,423
u_combiner          1,093    3,981   809         271      6,154
u_video_out         1,321    600     123         56       2,100
u_clutter_average   360      662     195         40       1,257
other units         292      592     164         45       1,093
all                 10,478   40,182  8,225       2,221    61,106
==================  =======  ======  ==========  =======  ======

Of the 8,225 inverters, 5,666 sit between two logic gates and 2,182 on flop outputs. These
are ABC's own. Its mapper (``map`` after ``dch``) puts an inverter wherever it needs the
other polarity of a signal, and the flops, mapped before ABC runs, give it only Q. Another 157 feed a D input. No
inverter drives a reset or set pin. Every asynchronous reset in the RTL is active low
and maps straight onto RESET_B or SET_B, and the enable flops are barred from synthesis, so
each enable becomes a hold multiplexer built by ABC with the enable in whichever polarity
suits it. Reset and enable polarity are therefore no cause here.

The 2,221 synthesis buffers do not reach placement, which removes them first. Global
placement of the first pass then added 15,118 buffers and 66 tie cells. By the step that
inserted them (from the instance names) and by the net that each buffer tree serves:

==================================================  =======
step                                                buffers
==================================================  =======
placer's timing-driven repair (place*)              11,384
high-fanout buffering and final repair_design       3,721
scan_out port buffers and others                    13
==================================================  =======

==================================================  =======
net served                                          buffers
==================================================  =======
nets of 1 to 3 loads                                10,033
nets of 4 to 63 loads                               3,239
nets of 64 loads or more                            451
scan_en and test_mode                               1,047
resets                                              199
SRAM pins, ports and clock nets                     149
==================================================  =======

The placer's repair inserted 5,717 buffers for 4,404 slew and 382 capacitance violations, and
its timing rebuffering 5,702 more, net::

    [INFO RSZ-0034] Found 4404 slew violations.
    [INFO RSZ-0038] Inserted 5717 buffers in 3838 nets.
         final |     +0.0% |    5754 |    11456 |         0
    [INFO GPL-0107] Timing-driven: repair_design delta area: 129493.703 um^2 (+17.56%)

At ss_100C_1v60 the SDC's 0.5 ns slew limit, less the 20% margin, leaves 0.4 ns. ABC sizes
the gates for its own wire-load model, which knows nothing of distance, and 96% of them come
out at size 0 or 1. Once the synthesis buffers are gone, such a gate misses the limit on any
longer net. So most buffers sit on nets of one to three loads, not on the big enables and
resets. The largest single nets are scan_en (1,034 buffers), u_combiner.pending_step[1]
(2,048 loads, 158 buffers) and smp_rst_sync_n (1,105 reset pins, 120 buffers).

Trials
------

ABC's ``&nf`` mapper handles polarity far better than ``map``. With it (and without ABC's
buffering, which placement removes anyway) synthesis gave 41,368 cells with 796 inverters,
and global placement 60,180 cells. But it builds the adder carry chains of the multipliers
from maj3_1, which takes 0.9 ns a stage at ss_100C_1v60, and smp_clk missed by 1.1 ns after
global placement::

    0.01    0.20    0.88    6.64 v _43806_/X (sky130_fd_sc_hd__maj3_1)
    0.01    0.21    0.93    7.91 v _43809_/X (sky130_fd_sc_hd__maj3_1)
    4_place_global: smp_clk  wns   -1.101 ns ( -8.8% of 12.500000 ns)  tns    -14.321 ns  failing     23

We timed the synthesized netlists with no wires (ABC's buffers kept, scan flops not yet
swapped) to compare mappings quickly. smp_clk kept 4.25 ns with ``map``, 1.77 ns with
``&nf`` and 0.86 ns with ``&nf`` and maj3, xor3 and xnor3 barred, so the loss is in the
mapper's structure, not in those cells. Note that the 10 ns delay target that
flow/1_synth.tcl passes to ABC has no effect. flow/abc.script has no {D} for Yosys to fill
in, and ``map -D 10000`` written into the script gave the same netlist, because ABC's own
estimate of the longest path (26 ns) is above the target anyway.

Keeping none of the placer's repairs (``-keep_resize_below_overflow 0``) leaves the buffering
to the final repair_design, which then found 9,004 slew violations and inserted 8,647 buffers.
The count fell to 69,726 cells, and smp_clk missed by 2.455 ns. The placer's own repair
buffers with timing in view, which the final repair does not.

Neither change was kept. abc.script and flow/4_place_global.tcl are as they were.

Results
-------

Cells are counted from the database (taps and the 10 SRAMs left out, tie cells included).
Slack is the smp_clk line of the 4_place_global report at ss_100C_1v60, with ideal clocks.
pclk, vclk and dac_clk kept at least 2 ns in every run.

========================================  ========  ============  =======  =======  =========  =========  ==========  ==========
run                                       commit    synthesized   inver-   buffers  placed     placed     smp_clk     smp_clk
                                                    cells         ters              cells      buffers    wns ns      tns ns
========================================  ========  ============  =======  =======  =========  =========  ==========  ==========
first full pass (8 threads)               7ce0975   61,108        8,225    2,221    74,069     15,118     +0.668      0
&nf mapping, arrays and -nordff (trial)   8753c6a   41,368        796      2,286    60,180     18,763     -1.101      -14.321
register names, no kept placer repair     63c55c1   61,729        8,050    2,216    69,726     10,149     -2.455      -15.213
(trial)
register names                            63c55c1   61,729        8,050    2,216    74,744     15,167     +0.960      0
========================================  ========  ============  =======  =======  =========  =========  ==========  ==========

The trials ran on the working tree of the commit given, with the change named. The last run
is the state that the flow now builds. The register names change the netlist only a little
(10,465 flops and 621 more cells, since ABC works on a different structure), and global
placement at 63c55c1 took 1,032 s. By unit, without tie cells:

==================  ===========  ===========  ===========  ===========  ===========  ===========
unit                synthesized  synthesized  placed       placed       buffers      buffers
                    7ce0975      63c55c1      7ce0975      63c55c1      7ce0975      63c55c1
==================  ===========  ===========  ===========  ===========  ===========  ===========
u_fft_pipeline      29,117       29,132       34,058       34,022       5,953        5,939
u_spectrum_multiply 8,149        8,730        9,230        9,851        1,270        1,324
top level           6,813        6,890        11,369       11,300       4,921        4,900
u_rx_frontend       6,423        6,475        7,162        7,262        1,006        1,045
u_combiner          6,154        6,212        6,653        6,725        770          783
u_video_out         2,100        1,983        2,335        2,423        270          313
u_clutter_average   1,257        1,245        1,619        1,574        405          362
other units         1,093        1,060        1,577        1,521        523          501
all                 61,106       61,727       74,003       74,678       15,118       15,167
==================  ===========  ===========  ===========  ===========  ===========  ===========

RTL causes
----------

These cost cells whatever the mapping.

- u_combiner.history shifts 1,024 flops under one enable (pending_step[1]). Each flop needs a
  hold multiplexer, and the enable reaches 2,047 gate inputs (two for each flop), which
  placement buffers with 158 cells. One clock gate for the whole history, as u_video_out
  already has for each FIFO entry, would remove those gates and the big enable net.
- u_rx_frontend.history (23 taps of 24 bits) has the same enable (sample_accepted, 674
  loads) and an asynchronous reset on all 552 flops. A clock gate saves the multiplexers, and
  dropping the reset, if the filter start allows it, saves the reset loads and the larger
  reset flops.
- 1,498 flops have an asynchronous reset, 552 of them in the rx history, 334 at the top
  level and 177 in u_video_out. smp_rst_sync_n alone reaches 1,105 reset pins (120
  buffers). Data registers that need no reset could drop it.
- u_fft_pipeline holds 4,998 flops and 48% of the synthesized cells. The flip-flop delay
  lines of stages 3 to 9 alone hold 4,064 flops. They shrink with the transform length.
- The FIFO read in u_video_out selects among 32 entries by read_pointer_q, whose bit 0
  drives 278 gate inputs.

What was not checked
--------------------

The cell count is not fixed. Neither trial kept its timing, and the count of the flow as it
stands is 74,744 placed cells against the plan's 37,000. Not tried: keeping ABC's gate sizes
(no ``dnsize``) so that fewer nets break the slew limit, ``&nf`` followed by setup repair in
detailed placement, and the RTL changes above. Timing after detailed placement and setup
repair was not run for any of these builds, nor were clock trees, routing or gate-level
simulation. The baseline's placement ran at 8 threads and the others at 4. signoff rtl was
run on synthesized netlists only, through a database read from each netlist. The unit of a
gate is found by graph distance and is only approximate.
