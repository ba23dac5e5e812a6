======================
Floorplan and clocking
======================

kowari-dfe is one flat block with seven SRAMs: the receive ring and one
coefficient bank for each of the six lanes. The floorplan follows the data
flow. Each bank's read data is captured next to its pins, the lane sums travel
to a combiner in the middle of the block, and the error travels back out to
every lane. We therefore stand the SRAMs in two columns along the west and
east edges, face them onto logic channels, and keep a spine of logic between
the columns for the combiner, the sequencer, the registers and the lanes'
arithmetic. The core is an L: its northeast corner is notched out for the
neighbouring aligner, and the reference and header pins face the aligner
across the notch floor.

The floorplan is drawn by ``flow/floorplan.tcl`` from one input, the
revision (``FLOORPLAN_REVISION``, ``a`` or ``b``). All sizes below are in
micrometres. Rows are 3.78 um high and sites 0.48 um wide, and every edge of
the outline lies on that grid.

Outline
=======

The outline is set from the final cell area of the frozen RTL: run 10 ended
its detailed routing with 939,433 um2 of standard cells. At 50% of the free
area (the L-shaped core less the SRAM footprints), with the height of 473 rows
and the notch of earlier runs kept:

.. code-block:: text

   free area = 939,433 um2 / 0.5                        = 1,878,866 um2
   SRAMs     = 702.83 x 136.97 + 6 x 685.49 x 219.77   = 1,000,168 um2
   notch     = 640.32 x 461.16                          =   295,290 um2
   width     = (free area + SRAMs + notch) / 1,787.94   = 1,775.41 um

The width rounds up to 3,699 sites (1,775.52 um), which gives 1,879,066 um2
of free area. Earlier outlines were 3,584 sites (the synthesized area plus
20%, spent before the tree) and 3,784 sites (runs 06 and 10, 48.1%).

Run 18, the release run, ended with 945,524 um2 of cells in revision A,
50.3% of the free area, and 945,370 um2 in revision B, 55.3%.

Run 15 ended with 944,678 um2 of cells in revision A, 50.3% of the free area.
Placement left 871,181 um2 (46.4%). The clock tree and its hold buffers added
about 62,000 um2, and the repairs on the global routes and the three ECO
rounds about 11,000 um2 more, mostly buffers on the nets that run between the
two west channels and hold buffers on sample lane 1's scan paths. Revision B
ended with 941,029 um2, 55.0% of its free area.

=================== =================== ===================
item                revision A          revision B
=================== =================== ===================
die (bounding box)  1,794.72 x 1,810.62 1,794.72 x 1,810.62
core (bounding box) 1,775.52 x 1,787.94 1,775.52 x 1,787.94
notch (core)        640.32 x 461.16     640.32 x 725.76
notch floor (die y) 1,349.46            1,084.86
free area           1,879,066 um2       1,709,637 um2
utilization target  50%                 55%
=================== =================== ===================

The die is the core with a margin of 9.60 um (20 sites) on the sides and
11.34 um (3 rows) at the bottom and top, and along both edges of the notch.
Its bounding box is 3,249,556 um2.

We draw the L as a polygon die. OpenROAD here initializes a floorplan from a
polygon (``initialize_floorplan -die_area`` and ``-core_area`` with six
corners each): it creates rows only inside the L, a hard placement blockage
over the notch and a routing obstruction on every layer over the notch, and
the DEF carries a six-corner ``DIEAREA``. The flow's automatic pin placer
stops on a polygon die, so the floorplan script draws every pin itself.

SRAM columns
============

The ring (``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um) and the
banks (``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 x 219.77 um) have every
signal pin on their bottom edge. A mirrored macro (MX) has its pins on top.

========= ================================ ====== ========= ===========
column    SRAM                             orient x (die)   y (die)
========= ================================ ====== ========= ===========
west      ring (u_ring)                    MX     9.60      11.34
west      sample lane 0                    R0     9.60      634.14
west      sample lane 1                    MX     9.60      873.91
west      symbol lane 3 (feedback)         R0     9.60      1,579.51
east      symbol lane 0 (replica)          MX     1,099.63  11.34
east      symbol lane 1 (replica)          MX     1,099.63  368.73
east      symbol lane 2 (both)             MX     1,099.63  726.12
========= ================================ ====== ========= ===========

Both columns stand on the south edge, flush with the west and east core
edges. Rows behind a macro reach its pins only around the column, since no
vertical layer crosses an SRAM. So the west column fills the core's height in
two face-to-face pairs, the lower macro mirrored and the upper one upright,
and its two channels share the rows that the four macros and the 20 um gap
between the pairs leave, 485.83 um each. The east column gives each bank a
channel of its own: all three banks are mirrored, and the gaps are set so
that the three channels hold the same rows below the revision B floor,
87.62 um each (22, 22 and 23 whole rows). In revision A the top channel runs
on to the notch floor.

