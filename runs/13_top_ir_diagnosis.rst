=========================
13 Top IR drop, diagnosis
=========================

The top's static IR drop at workload power missed its 1.8% share on both rails in the full
sign-off of run top-branch (runs/10): VDD 2.31% (16.1 mV at ``wire6988``, (232.74, 91.53) um)
and VSS 9.06% (63.4 mV at ``load_slew2826``, (175.12, 191.16) um). This record traces the
VSS miss to one missing connection and measures grid changes on copies of the routed
database. None of the changes is in the flow yet.

Cause
=====

In the VSS voltage map only the M1 rail at y = 191.16 um is bad, from 5.7 to 63.4 mV across its
578 pins. The next VSS rail, at y = 191.70 um, reads 8.1 mV at most. Along the bad rail the drop
rises between the engine channels and peaks over the lower row's second engine. The via stacks
from M2 to M5 on each followpin rail show why:

.. list-table::
   :header-rows: 1

   * - Rail
     - M2 to M5 via stacks
   * - VSS at y = 191.16 um
     - 9, all in the three channels
   * - VDD at y = 191.43 um
     - 217
   * - VSS at y = 191.70 um
     - 217

The lower engines are mirrored about X and end at y = 189.12 um, and their 2 um grid halo ends
at 191.12 um. The engine edges lie off the 0.27 um row grid, so the first spine row starts at
191.16 um, and its VSS rail lies 0.04 um outside the halo. The grid generator made no via from
that rail to the M5 straps and stopped the straps at the next rail (``VSS M5 175.320 191.677
175.440 257.063``). Everything above the rails is symmetric between the nets: straps on M7, M8
and M9, 402 VDD and 441 VSS via arrays from M6 to M7 over the second engine, and feed points at
every bump near the hotspot.

Trials
======

Each trial rebuilt the top grid on a copy of the routed database and ran the drop analysis that
sign-off writes, with the same powers, resistances and 399 mW. With the unchanged grid it gave
VDD 16.1 mV exactly, as sign-off did.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD at engine pins, south strip
   * - As routed (runs/10)
     - 16.1 mV, 2.31%
     - 63.4 mV, 9.06%
     - 12.6, 12.9 mV
   * - Engine halo 1.9 um above and below
     - 16.1 mV, 2.31%
     - 14.0 mV, 1.99%
     - 12.6, 12.9 mV
   * - Halo, and eight M8 and M9 pairs per bump pitch in place of four
     - 11.5 mV, 1.65%
     - not run
     - 7.0, 7.4 mV
   * - Halo, eight pairs, and feed points on every strap of the net under each 16 um pad
     - 10.5 mV, 1.50%
     - 7.4 mV, 1.05%
     - 5.7, 6.2 mV

The halo fix adds 208 via stacks on the VSS rail and nothing else. VDD does not move with it,
and its worst point stays at two clock buffers (``wire6988`` and ``wire6983``) on the west edge
of a lower-row channel, about 1 um of M1 and M2 rail away from the nearest M5 strap. With all
three changes both rails pass with about 0.3 to 0.75 points of margin. An M7 pair down each
channel made VDD worse at the engine pins (9.1 against 7.0 mV), because it cost seven M7 straps
of each net; why it did was not found.

Not checked
===========

The trial grids were built on the routed placement and have had no DRC, LVS or routing check,
and the new M3 and M4 via pads of the first spine row may meet signal wires. The change belongs
to the floorplan stage, so the top must be run again from its floorplan, with the bump feed
points regenerated (``make top-power-sources``), before sign-off can judge it. Current density
and the rule inside the grid generator that dropped the vias were not examined.
