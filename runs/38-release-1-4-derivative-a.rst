=====================================================================
Run 38: release 1.4, the derivative's revision A and the release bars
=====================================================================

Run 37 left the derivative's revision A at its GDS, after three ECO rounds,
without its sign-off. This run finishes release 1.4 on run 37's databases.
The checkout of run 37 was brought from 00b4f67 to 81f5ae3, whose changes
after 00b4f67 are documents, records, ``kowari_dfe9/clip_netlist.sh`` and two
CI lines of the Makefile. The hashes of every flow stage's inputs were
unchanged, so ``make dfe9-signoff``, started once at 05:51, found both
revisions' GDS up to date and went on from revision A's checks. The RTL,
netlists and layouts are those of run 37.

Revision A of the derivative
============================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4225 s
   SIGNOFF PASS kowari_dfe9-a: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off took 70 minutes, 55 of them in the DRC with the kit's extra
rules. Setup at slow is +0.2944 ns on the feedback scaling
(``u_combine.scaled_feedback_i[2]`` to ``u_combine.feedback_h[15]``), as
the flow's ECO gave it. Hold at fast is +0.0301 ns on a symbol bank's write
address. The ECO's log of run 37 shows where revision A's time went:

.. code-block:: text

   ECO: round kept: before setup +0.318 ns, hold +0.028 ns, electrical 0, partial parasitics 0; after setup +0.294 ns, hold +0.030 ns, electrical 0, partial parasitics 0
   ECO: round kept: before setup +0.294 ns, hold +0.030 ns, electrical 0, partial parasitics 0; after setup +0.294 ns, hold +0.030 ns, electrical 0, partial parasitics 0

The third round printed the second round's line again. The second and third
rounds, about an hour each with their extraction, changed no figure.

The final checks passed (scan shift through chains of 1,143, 1,144 x 5 and
74 flops, four-state, the floorplan at 50.7% of the free area, the spare
tiles), the three CLIPPED runs passed on the final netlist, and the views
read back (19 items).

Revision B of the derivative
============================

Revision B's sign-off waited for the lock while revision A's release run
held it, and ran from 07:38 to 08:40 on run 37's database:

.. code-block:: text

   SIGNOFF PASS kowari_dfe9-b: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure equals run 37's (setup +0.2196 ns, hold +0.0308 ns, 204.6 mW).
Its final checks, the CLIPPED runs and the views passed again. The
comparison of the revisions then passed:

.. code-block:: text

   ok   SRAM placement       10 SRAMs in A, 10 in B, same master, place and orientation
   ok   notch of B           no instance east of 1348.80 um and above 1115.10 um
   REVISIONS PASS

``make dfe9-checks`` passed last (four-state, the reset cone with 132 pin
groups on 10 SRAMs and 9 clock gates, both proofs and their covers). The
target ended at 09:10 with exit status 0.

Release bars
============

``signoff run --release`` ran on each of the four databases, each after its
level's figures stood in ``runs/signoff.csv``. A release run leaves out the
kit's extra DRC rules on a design of over 10,000 cells, and compares its
figures with the recorded rows. The released block's two release runs ran
without the lock beside revision A's sign-off (05:53 to 06:59), and the
derivative's two took the lock between the target's sign-offs:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kowari_dfe-a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe-b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe9-a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe9-b: 31 passed; not applicable: rebuilt, levels, faults

In the released block's runs, control mutants 98 and 105 survived and the
command proved two other control mutants equivalent (18 of 20, 90%). In the
derivative's, the control score was 20 of 20 with two proved equivalent. Mutant 6 (7 at nine lanes),
the output reset released one edge early, survived in every run.

Results
=======

============================ ============= =============
figure                       kowari_dfe9-a kowari_dfe9-b
============================ ============= =============
verdict                      PASS, 30      PASS, 30
setup at slow                +0.2944 ns    +0.2196 ns
hold at fast                 +0.0301 ns    +0.0308 ns
shift setup                  +2.250 ns     +2.221 ns
clock slew at typical        74.4 ps       109.5 ps
port skew at slow, clk_core  0.125 ns      0.219 ns
utilization of the free area 50.7%         55.6%
cell area                    1,269,296 um2 1,264,933 um2
power at the workload        204.3 mW      204.6 mW
IR drop, VDD and VSS         0.121, 0.382% 0.112, 0.216%
rtl points on random         26 of 23,433  26 of 23,433
============================ ============= =============

Memory
======

A sampler read ``free`` and the summed resident memory of the target's own
process group every 10 s. The target's peak was 23.7 GB, in revision B's
LVS, and revision A's sign-off peaked at 22.7 GB. The machine's peak was
36.9 GB of 48.3 GB at 06:16, with revision A's sign-off beside the released
revision A's release run. A CI run from 07:13, beside revision A's checks
and the derivative's first release run, took the machine to 25.1 GB.

The target's flow stages had ended in run 37, so this run does not show the
overlap that the target arranges on an empty build, revision A's sign-off
beside revision B's routing. The flow's own logs of run 37 give each stage's
peak: 4.9 GB for revision A's detailed route and 4.6 GB for revision B's.
The ECO rounds write no peak, and the machine's use stayed below 13.3 GB
while revision A's third round ran alone (04:53 to 05:07 in run 37). With a
sign-off peak of 23.7 GB, the overlap stays below 37 GB, which fits the
machine's 48.3 GB.

Not done in this run
====================

- ``make dfe9-signoff`` did not run on an empty build folder from one start:
  the flow (about six hours for revision A in run 37) and both sign-offs
  take about eight and a half hours, longer than the time set aside for
  this run. Its flow stages come from run 37's start
  of the same target on the same checkout.
