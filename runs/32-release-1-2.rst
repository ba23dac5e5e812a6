=========================================
Run 32: release 1.2 from a clean checkout
=========================================

One clean clone of commit 882acb7, with an empty HOME and an empty build
folder, on 15 cores: ``make dfe9-signoff`` (the derivative, revision A on
eight threads and revision B on six) and ``make signoff`` (the released
block, both revisions on seven threads each) were started together at 03:37
and ran side by side. The release bars (``signoff run --release``) of all
four followed on the same databases.

Timer crash in the ECO
======================

Run 31 stopped in revision B's first ECO round with ORD-2018, inside the
timer's threaded seeding of the input delays that count from a register's
clock pin. Each ECO round loaded its database with the written
``5_route.sdc`` and then read the flow constraints again. Their
``create_clock`` redefines both clocks, and the timer then deletes every
input delay on them. OpenSTA's ``Sdc::deleteInputDelay`` takes a deleted
delay out of its tables by port and by leaf pin, but not out of the table by
reference pin, so the arrival search later walks freed delays from the
registers' clock pins. Whether that crashes depends on what the freed memory
holds by then, which is why the same round passed in run 30 and on run 31's
restart.

The derivative's ECO (``kowari_dfe9/flow.patch``) now reads the database
without constraints and the flow constraints once. The released ECO script is
unchanged, so that the released block rebuilds as released. Run again on run
30's input database, revision B's first round gave the same figures and a
database identical byte for byte to run 30's:

.. code-block:: text

   round   5_4_eco, 5_3_fillcell.odb to 5_4_eco.odb
   before  setup +0.300 ns, hold -0.011 ns, electrical 0, partial parasitics 0
   after   setup +0.304 ns, hold -0.005 ns, electrical 0, partial parasitics 0
   result  kept

The flow's last report and the project's reports on routed databases still
read the flow constraints over a written SDC, in both blocks, and so does
the released block's ECO, which is kept as released. They carry the same
hazard. The released ECO crashed once in the same arrival search, on
fourteen threads (run 10), and none of them has crashed since.

Released block
==============

``make signoff`` ended at 05:33 with exit status 0, after 1 hour 55 minutes.
Every ECO round read run 18's and run 19's figures to the picosecond, and the
recorded figures left ``runs/signoff.csv`` unchanged in every digit:

.. code-block:: text

   round   5_6_eco, 5_5_eco.odb to 5_route.odb
   before  setup +0.114 ns, hold +0.029 ns, electrical 1, partial parasitics 0
   after   setup +0.114 ns, hold +0.031 ns, electrical 0, partial parasitics 0
   result  kept

   SIGNOFF PASS kowari_dfe-b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kowari_dfe-a: 30 passed; not applicable: rebuilt, levels, faults, record
   check_views: all 19 items pass
   REVISIONS PASS
   EXIT 0

Scan shift (7 chains, 6 of 880 and 1 of 73), the four-state simulation, the
floorplan check and the views' read-back passed in both revisions.

Derivative
==========

``make dfe9-signoff`` ended at 06:52 with exit status 0, after 3 hours 15
minutes beside the released block's run, where run 29 took 1 hour 34 minutes
for revision A alone. Revision A gave run 29's figures at every stage, and
its final netlist, its recorded figures and its sign-off figures are run
29's. Revision B gave run 30's figures at every stage, its first ECO round
included, its final netlist is run 30's byte for byte, and no ECO round
crashed:

.. code-block:: text

   ECO: round kept: before setup +0.300 ns, hold -0.011 ns, electrical 0, partial parasitics 0;
        after setup +0.304 ns, hold -0.005 ns, electrical 0, partial parasitics 0
   ECO: round kept: before setup +0.304 ns, hold -0.005 ns, electrical 0, partial parasitics 0;
        after setup +0.298 ns, hold +0.033 ns, electrical 0, partial parasitics 0

   SIGNOFF PASS kowari_dfe9-b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kowari_dfe9-a: 30 passed; not applicable: rebuilt, levels, faults, record
   check_views: all 19 items pass
   REVISIONS PASS
   EXIT 0

Revision B's figures are now recorded under ``kowari_dfe9-b`` in
``runs/signoff.csv``, and the rows of revision A and of the released block
are unchanged.

============================= ====================== ======================
figure                        revision A             revision B
============================= ====================== ======================
setup at slow (func)          +0.2757 ns             +0.2984 ns
hold at fast (func)           +0.0300 ns             +0.0337 ns
shift mode, setup and hold    +2.473 / +0.0301 ns    +2.532 / +0.0337 ns
worst slew                    0.323 ns, ring A_WEN   0.298 ns, ring A_WEN
SRAM pin slew (own report)    at most 0.323 ns       at most 0.298 ns
error branches (own report)   at least +5.045 ns     at least +5.130 ns
clock slew at typical         85.7 ps                72.8 ps
clk_core port register skew   0.123 ns               0.199 ns
power at the workload         199.2 mW               200.2 mW
static IR drop, VDD and VSS   0.185% and 0.082%      0.220% and 0.111%
cells, share of free area     1,222,632 um2, 49.9%   1,224,664 um2, 55.0%
wire                          3,213,474 um           3,251,885 um
rtl, undecided points         26 of 23,418           26 of 23,418
============================= ====================== ======================

The project's checks passed in both revisions: scan shift through the seven
chains (6 of 1,112 or 1,113 flops and 1 of 73), the four-state simulation of
the final netlist, the floorplan check, the views' read-back (19 items), and
the revision comparison (same bounding box, the notch floor at 1,470.42 um in
A and 1,122.66 um in B, the 12 notch-floor pins in the same order, all 10
SRAMs with the same master, place and orientation). ``make dfe9-checks``
passed: the four-state simulation of the nine-lane RTL, the reset cone (132
pin groups on 10 SRAMs and 9 clock gates) and both formal proofs, prove and
cover.

.. image:: images/routed_dfe9_b.png
   :width: 400
   :alt: Routed kowari_dfe9 revision B, run 32

Release bars
============

``signoff run --release`` on each of the four databases, each once its
GDS was written. Each compared its 16 figures with the
rows recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kowari_dfe-a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe-b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe9-a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe9-b: 31 passed; not applicable: rebuilt, levels, faults

In all four sign-off runs of the released block, the two of ``make
signoff`` and the two release runs, control mutant 99 survived the bench and
the command proved mutant 106 equivalent, so the control score was 19 of 20
(95%, at least 70).

The first two release runs, of the released revision A and the derivative's
revision A, were killed by the kernel for lack of memory (``Out of memory:
Killed process ... (python3)``, exit status 137) while three release runs
and revision B's routing shared the machine's 47 GB. Each had passed every
check that it had finished. Run again, the released revision A beside
revision B's last ECO round and the derivative's revision A beside the two
sign-off runs of ``make dfe9-signoff``, both passed. Those three sign-off
runs together took up to 44 GB.

The release runs left out the kit's extra DRC rules, as the command does for
a release of over 10,000 cells; the sign-off runs of both targets ran them,
and they passed. Not checked: whether the final report's second reading of
the constraints can still crash the timer. It did not in any of the four
revisions here.

``make ci`` (``.ci/run``) passed on a clean clone of 496c91a, the commit
that first recorded this run, with an empty HOME, in 10 min 31 s.
