==========================================================
Run 34: kowari_dfe9, STATUS bit 6 in metal only, first try
==========================================================

The first late change, STATUS bit 6 (CLIPPED), was made on run 33's signed-off
base of each revision with spare cells alone (``make dfe9-eco-gds-a`` and
``dfe9-eco-gds-b`` side by side, four threads each, commit ee3c545). The new
RTL (``kowari_dfe9/eco/rtl.patch``) was synthesized in
``build/kowari_dfe9_eco`` as the reference netlist.

The patch
=========

The hand-written lists (``kowari_dfe9/eco/clipped_a.tcl`` and
``clipped_b.tcl``) use five clusters of the spine, the same in both
revisions but for the reset event's buffer:

======== ===================== ==============================================
cluster  place (um)            use
======== ===================== ==============================================
39       975.36, 257.04        beside the slicer's fit tests: AND2 and NAND2
                               for the clip condition, OR2 and MUX2 for the
                               next state, the sticky flop (flop_0) and a
                               BUF4 on its output
55       975.36, 657.72        MUX2 for the step without a sample reset,
                               beside the step's driver, whose inverted copy
                               already drives eight loads
47       788.64, 1,466.64      beside the register port: NOR2 for the clear,
                               NOR2 and AND2 for the hold, BUF4 across the
                               spine, and MUX2 into bit 6 of the read value
59 (A)   794.88, 1,266.30      BUF4 on the sample reset event
23 (B)   793.92, 1,160.46
======== ===================== ==============================================

One existing input moves: ``_218543_/A0`` (bit 6 of the register port's read
value) takes the MUX2's output. The used flop keeps its clock, scan enable,
reset and chain, and only its D and Q change. No cell is added, moved,
resized or removed.

Results
=======

Revision B's stage ran in 20 minutes (13 of them in detailed routing) and
wrote its final report and GDS 5 minutes later. On the global-route
estimate at slow, the slicer step went from -0.136 ns to -0.207 ns with the
taps on the fit tests (run 33's extracted figure for the same paths was
+0.287 ns), and the new paths had at least +0.454 ns. The longest new nets
are the sticky bit (``eco_clipped``, 1,202 um of Metal4 and 147 um of
Metal5, from cluster 39 to cluster 47), the hold path back
(``eco_clipped_hold``, 1,203 um of Metal4) and the read value
(``eco_clipped_read``, 679 um of Metal5).

Revision A's stage stopped after detailed routing on its own antenna check:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 1 pin violations.
   Error: eco_metal.tcl, 281 antenna violation on touched net eco_clipped_smp_reset

In revision A the reset event's buffer is cluster 59, and its output runs
about 1 mm on Metal4 to cluster 55 and cluster 47. A metal-only change can
add no diode, so the fix is in the list: a buffer nearer the loads, or the
net split by a spare buffer, so that no gate sees the long Metal4 alone. That
was not done in this run.

Revision B's sign-off (``make dfe9-eco-check-b``, the ECO configuration with
the locked limits) passed every check but one:

.. code-block:: text

   SIGNOFF FAIL kowari_dfe9-eco-b (not signed off): 29 passed; failed: antenna;
   not applicable: rebuilt, levels, faults, record
   FAIL  antenna      0 of 1 items passed
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed

   Net: reference_ready
     Pin:   u_sequencer.refs_taken\[0\]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
       Cumulative area ratio:  354.87
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

``reference_ready`` is no net of the patch. The detailed router moved it
while routing the new nets, and the ECO's own antenna check reads only the
touched nets, so it passed. The frozen check (base layers, pins and outline
kept, no cell added, moved or resized) and the equivalence with the
resynthesized RTL pass. Setup at slow is +0.2425 ns on the slicer step
(u_combine.sum_q[1] to error_y_q[7]), 0.045 ns less than the base's
+0.2872 ns, and hold at fast +0.0279 ns, the base's figure.

Its figures are recorded as ``kowari_dfe9-eco-b`` in ``runs/signoff.csv``.
The project's final checks, views and netlist run of the CLIPPED cases on
this database were still running when the run was recorded and are not
reported here.

Next: the ECO's antenna check must read every net that the router changed,
not only the touched ones, and revision A's list must keep the reset event's
net short (a buffer near its loads). Revision A's ECO, both sign-offs and
release 1.3 remain.