The lanes follow the data flow:

- The ring and sample lane 0 share the lowest west channel, beside the sample
  pins. The ring's write side and read pointer sit there, and lane 0 takes the
  ring's sample pairs.
- Sample lane 1 stands back to back with lane 0, which feeds its sample line,
  and shares the upper west channel with symbol lane 3.
- Symbol lanes 0, 1 and 2 face their own channels in the east column, in the
  order of the reference line. Symbol lane 2 holds replica and feedback taps
  and the b1 tap, and its channel lies under the reference pins.

The spine between the columns is 387.20 um wide (from the ring's east edge at
712.43 um to the east column at 1,099.63 um) and runs the full height. Every
channel opens onto it.

Runs 06 and 10 had symbol lanes 0 and 1 face one 160 um channel together
(80 um of rows), and symbol lane 2 face all 448 um of rows under the notch
floor. The placer spread lanes 0 and 1 over both sides of lane 2's bank, so
their write-back nets ran round it (0.26 to 0.29 pF), which cost 3.04 ns of
setup at sign-off.

Area by lane
------------

The table sets each lane's final area (synthesized area by unit, with
combinational cells counted to the unit of the registers they feed, times
1.333 for scan, ties, tree and repair, the ratio of run 10) against the rows
that reach its bank's pins without crossing a column, at a density of 65%.
Only whole rows between keep-outs count.

================== ========== ================ ========== ========== ==========
lane (channel)     final um2  own rows         own um2    borrowed   spine um2
================== ========== ================ ========== ========== ==========
symbol 0 (C0)      66,754     22 x 685.49 um   57,005     29,701     45,694
symbol 1 (C1)      66,006     22 x 685.49 um   57,005     28,953     44,543
symbol 2 (C2), A   71,521     93 x 685.49 um   240,977    none       none
symbol 2 (C2), B   71,521     23 x 685.49 um   59,596     32,784     50,437
sample 0 and ring  184,909    107 x 702.83 um  284,267    135        208
sample 1, symbol 3 248,111    107 x 702.83 um  284,267    63,337     97,442
================== ========== ================ ========== ========== ==========

Borrowed cells are those that do not fit their channel at 65%, and the last
column is the spine area they need. The spine itself holds the combiner
(229,948 um2), the sequencer, the ring's read side and the register port,
302,132 um2 in all. Its 682,425 um2 of rows then stand at 60.3% in revision A
and 63.9% in revision B, and the whole block's density over placeable area at
57.5% and 64.2%, against the placer's target of 72%.

Halos
-----

Each SRAM has a hard placement keep-out of 40 um on its pin edge and 10 um on
its back and sides, clipped to the core, and every channel keeps at least
80 um of rows between the keep-outs for the bank's address, data and
read-capture registers and for the tie cells of the BIST pins. The keep-outs
cover the SRAMs themselves, so no standard cell lies over an SRAM. The rows
outside the keep-outs give 1,632,658 um2 of placeable area in revision A
(run 11).

Power grid
==========

``flow/pdn.tcl`` builds two grids on VDD and VSS. The SRAMs' VDD! and
VDDARRAY! join VDD, and VSS! joins VSS.

- Core grid: Metal1 rails (0.44 um) along every row, and TopMetal1 straps of
  4 um, VDD and VSS 6 um apart, every 60 um across the whole core. The
  TopMetal1 straps are the block's supply pins. TopMetal2 is left to the level
  above. The via stack from each rail to a strap lands a pad as wide as the
  strap on Metal2 to Metal5, and a third of run 06's router violations lay on
  those pads. Straps of 1.8 um left the SRAM grid without a via to TopMetal1
  (run 08), so the wide straps stay for now.
- SRAM grid, on every macro master in the netlist: the SRAMs bring their
  supplies up on Metal4 stripes. Metal5 straps of 2 um, VDD and VSS 2 um
  apart, every 12 um run across each SRAM, joined to the Metal4 stripes below
  and to the TopMetal1 straps above.

Metal5 over the SRAMs is the only metal that crosses a column, so no signal
crosses a column vertically, and horizontal signals over a column share
Metal5 with the straps.

OpenROAD's own analysis of the nine-lane placement, with an input activity of
0.2 (0.46 W at the slow corner), gave an average drop of 0.1% and a worst of
5.5% on VDD and 4.9% on VSS, in a few clusters of 24 cells; 661 cells lay over
1%. These are estimates. The sign-off figure comes from the workload and
feeds the net over the TopMetal1 pins: 0.16% on VDD and 0.13% on VSS at the
workload's power, with the 4 um straps of run 06.

