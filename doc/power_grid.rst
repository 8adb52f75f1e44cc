Power grid
==========

The grid carries VDD and VSS from the bumps down to the cell rails. The
bumps sit on a 50 um pitch at x = 25 + 50i and y = 25 + 50j um from the
die's south-west corner, with VDD where i + j is even. Each bump is a 20 um
pad. Only pads that lie wholly on the die are used.

Target
------

Static drop must stay within 3% per rail at 1.25 times the peak workload's
power. Drop is linear in current, so we hold it to 2.4% at the workload's own
power, which is 16.8 mV of the 0.7 V typical supply. The workload draws
about 60 mW, 38 mW of it in the macros (2.5 mW for each 256-word macro and
1 mW for each smaller one). These power figures rest on the assumed SRAM
power and are estimates.

On the planned 148 x 197 um die six pads of each rail fit, so a VDD bump
carries about 14 mA and the path from a bump to the farthest rail may have
about 1.2 ohm. The die of the first netlist (183 x 243 um) fits eight VDD and
seven VSS pads, which lowers the current per bump to about 11 mA. We design
for the planned die. The die as built, 155.844 x 206.550 um, holds the same
twelve pads, six of each rail.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, 2.16 um over the macros
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps, also over both macro rows
   * - M8
     - horizontal
     - 1.6
     - 6.25
     - mesh, a VDD and VSS pair centred on every bump row
   * - M9
     - vertical
     - 1.6
     - 6.25
     - mesh, a VDD and VSS pair centred on every bump column

The meshes repeat eight times in each 50 um bump pitch, so every pad lies over
three straps of its own net on M9. Each pad feeds those straps at points 2 um
apart along them (flow/bumps.py writes the list for the sign-off
configuration). Vias between M6 and M7 use a cut pitch of 0.078 um and
between M8 and M9 one of 0.114 um, as the kit's spacing rules need. The
platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3
kohm/um for them.

Drop budget
-----------

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget (mV)
     - estimate (mV)
   * - M8 and M9, from the pad to the farthest point
     - 9.0
     - 4.4 to 8.8
   * - M5, M6 and M7 straps
     - 3.0
     - under 1
   * - rails and vias down to M1
     - 2.0
     - under 0.5
   * - macro supply stripes and their M5 straps
     - 1.0
     - under 0.5
   * - margin
     - 1.8
     -
   * - total
     - 16.8
     -

The mesh dominates. M9 has about 0.4 ohm a square, so a mesh of one net with
1.6 um straps every 6.25 um has an effective sheet resistance of
0.4 x 6.25 / 1.6 = 1.56 ohm a square in its direction. Current spreading from
a 20 um pad to the middle between bumps of the same net (about 35 um away)
drops about I x R / (2 pi) x ln(35 / 10) = 4.4 mV at 14 mA. A pad on the die
edge feeds only a half plane and drops about twice that, which sets the
budget.

Below the mesh the current is spread thin. The logic draws about
1.5 uA/um2 (22 mW over about 21,000 um2), so a 5.4 um segment of an M5 or M6
strap drops about 0.1 mV, and a 10.8 um segment of M7 about 0.2 mV. M1 and M2
in parallel have about 28 ohm/um and are fed every 5.4 um, which drops under
0.1 mV. A 256-word macro draws 3.6 mA through its 56 M4 stripes of each net.
The dense M5 straps over it cross every stripe at least four times, so several
hundred via stacks share that current.

Sign-off result
---------------

Sign-off solves the grid with the feed points that flow/bumps.py writes, at
the workload's power at TT. Run s5, the release run on layout r6, read
1.64% (11.5 mV) on VSS at lock bank 7's macro in the south-east corner and
1.10% (7.7 mV) on VDD at a context macro in the north-east, against the
2.4% target, with 70.0 mW in all, 38.1 mW of it in the macros. Runs s2 to
s4 read the same 1.64%. The budget above holds with room to spare.

The macros draw the power that the requirements assume, which sign-off adds
to each instance. The kit's macro views carry placeholder power of their own
(1.3 pJ an edge on every clock pin, about 3 mW for a 256-word macro and
6 mW for a register file), so sign-off reads copies of them with the same
timing and no power. With the placeholder left in, the macros came to
100 mW and the drop to 3.07% on VDD and 4.11% on VSS (run s1), worst at the
two register files in the west corners. These figures rest on the assumed
SRAM power and are estimates.
