Resets and the smp_clk stop
===========================

Atsugi-PC has four clock domains, each with its own active-low reset port, and one of
them (smp_clk) can be stopped by the power manager through a four-phase handshake. This
page gives the SoC integrator the rules for driving these ports. The figures come from the
RTL and the specification, and every testbench run that stops smp_clk holds each of its
stops to the bounds.

Resets
------

Every reset asserts asynchronously and is released through a two-flip-flop reset_sync on
its own clock, so a domain leaves reset at the second rising edge of its clock after the
port rises. The clock must therefore run for the release to take effect, but not for the
assertion. A reset of one domain never clears a flip-flop of another domain directly. Each
receiving side has a capture flip-flop per foreign reset, and the captured level is
synchronized and used as a synchronous clear of that side's crossing state. The FIFO's
records of the reader moving a sweep's last word into the output register and of the
display taking it are such crossing state of the vclk side. The vclk reset leaves them
alone, so that a take outlives a vclk reset until the smp side has seen it. The record of sweeps cut by smp_rst_n is kept on the pclk side with no reset of its
own, and clears only when presetn and vclk_rst_n are asserted together.

=============  =========  =====================================================================
port           clock      what the reset does alone
=============  =========  =====================================================================
smp_rst_n      smp_clk    Processing stops and the smp_clk control state clears. The
                          references-valid bit clears (SMP_STATUS bit 1 reads 0) and the
                          reference memory words are undefined until written again.
                          DROP_COUNT and SWEEP_ERRORS restart at 0, and a sweep partly written
                          to the output FIFO, or written with its last word still in the FIFO,
                          is cut and counted after the reset, also when presetn or vclk_rst_n
                          alone is asserted meanwhile. A last word already in the output
                          register is delivered after the reset and its sweep is not counted. Unless a stop
                          is pending, the first sample is accepted at the seventh rising
                          smp_clk edge after smp_rst_n rises. A stop in progress ends
                          and stop_ack falls with the reset. The committed configuration is sent
                          again when the smp side leaves reset, but processing starts only
                          after a new reference pass and a sweep start.
presetn        pclk       Staging and committed configuration return to their reset values
                          (ENABLE = 0), and that bank is sent to smp_clk, so processing stops
                          once stride control is idle, or at once when the stride is parked
                          for a late band B close. A stop pending meanwhile is acknowledged
                          without the bridge's idle level. An APB transfer in flight is
                          abandoned.
                          DROP_COUNT and SWEEP_ERRORS read 0 until the smp side next sends
                          them. The record of sweeps cut by smp_rst_n is kept, so they are
                          counted after presetn is released. It clears when vclk_rst_n is
                          asserted together with presetn (specification, Resets).
vclk_rst_n     vclk       The FIFO reader and the video outputs clear (vid_valid = 0). The writer
                          cuts the sweep in progress and counts it, and also counts a finished
                          sweep whose last word the display had not taken. The reader pops
                          nothing until the writer has confirmed its clear, which needs
                          smp_clk running, and then discards words up to the next vid_first.
dac_rst_n      dac_clk    Both DAC registers clear. dac_out is 0 until the fourth dac_clk edge
                          after the port rises, and then follows dac_in two edges late.
=============  =========  =====================================================================

The four resets are independent. Each may be asserted alone at any time, and they may be
released in any order, since each side clears its crossing state when either end leaves
reset and the committed configuration is sent again then. No port accepts a transfer while the logic
behind it is in reset: rx_ready is low while the smp side is in reset or stopped, vid_valid
is low while vclk_rst_n is active, and smp-side APB accesses are refused as described under
APB accesses below.

In test mode (test_mode = 1) each reset_sync is bypassed, so every domain's reset comes
straight from its port and is released without a clock. The tester must then hold the
resets high through scan shift.

Stop handshake
--------------

stop_req comes from the power manager and is synchronized on the free branch of smp_clk.
stop_ack leaves a register on the same branch, and the power manager must synchronize it
to its own clock. The handshake has four phases:

1. The power manager raises stop_req and holds it.
2. The block lowers rx_ready before the sample that would close the next band A window, or
   as soon as stride control is idle if that comes first. It lets its stride in progress
   drain until stride control is idle, for every window whether or not it gives output
   words. A stride that waits for a late band B close stops instead once forward A's
   products are written, and forward B follows after the restart. The block also waits
   until the APB bridge has seen the stop and has no access or commit in flight, or, while
   presetn holds the pclk side, until its own end of the bridge has no access or commit
   open. It then closes the stop gate (the gated clock stops low) and raises stop_ack.
   The smp_clk source may then be switched off.
3. The power manager starts smp_clk again and only then lowers stop_req.
4. The stop gate opens, stop_ack falls and rx_ready rises.

In the layout the stop gate is copies of the same gating cell, one for each root of the
gated clock tree (four on release 1.4, eight on the root split layout of the current flow),
and all take one enable net and one test enable net, so they close and open on the same
edge. The project's clock report fails the layout if any copy
takes its clock or either enable from another source. The one change of the enable that is
not timed is its asynchronous set when smp_rst_n asserts: if that lands near a falling edge
of a running smp_clk, the copies can open one edge apart. Only registers held in reset see
that edge.

.. code-block:: text

   smp_clk     _|~|_|~|_|~|_|~|_|~|_|~|________________________|~|_|~|_|~|_|~|_|~|_|~|_
   stop_req    ___/~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\_______________
   rx_ready    ~~~~~~~~\_________________________________________________________/~~~~~
   gated clock _|~|_|~|_|~|_|~|_|~|_____________________________________|~|_|~|_|~|_
   stop_ack    ____________________/~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\_____
                  |<-- at most 3,200 ->|   source off     source on     |<- 6 ->|
                      smp_clk cycles                                   cycles