Pins
====

Pins are 0.20 um wide and 0.72 um long, drawn inside the die from its edge:
Metal3 on the west edge, four tracks (1.68 um) apart, and Metal2 on the south
edge and the notch floor, four tracks (1.92 um) apart.

=============================================== =========== ======================================
pins                                            edge        place
=============================================== =========== ======================================
smp_valid, smp_data[0..31], clk_smp, rst_smp_n  west        centred 80 um above the ring
scan_en, scan_mode, scan_in, scan_out           west        centred on the ring's channel
reg_req, reg_we, reg_addr, reg_wdata, reg_ack,  west        centred on the upper west channel
reg_rdata
out_sym[0..19], out_dec, out_valid,             south       centred under the spine
rst_core_n, clk_core
ref_valid, ref_sym, ref_ready, hdr_valid,       notch floor from 20 um east of the notch corner
hdr_remote, hdr_ready
=============================================== =========== ======================================

Clocking
========

clk_core (117.5 MHz) enters at the south edge under the spine and fans out
along the spine and into every channel. The six lane clock gates (``sg13g2_slgcp_1`` in ``dfe_clock_gate``)
sit with their lanes, and their test enable is scan_en. clk_smp (40 MHz)
enters on the west edge beside the sample pins and serves only the ring's
write side, which sits around the ring's channel. The two clocks are
asynchronous. Their crossings (Gray pointers, armed, overflow) and the
asynchronous inputs (reg_req with its held data, and both resets) are bounded
by set_max_delay of 7.0 ns without clock latency, and their hold checks are
removed. The flow constraints (``constraints/kowari_dfe.sdc``) leave scan_en
and scan_mode free, so that shift paths get hold repair. The sign-off modes
hold them low (``func.sdc``) or high (``shift.sdc``, both clocks at 40 ns).

The platform lists ``sg13g2_slgcp_1`` as dont-use, and we keep it so: the flow
never picks it, and the instances from the RTL stay as they are. Because the
gate has only that one drive strength, the tree step moves the root buffer
of each gated tree next to its gate once the tree is built. In run 11 the
tree builder had left sample lane 1's root buffer 548 um away, and the gate's
weak drive on that wire made the lane's clock 0.3 ns late on the global
routes.

The SRAMs' clock pins are taken off the tree before it is built and joined
to the nearest register leaf of their own clock or clock gate afterwards, so
that each bank is clocked with the registers around it
(``flow/cts_sram_pins.tcl``, ``flow/cts.tcl``).

Scan
====

``flow/scan.tcl`` swaps every flop for its scan twin on the synthesized
netlist, before the floorplan and its power grid (scan_replace fails on this
kit once the grid exists), and ties every scan enable to scan_en. It reads
the netlist without constraints: the constraints name the synchronizers'
first-stage pins, and an exception that names pins of a replaced flop is
written back without them, which widens it to every path from its clock.

``flow/scan_stitch.tcl`` stitches the seven chains once global placement has
spread the cells. Chain 6 takes every clk_smp flop (74). Chains 0 to 5 split
the 5,281 clk_core flops evenly (880 or 881 each, run 37) along a serpentine
through bands of 60 um, so that each chain stays in one part of the core. No
chain ends on a synchronizer's first stage. The scan outputs, tied low in the
RTL, are driven from the last flop of each chain through a port buffer.

Placement
=========

Global placement is routability-driven at a target density of 0.72 and
timing-driven. Earlier runs kept it off, after it failed on this kit with
scan flops in an older flow; on run 11's netlist it ran through, and read
+0.30 ns of setup at placement against +0.13 ns without it, with 2% less wire
and no overflow in the trial global route. After detailed placement the flow
repairs setup once with ideal clocks; that database is the placed one
(``3_place.odb``). Every step that adds cells joins them to the supply
nets at once.

Bank port registers
-------------------

Before global placement, the registers on each SRAM's enables, addresses and
write data, and those that capture its read data, are placed in the first
eight rows in front of its pins, each as near its pin's x as the row allows,
and fixed (``flow/bank_ports.tcl``). That is 84 registers for each bank and
80 for the ring. The placer then builds each lane's logic around them. They
are released after global placement, so that the later repairs may still size
them. Run 15 left them to the placer, which put sample lane 0's write enable
510 um from its bank. A placement region for the same registers made the
placer diverge twice (runs 09 and 14), so they are fixed cells instead.

Error broadcast
---------------

