Static IR drop at the SoC feed points
=====================================

The first full pass (runs/08_first_full_pass.rst) reported 0.076% of static drop on VPWR.
signoff's ir check feeds a net over its block pins on their highest layer, and flow/3_pdn.tcl
had made every met5 strap a pin along its whole length (`define_pdn_grid -pins met5`). The
grid was therefore fed over 3.3 mm of every strap, which no SoC connection does.

Where the SoC meets the block
-----------------------------

Our met5 straps run west to east, the preferred direction of met5 in sky130, across the whole
die at a 55.2 um pitch. The block owns met5 over its area, so the SoC grid cannot pass over it
on met5. Its met5 straps stop at our west and east edges and abut the ends of ours. The north
and south edges are taken by the SRAM rows, and our met4 straps cover only the standard-cell
area, so met4 does not reach those edges as a continuous strap and is no candidate.

The fix drops `-pins met5`. pdngen still draws a 1.6 um long piece at each end of a strap that
is extended to the boundary and makes it a pin, so the supply pins are now only these end
pieces on the west and east edges: 39 VPWR straps and 40 VGND straps, each with a pin at both
ends (78 and 80 pin shapes).

Measurement
-----------

The final database of the first full pass (build of commit 7ce0975) was copied, and its
full-length supply pin boxes were removed with a scratch OpenROAD script. The 158 pin boxes
left equal, box for box, those of a 3_pdn.odb rebuilt by the new flow/3_pdn.tcl from the same
floorplan database. `signoff run signoff/atsugi_pc.toml -j 4 --only power,ir` then ran on it.
Power came out at 200.7 mW at tt_025C_1v80 (101.7 mW in the SRAMs, with 6 mW added per
macro), as in the full pass. The check now reads::

    PASS  ir           2 of 2 items passed, 635 s
            note: static, with ideal supplies: VPWR over its 78 pin shapes on met5; VGND over its 80 pin shapes on met5
    drop/VPWR  0.70178 % (at most 3), 12.6 mV at clk_entry_0 (1646.8, 1117.92)
    drop/VGND  0.68211 % (at most 3), 12.3 mV at gated_clk_level0_delay_2_0 (1642.66, 1115.2)

=======  ==============================  ==============================
rail     fed along every met5 strap      fed at the strap ends only
=======  ==============================  ==============================
VPWR     0.076% (1.37 mV)                0.702% (12.6 mV)
VGND     0.074% (1.32 mV)                0.682% (12.3 mV)
limit    3%                              3%
=======  ==============================  ==============================

The worst point lies at the die centre, halfway between the two feed edges, as expected. A
hand check agrees. 111 mA over 39 straps is 2.85 mA a strap, and a 3.2 um met5 strap of
3,327 um has 29.6 ohm at 0.0285 ohm per square. A strap fed at both ends with an even load
drops I R / 8 = 10.5 mV at its centre, and met4, met1 and the vias add the rest.

At 0.70% against 3% the grid needs no change, so the strap pitch and widths stay as they are.
`signoff run --only grid` on the same database passed 7 of 7 items, so each net still has
block pins and passes check_power_grid.

Not checked
-----------

- Current density, which signoff does not judge. The largest currents are 4.87 mA on met5
  and 4.65 mA through the met4 to met5 via stack at (143.05, 286.88), on the supply pins at
  the west side of u_inbuf_b, with 4.79 and 4.57 mA at the east side of u_clutter_odd. One
  via4 cut is rated 2.49 mA, and the number of cuts there was not counted.
- The SoC grid up to our pins, which the check takes as ideal supplies.
- SRAM power, which is the Liberty figure plus the 6 mW per macro of the limits.
- No stage after 3_pdn was run with the new pins. Placement, routing, the hand-off LEF and
  the rest of the sign-off (LVS and the floorplan check's pin layers among them) come with
  the next full run.
