======================================
Run 01: first synthesis and lane count
======================================

The first synthesis of the full RTL (commit 6f957eb) was made at both lane
counts to choose between them. Both used the same flow settings: Yosys 0.69 in
OpenROAD-flow-scripts, ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, the slow
corner Liberty, flat. The ABC clock was the lane count's own period, 7272.7 ps
at nine lanes and 8510.6 ps at six. Logic cells are the ``size`` figure of
``signoff run --only size``, which leaves out buffers and ties.

=================== =========== =========== =========== ============== =========
LANES               logic cells synth cells registers   area (um2)     SRAMs
=================== =========== =========== =========== ============== =========
9 (137.5 MHz)       71,201      145,861     6,642       2,838,520      10 x 256
6 (117.5 MHz)       54,991      113,264     5,232       2,450,433      6 x 512, 1 x 256
=================== =========== =========== =========== ============== =========

The estimate is 31,000 cells. Nine lanes are 40,201 over it and six lanes
24,991, so six lanes is the nearer and is built. Both counts are well above the
estimate. The registers match the plan (about 6,700 scan flops at nine lanes),
and the combinational logic is about twice the plan's figure. About half of the
synthesized cells are buffers that ABC adds for delay, which the floorplan
step removes.

What the choice changes, each in the specification and in signoff/pending:

- The core clock is 117.5 MHz (8.5106 ns), so the locked clk_core period of
  7.2727 ns in func no longer describes the design.
- A symbol takes 12 cycles, against the locked goal of 8.
- The banks are the 512-word macro (685.49 x 219.77 um), seven SRAMs in all.
- The schedule has a one-slot delay and three stages fewer, reviewed as R14 to
  R18 before its RTL was written.

Not run: placement of the nine-lane netlist beyond a trial of the floorplan
scripts, and any timing of it.