The combiner's scaled errors (error_ff to the sample lanes, error_replica and
error_feedback to the symbol lanes) reach every lane each symbol, and each of
the 194 nets is rebuilt after global placement as a planned tree
(``flow/error_tree.tcl``). A root buffer beside the register drives the wire
to the lanes. Each lane's loads are grouped along their longer extent into
groups of at most eight, for the kit's fanout limit, and each group gets a
branch buffer at its entry, the point of the group nearest the register. A
lane with a single load, as each symbol lane has, takes it on the root's
wire. The combiner's own loads stay on the register. Every buffer of the tree
is sized up from buf_4 until its loads see at most 0.25 ns of slew at the slow
corner, on the placement estimate and again on the global routes. The repair
commands may still change the tree where timing needs it.

Cells and margins of the repairs
--------------------------------

Load, slew and setup repair never take buf_1, buf_2 or the delay cells, at
placement, after the tree, on the global routes and in the ECO; hold repair
alone takes them. Each of run 15's setup misses ran through a buf_1 or buf_2
that was sized on estimated wires and then drove 0.23 to 0.39 pF of routed
wire. Load and slew repair buffer with buf_4 alone, since given buf_8 and
buf_16 it took the large sizes for most buffers. Global placement's own
timing repair keeps the small buffers, since without them it took 3,447 buf_8
for 81,000 um2 more than run 15, but each small buffer that it leaves on a net
of 200 um or more is made a buf_4. The placed repair fixes setup alone: hold
with ideal clocks cost 31,000 um2 of buf_4 in a trial and is repaired after
the tree instead.

Load and slew are repaired with a margin that covers the step from the
estimated to the extracted wires. On run 15's final database of revision A,
for the 3,723 nets of 100 um or more, we compared each net's capacitance at
the slow corner in the extracted SPEF with the placement estimate and with
the global-route estimate of the same netlist:

=============== ===== ============================== ==============================
net length      nets  extracted / placement estimate extracted / global-route est.
=============== ===== ============================== ==============================
100 to 200 um   2,176 0.96 median, 1.10 at 90%       0.89 median, 1.07 at 90%
200 to 400 um   982   0.93 median, 1.12 at 90%       0.95 median, 1.39 at 90%
400 to 800 um   369   0.97 median, 1.95 at 90%       1.08 median, 1.44 at 90%
800 um or more  196   1.37 median, 1.79 at 90%       1.15 median, 1.43 at 90%
=============== ===== ============================== ==============================

The global routes left 366 and 194 of the long nets in the last two rows. A
margin of 50% on placement wires and 30% on the global routes covers the 90th
percentile of the long nets (1.95 and 1.44 times).

Wire estimates at every stage, and the extracted parasitics of the ECO and
the final report, take the sign-off corners' capacitance: the kit's nominal
figures times 1.12 at the slow corner and 0.88 at the fast one
(``flow/corner_rc.tcl``).

ECO rounds
----------

The routed database goes through three ECO rounds (``flow/eco.tcl``), each on
the parasitics extracted from its input. A round buffers every register
clock pin over 0.15 ns of slew at the slow corner with a clock buffer of its
own, splits each net over its slew or load limit near its far loads, repairs
setup and then hold, and routes the nets that it changed again. The lane
clock gates get no pin buffer: a buffer there delays the whole gated branch
of a lane, and in run 17 that cost revision B's first round 22 ps of hold.
A net whose extracted network leaves a pin out, although its layout is
connected, is routed again in the next round (run 17 had one, net15525).
Each round is extracted once more, and a round that leaves setup, hold, the
slew and load pins or the number of such nets worse than its input is not
kept.

``make report-lanes STAGE_ODB=...`` counts each lane's flops in its own
channel, in the spine and across a column, and lists the longest write-back,
read-capture and error-broadcast net of each lane. ``make image-lanes`` draws
the placed database with each lane's flops in a colour of its own.

Revision B
==========

