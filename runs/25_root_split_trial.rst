Root split by gate copies (trial)
=================================

On release 1.2 (run record dac_clk line and release 1.2) the latest smp_clk path carries a
far-load buffer of 0.458 ns that the ECO put on the clone of a root, because the unsplit
root nets route over the slew limit (design review row CT11). This trial splits the roots
at the tree stage instead, each split with a gate copy of its own, and runs it from the
tree stage through the ECO. It was not run to sign-off and main's flow is release 1.2's.

The change
----------

In the tree stage's stage limits (flow/5_cts.tcl, proc limit_stages), a root buffer whose
net is over the 0.18 pF limit in the first round gets a new copy of the stop gate beside it,
on the gate's own clock, enable and test enable nets, and a root clone behind that copy,
which takes half the root's loads (split at the median as for any other clone). A root is
split once only. The patch against commit 9ebe418:

.. code-block:: tcl

   # in limit_stages, ahead of the line that skips buffers fed by a stop gate or a port
   if {$round == 0 && $input ne "NULL" && [$input getNet] in $::stop_nets && $count > 1} {
     set gate [[ord::get_db_block] findInst u_stop_gate.u_cell]
     set index [llength $::stop_nets]
     lassign [bisect [sinks_of [loads $net]]] kept moved
     set gate_net [clone_gate $gate u_stop_gate.u_cell_$index [expr {$x + 8 * $dbu}] [expr {$y - 12 * $dbu}]]
     lappend ::stop_nets $gate_net
     add_buffer clk_smp_$index [expr {$x + 8 * $dbu}] $y $gate_net [lmap sink $moved {lindex $sink 0}] $master
     incr added
     continue
   }

A first form without the once-only condition split the roots again in every round, after
their children's clones had come onto the root nets: 14 gate copies, and the tree stage's
clock route stopped with GRT-0228 (horizontal edge usage 65534 against 3000 at one gcell).

Runs
----

From the detailed placement of the release 1.2 record run, stage scripts of the trial's
working tree run directly in a build folder of their own: tree stage at 4 threads, global
route at 8 threads (beside the release run and CI), detailed route and ECO at 12 threads.
Since thread counts differ from the record run's, routes differ by more than the change.

The tree stage split three of the four roots (clk_smp_0 at 0.289 pF, clk_smp_2 at 0.236 and
clk_smp_3 at 0.226 pF), so seven gates each drive one root. At ss_100C_1v60, against the
release 1.2 record run at the same steps:

.. code-block:: text

   step                                    release 1.2 record      root split trial
   tree stage, balance target              3.275 ns                3.234 ns
   tree stage, last balance round          3.425 ns                3.412 ns
   global route, first balance round       3.584 ns                3.422 ns
   global route, check after two rounds    3.465 ns (3.286 target) 3.335 ns (3.255 target)
   ECO round 0, routed tree skew           0.477 ns                0.469 ns
   ECO round 0, clock nets split           5                       4
   far-load buffers on clock nets          2 (a root and its clone) 0
   first trim                              3.493 ns, target 3.424  3.437 ns, target 3.280
                                           6 out, 140 in           47 out, 60 in
   spread after the first trim             0.526 ns skew           0.392 ns, so no second trim
   latest register after round 3           -                       3.411 ns (earliest 3.013)
   final smp_clk insertion                 3.728 ns                not reached

The last figure is the latest smp_clk register clock pin at ss_100C_1v60 on the database
after the ECO's round 3 route, timed on the extraction of round 3's check with the func
constraints (an STA session of its own); the ECO was stopped in its round 3 route, once the
two trims were settled, so that this record could land, and the clock report did not run
on it. That round 3 check had setup +0.198 ns and hold +0.053 ns (ff_n40C_1v95) in both
modes, smp_clk skew 0.379 ns at ss_100C_1v60, and 62 slew, capacitance and fanout pins
still open, which the later rounds repair. The rounds after it repair signal nets only, but their routes can still move the
tree by some hundredths of a nanosecond.

With the roots split, the ECO put no buffer on any root net, the first trim took 47 cells
out as well as adding 60, and the spread came under the trim limit after one trim, where
release 1.2 needed two trims that added 291 cells. The latest register came 0.32 ns
earlier than release 1.2's final figure at the same point of the flow, and 0.09 ns over
the 3.5 ns target. It is the first trial whose ECO planned a target below 3.3 ns.

What it leaves
--------------

- A full run of this change to sign-off, with the clock report (its root check accepts any
  root behind a gate copy) and sign-off's rtl and equiv checks on seven gate copies.
- 0.09 ns more: own branches for the SRAM pin registers, and clones placed towards their
  loads, as listed in the specification (Floorplan and clocking).
