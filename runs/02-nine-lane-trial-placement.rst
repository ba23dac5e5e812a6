==========================================
Run 02: nine-lane trial placement, A and B
==========================================

Before the lane count was chosen, the nine-lane netlist (ten 256x32 SRAMs,
137.5 MHz) was placed in both revisions to try the floorplan, grid, scan and
constraint scripts at full size. The outline was 1,720.32 x 2,060.10 um of
core with a 640.32 x 461.16 um notch (545 rows). The RTL changed between the
two runs, so A and B here are not one netlist. Four threads each.

========================================= ================= =================
figure                                    revision A        revision B
========================================= ================= =================
utilization over the L-shaped core        48.3%             53.3%
density over placeable area               57.8%             65.0%
setup at slow, WNS / TNS (ns)             -0.625 / -63.3    -0.795 / -56.4
setup at fast, WNS (ns)                   +2.45             +2.25
hold (ideal clocks)                       met               met
trial global route, overflow              0                 133
========================================= ================= =================

What we learned, and what followed:

- The plan's allowance of 20% over the synthesized area was spent before the
  clock tree. Placement added 24%: scan flops 11%, tie cells for flops without
  reset and for the BIST pins 7%, buffers 5%, repair 1%. The outline is since
  sized from the placed area.
- Without timing repair at placement the slow WNS was -7.5 ns, from weak fanout
  trees. With one repair the limits were the lane update products (about
  5.6 ns of logic and up to 1.35 ns of wire, since timing-driven placement is
  off with scan flops on this kit), the feedback lane's coefficient paths and
  the slicer step.
- Scan replacement after the constraints were loaded widened the crossing
  exceptions to every core path. It now runs on the netlist before the
  constraints are read, and a flow check compares each stage's constraints
  with the source.
- The flow's macro placer stopped (MPL-0065) with every macro fixed, so the
  floorplan script places the macros and that stage is skipped.
- Revision B's 133 overflows lay at the east column's edge under the new notch
  floor.
- A first static IR estimate in OpenROAD (activity 0.2, 0.46 W) gave 5.5% on
  VDD and 4.9% on VSS worst case, in small clusters, against 3%. Not yet
  judged by sign-off.

Revision A placed, nine lanes:

.. image:: images/nine_lanes_placed_a.png

Revision B placed, nine lanes:

.. image:: images/nine_lanes_placed_b.png