The aligner takes a strip of 640.32 x 264.60 um (70 rows) along the whole
notch floor, 169,429 um2 or 9.0% of revision A's free area, which brings the
utilization to 54.95%. The netlist is revision A's once its chains are
stitched (``3_scan.v``, written from revision A's global placement), so both
revisions hold the same logic and the same chains; revision B removes no
buffer of it and stitches nothing. No SRAM or keep-out reaches the strip or
its 40 um band: the top of the east keep-outs lies at 985.90 um, 47.62 um
below the band. All seven SRAMs stay where they are. Pins on the west and
south edges keep their shapes, and the reference and header pins move down
to the new floor in the same order and at the same x. The logic that sat in
the strip is placed again.

The strip takes its area where the reference symbols meet the symbol lanes
(design review R8 and R9). On the final databases of run 13, from ``make
report-lanes`` and ``make report-endpoints`` (setup at slow, extracted
wires):

========================================== ============ ============
figure                                     revision A   revision B
========================================== ============ ============
density of symbol lane 2's rows (C2)       50.6%        58.7%
  (262,281 and 92,852 um2 of rows)
density of the other east channels         49.8, 72.8%  54.5, 62.0%
density of the west channels               66.2, 61.1%  68.9, 67.0%
from the reference and header inputs (ns)  +0.763       +0.707
to ref_ready and hdr_ready (ns)            +2.920       +2.716
into symbol lane 2 (ns)                    +0.866       +0.693
slicer step into the decision (ns)         +0.679       +1.246
========================================== ============ ============

Revision B packs symbol lane 2 and the reference registers into 87.6 um of
rows, where revision A had 352 um, and the paths there lose up to 0.17 ns,
but all keep their slack.

Revision B's remaining misses lie elsewhere, on sample lane 0. Its bank's
write controls (``bank_write_enable``, ``bank_write_addr``) are placed in the
upper west channel, next to the logic that computes them, about 510 um north
of the bank's pins at y = 634 um. The write-enable net then crosses sample
lane 1's bank and arrives at A_MEN and A_WEN with a slew of 0.65 ns against
the SRAM's 0.595 ns (run 15). The error broadcast to sample lane 1 runs from
the spine to the lower west channel through a buf_2 from placement and a
buf_1 from the first ECO round, on nets of 386 and 229 fF, whose slews of 1.2
and 1.4 ns leave the update products 0.243 ns short (run 15).
Revision A places them the same way (a write-back span of 563 um) and closes.
A region that held each bank's port flops in four rows just beyond its
keep-out was tried at global placement on run 14's revision B database: the
placer diverged at its first iteration (GPL-0304), as the channel fences of
run 09 had. The flow does not contain that region.

Run 17 fixed those registers in front of their banks and built the error
broadcast as a planned tree (Placement). Every bank's port nets are now at
most 113 um long, no SRAM input pin sees more than 0.30 ns, and revision B
meets setup by 0.198 ns at sign-off. What remains of revision B is one net of
sample lane 1's product adder, whose last gate sits in the upper west
channel and whose register stands 380 um south in the spine (2.55 ns of slew
against 2.51), and two of sample lane 1's register clock pins at 323 ps
against 150 ps at typical. The ECO's first round mended both but was not
kept for a hold miss of 7 ps (run 17). That miss came from clock buffers on
two lane clock gates, which the ECO no longer places (ECO rounds), and in run
18 the first round was kept with both items mended: revision B meets setup
by 0.182 ns and hold by 0.033 ns, with no pin over its slew limit.

Placed results
==============

Both revisions were placed in run 11, revision B from revision A's scan
netlist. Timing is read on the placed database with the slow corner's
capacitance, ideal clocks, the sign-off derates and a setup uncertainty of
3% (``make timing-place``).

========================================= ================= =================
figure                                    revision A        revision B
========================================= ================= =================
utilization over the L-shaped core        46.4%             50.8%
density over placeable area               53.4%             59.3%
setup at slow, WNS / TNS (ns)             -0.004 / -0.004   +0.089 / 0
setup at fast, WNS (ns)                   +3.36             +3.33
hold, WNS (ns)                            +0.003            +0.001
trial global route, overflow              0                 0
========================================= ================= =================

The paths that bind after the tree and on the global routes carry 6 to 7 ns
of logic each, and the worst of them run from the combiner to the east
lanes:

- the symbol lanes' write-back: rotation of the scaled error by the tap's
  code, rounding, the add to the held coefficient and saturation, in the
  cycle before ``bank_write_data``. For symbol lane 0 the combiner's error
  registers lie about 1 mm away (R27);
- the sample lanes' update products (``update_i_high_part``), whose error
  comes from the combiner's scaled error across the spine;
- the combiner's scaled errors (``scaled_ff_i``, ``scaled_feedback_i``).

Our first placement had both columns packed on the south edge with 160 um
channels, 590 um of rows above the west column, and symbol lane 2 facing
down. The placer filled the rows above each column with the logic of its top
bank, whose nets then had to cross symbol lanes 2 and 3, so the trial global
route left 9,787 overflows, 9,388 of them over those two macros. With the
west column at full height and symbol lane 2 facing up, the same netlist
routed without overflow.

Checks
======

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to these targets: utilization over the L-shaped core (within 10
points below and 1 point above the target at placement, since the tree and
repair come later), density over the placeable area against the placer's
target density, the keep-outs, the pin sides, the macro orientations and
channels, the scan flops and chains, the clock gates, the routing layers and
timing-driven placement. ``make ci-flow`` runs it on the legalized placement,
after ``flow/check_flow.tcl`` has held the global placement to its
constraints, macros and supplies.

``scripts/compare_revisions.tcl`` (``make compare-revisions``) holds revision
B's database to revision A's: the same die bounding box with a lower notch
floor, every pin's shapes, the floor pins' layer, x and order, every SRAM's
master, place and orientation, and no instance in revision B's notch.

Nine-lane derivative
====================

The derivative ``kowari_dfe9`` (specification, Nine-lane derivative) is
floorplanned by the same script, patched for ten 256x32 SRAMs
(``kowari_dfe9/flow.patch``). Its build runs in ``build/kowari_dfe9``, and
both revisions are built from it.

Outline
-------

The outline is sized so that the final cells, spare cells included, come to
50% of the free area. The derivative's own placement (run 23) is the base,
grown by the cells that strengthening every weak buffer adds (run 24) and by
the release's step from placement to the end (871,181 to 945,524 um2), at 505
rows of height. The spare cells (below) are added at their placed area, which
the repairs do not change:

.. code-block:: text

   placed     = 1,097,035 + 4,239 x 7.26 + 171 x 5.44      = 1,128,731 um2
   final area = 1,128,731 um2 x 945,524 / 871,181          = 1,225,052 um2
   spares     = 90 clusters                                 =    25,801 um2
   free area  = (1,225,052 + 25,801) um2 / 0.5              = 2,501,706 um2
   SRAMs      = 10 x 702.83 x 136.97                        =   962,666 um2
   notch      = 640.32 x 461.16                             =   295,290 um2
   width      = (free area + SRAMs + notch) / 1,908.90     = 1,969.50 um

The width rounds up to 4,104 sites (1,969.92 um), 2,502,424 um2 of free
area, 52,227 um2 more than release 1.2's outline of 4,047 sites. The final
tile plan holds 92 clusters (26,374 um2), which puts the estimate at 50.0%.
Revision B's strip is 9% of the free area along the whole notch floor, 351.7
um of depth, rounded up to 94 rows (release 1.2: 92).

===================== ======================= =======================
item                  revision A              revision B
===================== ======================= =======================
die (bounding box)    1,989.12 x 1,931.58     1,989.12 x 1,931.58
die bounding box area 3,842,144 um2           3,842,144 um2
core (bounding box)   1,969.92 x 1,908.90     1,969.92 x 1,908.90
notch (core)          640.32 x 461.16         640.32 x 816.48
free area             2,502,424 um2           2,274,906 um2
utilization target    50%                     55%
===================== ======================= =======================

The margins are the release's.

SRAM columns
------------

========= ================================ ====== ========= =========
column    SRAM                             orient x (die)   y (die)
========= ================================ ====== ========= =========
west      symbol lane 4                    MX     9.60      11.34
west      symbol lane 5                    R0     9.60      497.33
west      ring                             MX     9.60      654.30
west      sample lane 0                    R0     9.60      1,140.29
west      sample lane 1                    MX     9.60      1,297.26
west      sample lane 2                    R0     9.60      1,783.25
east      symbol lane 3                    MX     1,276.69  11.34
east      symbol lane 2                    MX     1,276.69  286.94
east      symbol lane 1                    MX     1,276.69  562.54
east      symbol lane 0                    MX     1,276.69  838.14
========= ================================ ====== ========= =========

The west column holds three face-to-face pairs that share its height: the
feedback lanes 4 and 5 at the south, beside the combiner's b1 term, the ring
and sample lane 0 beside the sample pins, and sample lanes 1 and 2, which take
the sample line from lane 0. Each east bank faces a channel of its own, and
the four channels share the rows below revision B's notch floor, so that
revision B keeps every SRAM. Symbol lane 0 takes the reference first and
passes it down the column, so its bank stands at the top, with its channel
under the reference pins.

Revision A keeps the strip that revision B gives to the aligner free of cells
with a placement keep-out. Left open, it drew a third of symbol lane 1's
flops and its clock gate across symbol lane 0's bank, and the lane's nets and
gated clock then ran round the bank (run 22, -0.294 ns on the global routes).

The spine between the columns is 564.26 um wide and holds the combiner, the
sequencer, the register port and the ring's read side, and the logic that the
channels cannot hold.

Each lane's final area against the whole rows that reach its bank's pins
without crossing a column, at 65%, from run 23 (3,974 sites, east channels
three rows deeper than now). A lane's final area is its synthesized area
without ABC's buffers times 1.3465, that run's placed over synthesized area
(1.2406) times the release's growth to the end (1.0853). Borrowed cells are
those that do not fit the rows, and the spine needs the last column for them.

================== ========= ============= ======== ======== =======
lane (channel)     final um2 own rows      own um2  borrowed spine
                                                    um2      um2
================== ========= ============= ======== ======== =======
symbol 4 and 5     131,395   70 x 702.83   185,969  10,515   16,178
ring and sample 0  170,637   71 x 702.83   188,626  48,030   73,893
sample 1 and 2     325,694   70 x 702.83   185,969  204,814  315,099
symbol 3           61,888    24 x 702.83   63,761   20,444   31,452
symbol 2           62,318    24 x 702.83   63,761   20,873   32,113
symbol 1           61,847    23 x 702.83   61,104   22,129   34,045
symbol 0           62,345    24 x 702.83   63,761   20,900   32,154
================== ========= ============= ======== ======== =======

The spine's own logic (combiner, sequencer, register port, ring read side)
is 314,532 um2 at the end, on 919,823 um2 of rows, and with every borrowed
cell in it the spine stands at 72%. Sample lanes 1 and 2 take less than half
of their logic in their channel, so most of sample lane 2's flops sit at the
spine's north end (69% in run 25).

Placement
---------

The release's placement steps carry over: the bank port registers fixed in
front of their pins for global placement, the error broadcast built as a
planned tree with a branch for each of the nine lanes, and repairs without
weak buffers. Four steps are the derivative's own:

- Synthesis shares one gate on each error bit between the three sample
  lanes' error registers. The gate is copied for every further lane before
  global placement, so that each lane has its own load on the tree (run 22).
- Every buf_1 and buf_2 that global placement's own repair puts in becomes
  buf_4 (run 24), and not only those on nets of 200 um or more.
- The combiner's registers at both ends of the nine-input sum, the lane sums
  as they arrive and the final partial sum, are fixed together for global
  placement in the south of the spine, a quarter of the core's height up
  (run 25).
- Before setup repair on the legal placement, every register whose input
  misses by less than 0.5 ns, and whose output has at least 1.5 ns more
  slack, is moved onto the last gate of its input logic, with any buffer that
  placement put on that wire, and legalized (``flow/register_moves.tcl``).
  The long wire then lies on the output, where the time is. Registers at an
  SRAM pin stay where they are. Global placement had drawn such registers
  toward their loads (run 25). In run 28 it moved 148, among them the
  feedback and replica lanes' scaled errors and the sample lanes' update
  products, and took setup at placement from -0.104 to +0.065 ns.

The sample lanes 1 and 2 share the west column's northern channel, whose
rows hold about 186,000 um2 at 65% against their 326,000 um2 (the area table
above), so more than half of their logic, mostly the update and product
stages, stands in the spine's north end. Their paths then lie between the
channel and the spine, which is where their update products missed in run
25. The register moves above answer that at its cost, the wire from the
logic to its register, and we kept the west column's order of the plan.

Power grid
----------

The grid is the release's: Metal1 rails, 2 um Metal5 straps every 12 um over
each SRAM, and 4 um TopMetal1 straps every 60 um as the supply pins. The
derivative draws about 1.5 times the release's power, some 210 mW. OpenROAD's
static IR analysis on run 24's placement, with one activity on every net set
for 211 mW at the slow corner, gave a worst drop of 0.53% on VDD and 0.45% on
VSS, against 3% per rail. This is an estimate. With the activity of the
inputs propagated through the logic instead, a few spine buffers read far
more power than their size allows, and the worst cells read up to 23% (run
22), which we take to be a fault of that estimate, not of the grid.

Spare cells
-----------

The derivative's base carries spare cells, so that a late functional change
can be made in the metal layers alone. They stand in clusters of 19 cells,
two rows of 38.4 um each:

============================ ======================== ===== =========
cell                         master                   count um2
============================ ======================== ===== =========
reset scan flop              sg13g2_sdfrbpq_1         2     127.01
NAND2                        sg13g2_nand2_1           2     14.52
NOR2                         sg13g2_nor2_1            2     14.52
inverter                     sg13g2_inv_1             2     10.89
AND2, OR2                    sg13g2_and2_1, or2_1     2     18.14
AND-OR-invert                sg13g2_a21oi_1           1     9.07
two-input multiplexer        sg13g2_mux2_1            1     18.14
XOR2                         sg13g2_xor2_1            1     14.52
buffer                       sg13g2_buf_4             1     14.52
delay cell, for hold fixes   sg13g2_dlygate4sd3_1     1     16.33
tie low, tie high            sg13g2_tielo, tiehi      4     29.03
cluster                                               19    286.67
============================ ======================== ===== =========

Four tie cells are needed because the kit's fanout limit of 8 also holds on a
tie net, and the cluster has 26 inputs to tie. Each flop is placed with a
site to spare beside it, since repair may size a spare flop up (a chain's last
flop drives its scan output) and cannot move it.

The core is cut into tiles by column: the west and east columns into four
tiles across and nine up (about 176 x 212 um), and the spine into three
across and nineteen up (about 188 x 100 um), since the register port, the
sequencer and the combiner stand there and most control changes land there.
Tiles are taken largest free area first, and a tile with at least 6,000 um2
of free area gets a cluster unless an earlier cluster already lies within the
planned distance of every free point in it: 160 um outside the spine and 120
um in it. A cluster stands at the free pair of rows nearest the centroid of
its tile's free area, clear of the SRAMs, their keep-outs, the eight rows in
front of each SRAM's pins (the bank port registers' rows) and revision B's
strip, which revision A keeps empty. The result is 92 clusters, 1,748 cells
and 26,374 um2, 2.1% of the final cell area (``flow/spares.tcl``, run 33).

