=============================================
Run 29: kowari_dfe9 A from a clean checkout
=============================================

``make dfe9-signoff`` on a clean clone of commit 4419335, with an empty HOME
and its own build folder, on eight threads (four in the ECO rounds). It
started at 23:15 and ended at 00:49 with exit status 0, 1 hour 34 minutes in
all: synthesis to GDS in 65 minutes, the sign-off in 25, the final checks and
``make dfe9-checks`` in 4.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 114 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kowari_dfe9-a: 30 passed; not applicable: rebuilt, levels,
   faults, record

Every stage gave run 28's figures: +0.065 ns at placement, -0.136 ns on the
global routes after their repair, +0.276 ns extracted after detailed routing,
70 nets routed again in the first ECO round and none in the second and third.
The sign-off figures equal run 28's to the last digit (setup +0.27567 ns,
hold +0.03003 ns, 199.2 mW, 1,222,632 um2 of cells, 3,213,474 um of wire).
Global placement ran here from synthesis, where run 28 reused run 25's, and
came out the same.

The first recorded run writes the derivative's 14 figures to
``runs/signoff.csv`` under ``kowari_dfe9-a`` and compares none, so
``record`` is not applicable here. The released rows are unchanged.

Own checks
==========

========================================= ================================
check                                     result
========================================= ================================
scan shift, final netlist                 pass, 7 chains, 0 wrong bits
four-state, final netlist                 pass
four-state, nine-lane RTL                 pass
reset cone, nine-lane RTL                 pass: 132 pin groups on 10 SRAMs
                                          and 9 clock gates
floorplan check, final database           pass, 49.9% of the free area
bank ports and broadcast, final database  SRAM pin slew at most 0.323 ns,
                                          branches at least +5.045 ns
preamble_tag, prove and cover             pass
symbol_sum, prove and cover               pass
========================================= ================================

The 76 gate copies that give each lane its own error branch are made before
global placement, so ``equiv`` (synthesized netlist against the final one)
and ``rtl`` (RTL against the final netlist) both cover them, and both pass.
``rtl`` is not a full proof: 26 of 23,418 compare points, all in
``u_combine.sum_i`` and ``sum_q``, rest on 20,000 random cycles.

Not run: revision B, the hand-off views and ``signoff run --release``.
