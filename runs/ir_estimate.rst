Static IR estimate on the first placed floorplan
================================================

``make ir_estimate`` ran on the placed design of the synthesized netlist
(``BANKS`` = 8, 81,912 cells). The estimate solves the grid of each rail with
one pad-sized source (20 um square) at the centre of every bump of that rail,
12 for VDD and 12 for VSS. All figures are estimates, since the SRAM power is
an assumption and no clock tree exists yet.

Assumptions
-----------

- Typical corner, 0.70 V.
- Virus activity: 0.4 transitions a cycle on every net and 0.5 at the inputs.
  That gives 94 mW of standard-cell power, near the 100 mW that the plan
  estimates for the virus vectors.
- Each 256x128 counts 10.1 mW and each 256x34 5.7 mW, which is the placeholder
  Liberty's own power at full activity (4.1 and 3.7 mW) plus the stated 6 and
  2 mW. This is the larger of the two counts in the plan, 207 mW for the 24
  SRAMs.
- Before the tree is built each clock gate drives its whole gated net. The
  switching power of that net (6.5 mW in all) is spread over the gate's
  register loads, where the tree's buffers will stand.
- Sheet resistances are the ones that sign-off takes for ASAP7, whose
  technology LEF states none (M5 0.463, M7 0.401, M8 and M9 0.401 ohm a
  square, V8 6.3 ohm a cut).

Results
-------

The limit is 3% at 1.2 times virus power, which is 2.5% at virus power.

::

   Net              : VDD
   Total power      : 3.00e-01 W
   Worstcase IR drop: 1.22e-02 V
   Percentage drop  : 1.74 %
   Net              : VSS
   Total power      : 3.00e-01 W
   Worstcase IR drop: 1.48e-02 V
   Percentage drop  : 2.12 %

The worst drop on both rails is at the east 256x128 of the outer tiles (bank
7 on VDD, bank 3 on VSS), which stand in the 49 um east of the last bump
column. The north edge, 42 um beyond the last bump row, comes next at 1.71%
on VDD.

How the grid got there
----------------------

The first runs used an earlier netlist of the same RTL (86,217 cells, no
SLVT). With all of each gated net's power in its clock gate, the eight gates
in the spine read as point loads of 0.66 mW each on one M1 rail, and the drop
there was 8.6%. That is an artefact of the unbuilt tree, and spreading the
power over the loads removed it. The macro grids then had M5 straps only at
the core's 5.4 um pitch, three pairs over each 256x128. The SRAM grids then got
their own M5 straps at 2.64 um, which keeps every strap on the SRAM's M4 supply
pins, and the VSS drop at the east SRAMs fell by 0.2 points.

=================================================  ========  ==========  ==========
run                                                power     VDD drop    VSS drop
=================================================  ========  ==========  ==========
earlier netlist, gated nets in the gates           286 mW    8.61%       8.35%
earlier netlist, gated nets spread                 286 mW    1.92%       2.40%
earlier netlist, SRAM M5 at 2.64 um                286 mW    1.90%       2.19%
earlier netlist, cell activity 0.3 to 0.4          301 mW    1.96%       2.24%
synthesized netlist                                300 mW    1.74%       2.12%
=================================================  ========  ==========  ==========

Not checked
-----------

- Clock tree power and its placement. The tree adds buffers in the tile
  columns, which switch every cycle, and may take most of the remaining margin
  of 0.4 points on VSS.
- Activity from the ``+test=virus`` run, which sign-off uses in place of the
  flat activity above.
- Current density, which the kit does not limit.
- The generated SRAM power view without internal power, which would lower the
  SRAM load to 112 mW plus leakage.