The clusters are placed before the bank port and combiner registers, which
are then fixed around them. Gates and tie cells are dont_touch, with every
input tied and the outputs open. The flops enter the netlist before scan
stitching and are clk_core scan flops like the others, with CLK on the core
clock, SE on scan_en, RESET_B on the core reset (``core_rst_n``) and D tied
low, so that the tree takes them as sinks, the chains take them by place and
the base's hold repair covers their shift paths. A metal-only change then
rewires a flop's D and Q only. Every spare cell is locked in place, and the
names (``spare_N_CELL``) are the same in both revisions: revision B reads
revision A's scan netlist, keeps the spare gates from the floorplan's sweep of
dead logic, and places each cluster at the same tile.

``make check-spares`` measures, for each tile, the farthest free point from
its nearest cluster against the planned distance, and runs in CI on the legal
placement and in the final checks. With cluster 40 removed
(``CHECK_REMOVE_CLUSTER=40``) it fails on tile spine_3_0 (120.8 um against
120). The floorplan check gives the spare area on its own line, with the
utilization without them.

Metal-only change
-----------------

In release 1.3 the first late change, STATUS bit 6 (CLIPPED), was made on
each revision's signed-off final database with spare cells alone. Since
release 1.4 the derivative carries CLIPPED in its RTL and is laid out again,
so the patch lists, the ECO copy and its stage below are kept in
``kowari_dfe9/eco/`` and run at commit 6a2f795 (``make dfe9-eco-signoff``
there, after ``make dfe9-signoff``), not in the current build. A hand-written patch list
for each revision (``kowari_dfe9/eco/clipped_a.tcl`` and ``clipped_b.tcl``)
holds three kinds of edit: a spare output drives a new net, a spare input
leaves its cluster's tie net for a design net or a new net, and a design
input moves onto a new net. Design nets are named by the output pin that
drives them, because buffering renames nets from one build to the next.

