======================================
Run 19: release 1.1 from a clean clone
======================================

Run 18's build folder was lost with its machine before the release bars
(``signoff run --release``) had ended. This run repeats ``make signoff`` on a
fresh clone of the same commit, 2ee94ec, with an empty build folder, an empty
home folder and the locked limits beside it, on 15 cores (both revisions on
seven threads each), and then runs the release bars of both revisions on its
databases.

Flow and sign-off
=================

``make signoff`` ended after 2 hours 34 minutes with exit status 0, and every
ECO round read run 18's figures to the picosecond:

.. code-block:: text

   round   5_4_eco, 5_3_fillcell.odb to 5_4_eco.odb
   before  setup +0.198 ns, hold +0.015 ns, electrical 3, partial parasitics 0
   after   setup +0.182 ns, hold +0.021 ns, electrical 0, partial parasitics 0
   result  kept

   SIGNOFF PASS kowari_dfe-b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kowari_dfe-a: 30 passed; not applicable: rebuilt, levels, faults, record
   REVISIONS PASS
   EXIT 0

The recorded figures (``runs/signoff.csv``) came out the same as run 18's in
every digit. The project's own checks passed in both revisions:

.. code-block:: text

   ok   utilization              50.3% of 1879066 um2 free (cells 945524 um2), target 50% after the tree and repair, allowed 40 to 51%
   ok   utilization              55.3% of 1709637 um2 free (cells 945370 um2), target 55% after the tree and repair, allowed 45 to 56%
   ok   scan chains              7 stitched of 7, lengths 880 880 880 880 880 880 73
   scan shift PASS
   four-state PASS
   check_views: all 19 items pass

Each bank's longest port net and its worst SRAM input pin slew at slow on
the final databases (``bank_ports_6_final.rpt``, limit 0.595 ns):

============== ================= ================= ================= =================
bank           A, net (um)       A, slew (ns)      B, net (um)       B, slew (ns)
============== ================= ================= ================= =================
sample_lane[0] 76.5              0.239 (A_ADDR[8]) 79.0              0.287 (B_ADDR[6])
sample_lane[1] 98.6              0.243 (A_ADDR[4]) 98.8              0.253 (A_ADDR[7])
symbol_lane[0] 82.2              0.245 (A_ADDR[5]) 94.0              0.272 (A_ADDR[6])
symbol_lane[1] 85.8              0.264 (B_ADDR[6]) 82.2              0.256 (A_ADDR[6])
symbol_lane[2] 89.5              0.249 (A_ADDR[8]) 83.5              0.231 (A_ADDR[2])
symbol_lane[3] 96.6              0.294 (B_ADDR[6]) 85.0              0.264 (A_ADDR[2])
u_ring         112.7             0.211 (B_ADDR[3]) 93.1              0.200 (A_DIN[18])
============== ================= ================= ================= =================

Revision B's worst setup path in this run's report runs from the combiner's
error register to its scaled error (``u_combine.error_y_q[0]`` to
``scaled_ff_q[16]``, +0.182 ns), and revision A's is run 18's
(``u_combine.scaled_ff_i[16]`` to sample lane 0's ``update_i_low_part[21]``,
+0.114 ns).

The mutant check gave different counts for the same RTL in the two
revisions' runs, which shared the machine. Revision A's caught 19 of 20
control mutants, with mutant 106 proved equivalent by the command; revision
B's caught 18 of 20, with 99 and 106 surviving. Both pass (at least 70%), and
both survivors are proved equivalent by the project's own proofs
(``tests/formal``).

Release bars
============

The release bars ran on this run's databases, the two revisions side by side,
and took 25 minutes. Both passed, with the record check added to run 18's 30:

.. code-block:: text

   SIGNOFF PASS kowari_dfe-a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kowari_dfe-b: 31 passed; not applicable: rebuilt, levels, faults

Both release runs caught 18 of 20 control mutants (99 and 106 surviving),
and their figures equal run 18's. The rtl check left the same compare
points undecided (12 in revision A, 10 in revision B), resting on 64 random
runs of 20,000 cycles.

Not run
=======

The rebuilt, levels and faults checks do not apply to this block: it lists
no rebuilt view, it is one flat level, and it lists no fault.
