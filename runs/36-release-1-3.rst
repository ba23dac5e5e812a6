=========================================
Run 36: release 1.3 from a clean checkout
=========================================

One clean clone with an empty HOME and an empty build folder, on 15 cores.
``make dfe9-signoff`` (both bases from synthesis, revision A on eight threads
and revision B on six, their sign-off with ``--record``, final checks, views,
the revision comparison and ``make dfe9-checks``) started at 02:27 on commit
08d6b08. The checkout was then brought forward to 6a2f795, whose base
sources are the same (only ``kowari_dfe9/eco/``, the ECO targets of the
Makefile, documents and records changed), and the ECO'd revisions were built
on the same build folder.

Bases
=====

``make dfe9-signoff`` built both bases to GDS by 04:28 (A) and 05:06 (B),
and ended at 05:45 after 3 hours 18 minutes,
and every database is run 33's byte for byte (``6_final.def`` and
``6_final.v`` of both revisions). Revision A's sign-off gave SIGNOFF PASS
with 30 checks and run 33's recorded figures in every digit. Revision B's
sign-off was killed by the kernel for lack of memory (``Out of memory:
Killed process 19149 (python3)``), while two sign-offs, an ECO stage and a
netlist build for the CLIPPED runs shared the machine's 47 GB, so the target
ended with exit status 2. Everything else in it passed: scan shift, the
four-state simulation, the floorplan and spare-tile checks and the views'
read-back (19 items) of both revisions, the revision comparison (REVISIONS
PASS), and ``make dfe9-checks`` (four-state on the RTL, the reset cone with
132 pin groups, both formal proofs and covers). Revision B's sign-off was
then run again alone on the same database with ``--record``:

.. code-block:: text

   SIGNOFF PASS kowari_dfe9-base-a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kowari_dfe9-base-b: 30 passed; not applicable: rebuilt, levels, faults, record

Both wrote run 33's figures again, so ``runs/signoff.csv`` did not change.

ECO'd revisions
===============

``make dfe9-eco-synth`` and ``make dfe9-eco-gds-a``, then ``make
dfe9-eco-gds-b``, built both ECO'd revisions on the bases of this build.
Each stage took 19 minutes on four threads (12 min 39 s of detailed routing)
and the final report and GDS 5 to 6 minutes more. Revision B's first stage was
stopped at 05:17, 14 minutes in, with revision A's netlist run of the
CLIPPED cases, when the machine had 2 GB of memory left. Both were
started again from the start once memory was free. The ECO'd databases are
run 35's byte for byte (``6_final.odb``, ``.def`` and ``.v``), which run 35
signed off with ``--record`` (SIGNOFF PASS, 30 checks each, the kit's extra
DRC rules included). Here each was signed off by its release run below,
which compares its figures with run 35's rows. The final checks, the views
and their read-back (19 items), the three CLIPPED runs on each final netlist
and ``make dfe9-eco-paths`` ran one by one, as ``make dfe9-eco-check`` runs
them, and all passed; the ECO copy's revision comparison passed as well:

.. code-block:: text

   ECO: untouched nets whose wires the router changed: 6        (A)
   ECO: untouched nets whose wires the router changed: 7        (B)
   clip netlist PASS clip_status, clip_reset_core, clip_reset_smp (A and B)
   ok   die                  bounding box 0 0 1989120 1931580 in both,
                             notch floor at 1470.42 um in A and 1115.10 um in B
   ok   SRAM placement       10 SRAMs in A, 10 in B, same master, place and orientation
   REVISIONS PASS

=============================== ========= ========= ========= =========
worst slack (ns)                A, base   A, ECO    B, base   B, ECO
=============================== ========= ========= ========= =========
slicer step, setup at slow      +0.543    +0.474    +0.461    +0.242
slicer step, hold at fast       +0.265    +0.265    +0.275    +0.274
sticky flop's D, setup at slow  tied      +1.036    tied      +0.896
sticky flop's D, hold at fast   tied      +0.583    tied      +0.540
reg_rdata[6] from registers     +3.896    +2.693    +4.418    +3.225
whole block, setup at slow      +0.341    +0.340    +0.287    +0.242
=============================== ========= ========= ========= =========

``make dfe9-eco-image`` drew the pictures in the README, with the 14 (A)
and 13 (B) used spare cells marked.

Release bars
============

``signoff run --release`` ran on each of the four databases once its GDS
and, for the bases, its ``--record`` run were done, at most two at a time
after the loss above. Each compared its 16 figures with the rows in
``runs/signoff.csv``: run 33's for the bases and run 35's for the ECO'd
revisions, whose databases these are.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s        (each of the four)
   SIGNOFF PASS kowari_dfe9-base-a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe9-eco-a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe9-eco-b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe9-base-b: 31 passed; not applicable: rebuilt, levels, faults

In the two ECO'd revisions' runs the frozen check again found base layers,
pins and outline unchanged and no cell added, removed, resized or moved (52
and 46 nets routed again), and control mutants scored 20 of 20.

The release runs left out the kit's extra DRC rules, as the command does for
a release of over 10,000 cells. The bases' ``--record`` runs here and run
35's sign-off of the same ECO'd databases ran them, and they passed.

The released six-lane block
===========================

``release/check.sh`` passed: the released block's RTL, bench, cases,
constraints and flow are those of release 1.1. ``make signoff`` was not run
again, since none of its inputs changed since run 32.

Not run here: ``make signoff`` of the released block, and the ``--record``
sign-off of the ECO'd databases, which run 35 made on the same databases
byte for byte. Not checked: whether the three CLIPPED runs would also pass
in the command's own gate simulation, which takes at most twelve runs.

``make ci`` (``.ci/run``) passed on a clean clone of 6a2f795 with an empty
HOME, in 14 minutes beside the release runs.
