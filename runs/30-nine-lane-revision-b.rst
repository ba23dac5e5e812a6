======================================
Run 30: kowari_dfe9, revision B trial
======================================

Revision B of the derivative re-implements revision A's scan netlist
(``3_scan.v`` of run 28, the same file as run 29's) in the outline with the
aligner's strip of 92 rows taken out along the whole notch floor. Every SRAM,
the bounding box and every pin off the notch floor stay where revision A has
them, and the reference and header pins move down to the new floor in the
same order. The run used the build copy of run 28, on six threads (four in
the ECO rounds), from commit f94fcd5's flow.

The first try stopped in global placement:

.. code-block:: text

   Error: global_place.tcl, 5 cannot create error_split_symbol_lane5_0

The gate copies that give each lane its own error branch are made before
revision A's global placement, and revision A's scan netlist holds them. Made
again on that netlist, the step found the error tree's buffers shared between
lanes and tried to copy them under names that were taken. Revision B now
skips the copies (f94fcd5), so its netlist stays revision A's, which the
``frozen`` check requires.

Results
=======

========================================= ================== ==================
figure                                    revision A, run 29 revision B, run 30
========================================= ================== ==================
registers moved onto their logic          148                130
setup at placement, WNS (ns)              +0.065             +0.051
hold at placement, ideal clocks (ns)      -0.599             -0.590
global route, before its repair           -0.489, 325 ends   -0.589, 307 ends
global route, WNS / TNS (ns)              -0.136 / -0.412    -0.172 / -0.566
global route, hold (ns)                   -0.005             +0.031
global route, overflow                    0                  0
detailed route, time                      34 min             33 min
extracted, setup / hold (ns)              +0.276 / +0.023    +0.300 / -0.011
after the ECO, setup / hold (ns)          +0.276 / +0.030    +0.298 / +0.034
========================================= ================== ==================

The ECO needed its rounds here: the first left one hold miss (-0.005 ns), the
second mended it (+0.033 ns), and each round buffered two or three
nets over the fanout limit of 8.

Revision B takes its area where the reference symbols meet the symbol lanes,
so the reference and header paths and the east channels were read first, on
the flow's extracted wires at slow:

====================================== ============ ============
figure                                 revision A   revision B
====================================== ============ ============
reference and header inputs, worst     +0.57 ns     +0.60 ns
ref_ready and hdr_ready outputs        +2.99 ns     +2.79 ns
symbol lane 0's channel, density       45.1%        52.7%
symbol lanes 1 to 3, channel density   55 to 64%    57 to 62%
density over placeable area            65.7%        65.8%
utilization of the free area           49.9%        55.0%
====================================== ============ ============

The worst reference path ends at ``u_sequencer.ref_ready`` in both. The
channel under the reference pins fills from 45% to 53%, and the strip's
logic, which revision A had kept out of the strip already, finds room there.

The project's checks on the final database and netlist passed: scan shift
through all seven chains, four-state simulation, the floorplan check (55.0%
of 2,227,519 um2), the bank port and broadcast report and
``make compare-revisions`` on both final databases:

.. code-block:: text

   ok   die                  bounding box 0 0 1961760 1931580 in both, notch floor at 1470.42 um in A and 1122.66 um in B
   ok   pins                 132 pins, 12 on the notch floor
   ok   notch floor order    12 pins from west to east
   ok   SRAM placement       10 SRAMs in A, 10 in B, same master, place and orientation
   ok   notch of B           no instance east of 1321.44 um and above 1122.66 um
   REVISIONS PASS

Sign-off
========

``signoff run signoff/kowari_dfe9.toml -D rev=b`` on this run's database,
without ``--record``: 30 checks passed, ``frozen`` among them, and only
``record`` failed, since ``runs/signoff.csv`` had no row for
``kowari_dfe9-b`` yet.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 99 s
   PASS  slack        39 of 39 items passed, 100 s
   PASS  drc          3 of 3 items passed, 1566 s
   SIGNOFF FAIL kowari_dfe9-b (not signed off): 30 passed; failed: record;
   not applicable: rebuilt, levels, faults

============================= ===========================================
figure                        run 30, revision B
============================= ===========================================
setup at slow (func)          +0.2984 ns
hold at fast (func)           +0.0337 ns
shift, setup / hold           +2.532 / +0.0337 ns
clock slew at typical         72.8 ps
port register skew, clk_core  0.199 ns at slow (bar 0.5 ns)
worst slew                    0.298 ns at the ring's A_WEN (limit 0.595)
power                         200.2 mW: SRAMs 69.2, sequential 51.8,
                              clock 45.6, combinational 33.6
static IR drop                0.220% on VDD, 0.111% on VSS
cells                         1,224,664 um2, 55.0% of the free area
wire                          3,251,885 um, 505,894 vias
============================= ===========================================

The views of both revisions (A from run 28's database, which equals run
29's, and B from this run) were written and read back, 19 items each
(``check_views: all 19 items pass``). Only the notch-floor pins differ
between the two pin order files, whose y moves from 1,470.06 to 1,122.30 um.

Not done here: ``--record``, a clean checkout of both revisions, and
``signoff run --release`` on revision B. A first ``--release`` on revision A
(run 28's database, equal to run 29's)
stopped in ``mutants`` when the command could not start one of its own bench
scripts (``prlimit: failed to execute ...: Text file busy``), with the other
30 checks passing. Run again on the same database, it gave SIGNOFF PASS
with 31 checks, ``record`` comparing 16 of 16 figures with run 29's rows:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kowari_dfe9-a: 31 passed; not applicable: rebuilt, levels,
   faults