``flow/eco_metal.tcl`` in the ECO copy checks every edit before it makes
any, makes them, destroys the wires of every touched net (the spares' tie
nets included) and routes those nets again, first globally and then in
detail. It writes ``6_1_fill.odb``, and the flow's final report and GDS
follow. No fill step runs: the block carries no metal fill, and its filler
and decap cells stay where the base put them. The stage stops when a cell
was added, moved or changed, when detailed routing leaves a violation, when
the edits add slew, load or fanout violations on the global routes, or when
any net breaks the antenna rule. It reports the slicer step at slow on the
global routes before and after the edits, each touched net's slack, slew
and load, its wire per layer, and how many untouched nets the router moved.

A diode would be a new cell, and the global router inserts jumpers only
while no net holds a detailed wire, so an antenna violation must be avoided
in the patch list. The risk is a long new net that runs on Metal3 or Metal4
into a gate and reaches its driver only through a higher layer. ``make
dfe9-eco-screen-a`` (or ``-b``, with ``ECO_LIST`` for another list) runs the
stage to the global routes only, in a folder of its own, and gives each
touched net's route per layer and the antenna check on the global routes.
It takes about three minutes against twenty for the whole stage, so lists
are judged there first, but it does not see every violation that detailed
routing makes (run 35). ``make dfe9-eco-paths-a`` reports the slicer step
and the new paths at slow and fast with extracted parasitics on the base and
on the ECO.

Both lists take the clip condition and the sticky flop from cluster 39,
beside the slicer's fit tests, and the step from cluster 55, beside its
driver, since the slicer step is the block's tightest one-cycle path. The
clear, hold and read gates stand near the register port's decode, in
cluster 47 in revision A. In revision B the reference_ready net runs from
its register beside cluster 47 down to the lower notch floor, across the
ends of the long nets into that cluster, so the clear and hold gates move to
cluster 60, 100 um south, and only the read mux stays in cluster 47.
