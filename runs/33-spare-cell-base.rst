==============================================
Run 33: kowari_dfe9, the base with spare cells
==============================================

The derivative's base gains 92 clusters of spare cells (Floorplan and
clocking, Spare cells), in an outline 57 sites wider (4,104 sites) so that the
cells with the spares fill 50% of the free area, and revision B's strip
deepens to 94 rows. Both revisions were built from synthesis in one build
copy of d05bed5's flow (revision A on eight threads, revision B on six, side
by side once revision A's chains were stitched) and signed off with the
locked limits, whose die-area goal now allows 3,863,000 um2.

Four tries stopped early, each on a fault of the spare cells' first script:

- The clusters were first placed after the combiner's registers, which are
  fixed every other row in the south of the spine for global placement. No
  pair of free rows was left there, so six spine tiles lay up to 178.6 um from
  their nearest cluster against the planned 120 (``check-spares``). The
  clusters are now placed first, and the bank port and combiner registers are
  fixed around them.
- Detailed placement stopped on an overlap:

  .. code-block:: text

     [WARNING DPL-0005] Overlap check failed (1).
      spare_24_flop_1 (sg13g2_sdfrbpq_1) overlaps spare_24_flop_0 (sg13g2_sdfrbpq_2)
     [ERROR DPL-0033] detailed placement checks failed.

  spare_24_flop_0 ends scan chain 5 and drives its scan output, so placement's
  repair sized it up, and a locked cell cannot be moved to make room. Each
  spare flop now leaves room for its next size.
- The placement log showed every spare gate passed over by the supply
  connection (``ODB-0383 ... is marked do not touch and will be skipped in
  global connections``), so the gates would have had no supply. The spares
  are now joined to the supplies before the gates are made dont_touch.
- Revision B's floorplan removed the spare gates from revision A's netlist
  (``ODB-0248 skipping undefined comp spare_66_and2``): the flow's sweep of
  dead logic takes a gate whose output is open. Revision B now marks them
  dont_touch in the floorplan's first hook.

Results
=======

================================= ====================== ======================
figure                            revision A             revision B
================================= ====================== ======================
setup at placement, WNS           +0.104 ns              +0.123 ns
global route, WNS / TNS           -0.38 / -12.79 ns      -0.30 / -7.17 ns
global route, overflow            0                      0
detailed route, time              33 min                 41 min
extracted, setup / hold           +0.334 / +0.010 ns     +0.292 / +0.011 ns
after the ECO rounds              +0.341 / +0.032 ns     +0.287 / +0.031 ns
placement to GDS                  1 h 40 min             2 h 15 min (floorplan on)
================================= ====================== ======================

The worst path on the global routes was sample lane 1's update product
(-0.38 ns), against -0.136 ns in run 29; the extracted wires read +0.334 ns,
so the global-route estimate stays about 0.6 ns pessimistic here too.

Sign-off
========

``make dfe9-check-a`` and ``make dfe9-check-b`` (the whole sign-off, the
final checks and the views), then ``make -C build/kowari_dfe9
compare-revisions`` and ``make dfe9-checks``:

.. code-block:: text

   SIGNOFF PASS kowari_dfe9-base-a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kowari_dfe9-base-b: 30 passed; not applicable: rebuilt, levels, faults, record
   ok   utilization              50.4% of 2502424 um2 free (cells 1261917 um2), ...
   ok   spare cells              1748 cells in 92 clusters, 26376 um2, 2.1% of the cell area;
                                 utilization without them 49.4%; 0 in a keep-out or over an SRAM
   ok   utilization              55.5% of 2274906 um2 free (cells 1261629 um2), ...
   92 clusters, worst distance 158.0 um
   check_spares: all passed
   scan shift PASS
   four-state PASS
   check_views: all 19 items pass
   REVISIONS PASS

The figures and their cost against release 1.2 are in the README (Base with
spare cells). The final cells came to 1,261,917 um2 against the outline's
estimate of 1,251,426 um2 (doc/floorplan.rst), so revision A stands at 50.4%
and revision B at 55.5%, inside the floorplan check's band of one point
above the target. The die bounding box, 3,842,144 um2, is within the goal of
3,863,000 um2.

``check-spares`` was seen to fail with one cluster removed from the placed
database (``CHECK_REMOVE_CLUSTER=40``: tile spine_3_0 at 120.8 um against
120). The flow's final report and the project's reports on routed databases
now read the flow constraints once (flow/routed.sdc), and neither crashed in
this run.

.. image:: images/routed_dfe9_base_a.png