=======================================  ============  ============  ============  ==============
measure                                  bound         N = 256       N = 512       run
=======================================  ============  ============  ============  ==============
stop_req rising to stop_ack high,        3,200 cycles  1,528 cycles  2,985 cycles  stop
band B on time
stop_req rising to stop_ack high,        3,200 cycles  557 cycles    1,072 cycles  slow_input
band B 2,398 cycles late
stop_req rising to stop_ack high,        3,200 cycles  557 cycles    1,072 cycles  stop_paused
input paused
stop_req rising to stop_ack high,        3,200 cycles  1,528 cycles  2,985 cycles  stop_in_preset
presetn held
stop_req falling to stop_ack low and     6 cycles      4 cycles      4 cycles      all
rx_ready high
=======================================  ============  ============  ============  ==============

Both counts are smp_clk rising edges. Every testbench run that stops smp_clk prints the
worst of its stops as the figures stop_ack_cycles and restart_cycles, and every stop of
every run is held to both bounds at both lengths. The table gives the worst over all runs
at the default length 256 and at 512 at commit 34430bd, and names the run that measured
each. The apb and reset_pclk runs stop with no stride in progress and acknowledge within 21
cycles.

With band B on time, the worst case for the acknowledge is a request just after the sample
that closes a band A window has been accepted. That window's stride then runs to stride
control idle, where rx_ready falls and stays low for 15 cycles before the gate closes. A
reference pass in progress is also finished before the gate closes.

The input rate matters only up to forward A. When band B's window closes late, the stride
waits for it after forward A, and a pending stop then parks the stride once forward A's
products are written. rx_ready falls there, forward B is kept for after the restart, and
the output after the restart is the same as without the stop. A paused input or a slow
one therefore cannot hold a stop off, and the stop with band B late is shorter than the
one with band B on time.

A new request must not start until stop_ack has fallen. A stop requested while presetn
holds the pclk side in reset is acknowledged within the same bound, since nothing can start
on the pclk side then. If smp_rst_n is asserted during a
stop, stop_ack falls at once with the reset. If stop_req is still high when the reset is
released, stop_ack rises again within 8 smp_clk cycles of smp_rst_n rising, since nothing
is then in progress. A
stop_req raised during smp_rst_n has no effect until the reset ends.

State kept over a stop
----------------------

Every register and memory behind the stop gate simply holds, so all state is kept: the
references, the configuration in force, the clutter averages, the position in the sweep,
the sample counts and the contents of the output FIFO. The front end holds its samples
while rx_ready is low, and the output after the restart is then bit-exact with a run
without the stop. Sweep framing counts samples rather than time, so a stop causes no
SWEEP_ERRORS.

The vclk side keeps running, so the words already in the FIFO are delivered during the
stop. A sweep in progress is not cut by the stop, and its remaining words follow after the
restart.

Note that smp_clk must never stop outside the handshake. An smp-side APB access already
sent to smp_clk then waits for its acknowledge with pready low until smp_clk runs again,
which holds the APB bus.

APB accesses
------------

The pclk registers (ENABLE to CLUTTER_WEIGHT, COMMIT, STATUS, DROP_COUNT and SWEEP_ERRORS)
are always available. The smp-side accesses (SMP_STATUS, a REF_CTRL write and the
reference memories) need smp_clk running and the smp side out of reset, and otherwise are refused in
the first access cycle with PSLVERR, read data 0 and no effect.

=====================================  ==========================================================
smp side                               smp-side access
=====================================  ==========================================================
running                                handshake with smp_clk, pready low for typically 8 to 10
                                       pclk cycles
stop pending, stopped                  PSLVERR once the stop level has reached pclk. An access
                                       already in flight completes normally before the gate
                                       closes.
in reset (smp_rst_n)                   PSLVERR once the reset has reached pclk. An access in
                                       flight is ended with PSLVERR.
=====================================  ==========================================================

STATUS shows the smp side as the pclk side sees it: bit 1 stop pending, bit 2 stopped and
bit 3 smp side in reset. After presetn it reads stopped until the levels from smp_clk have
arrived, so that no smp-side access starts early. During a stop DROP_COUNT and SWEEP_ERRORS
keep their last values.

COMMIT is a pclk register and is accepted during a stop as at any other time. A commit in
flight counts as a busy bridge, so the gate closes only after the smp side has loaded the
committed bank, and a COMMIT written while the stop is still pending delays stop_ack in the
same way unless the gate closes first. A COMMIT written once the gate has closed reaches
smp_clk after the restart, and STATUS bit 0 reads 1 until then. A second COMMIT meanwhile
gets PSLVERR, as for any commit while one is in flight.

vclk stall
----------

vclk may stop at any time without notice. The FIFO reader then freezes with vid_data,
vid_valid, vid_first and vid_last held, and the writer on smp_clk goes on writing until the
32-word FIFO is full. Because the writer produces at most one word every two smp_clk cycles,
an empty FIFO fills no sooner than 64 smp_clk cycles (0.8 us) into a stall, and a stall
that ends before the FIFO is full costs nothing.

A word that finds the FIFO full cuts its sweep. The writer discards the rest of that sweep
and every later sweep until it can write a sweep's first word, and counts each sweep that
was not delivered whole in DROP_COUNT (16 bits, wrapping). When vclk runs again, the reader
delivers the words already in the FIFO, discards the cut sweep's words up to the next
vid_first, and delivery resumes with the next whole sweep. A sweep that ends with vid_last
was delivered whole. DROP_COUNT reaches pclk through a held value behind a synchronized
toggle, so a read shows a new count a few pclk cycles after the cut.
