===================================
Run 03: six-lane placement, A and B
===================================

The six-lane netlist (commit 03b0ccb RTL, 697,292 um2 after synthesis without
ABC buffers) was placed in both revisions from one synthesis, four threads.
Timing is at the slow corner with estimated wires, ideal clocks, 5% derates
and 3% setup uncertainty, after one timing repair at placement.

The first outline
=================

The sizing rule (synthesized area plus 20% at 50% of the free area) gives 457
rows of core. Two floorplans were tried at that size.

- Both SRAM columns short on the south edge: the placer filled the rows behind
  the top banks, and the trial global route had 9,787 overflows, 9,388 of them
  over symbol lanes 2 and 3, where no vertical layer crosses an SRAM. Setup
  was -0.057 ns.

  .. code-block:: text

     Metal2 ... 0 / 2 / 1767
     Metal4 ... 0 / 4 / 6999
     Total      8 / 6 / 9787

- The west column stretched to the full height, with two channels of 486 um,
  and symbol lane 2 alone above the east pair, facing up under the notch
  floor: zero overflow, but the legalized cells came to 855,080 um2, 23% over
  synthesis (scan flops 11%, tie cells 7%), which is 51.0% of the free area.
  The floorplan check failed on utilization, and revision B would have reached
  56.6%.

So the outline is sized from the legalized area plus 4% for the clock tree and
the repair after it, as after run 02: 473 rows, core 1,720.32 x 1,787.94 um
with a 640.32 x 461.16 um notch. Revision B's strip is 66 rows (249.48 um),
8.97% of revision A's free area.

Results
=======

========================================= ================ ================
figure                                    revision A       revision B
========================================= ================ ================
free area (um2)                           1,780,372        1,620,624
utilization at placement                  48.5%            53.4%
density over placeable area               56.2%            62.8%
setup at slow, WNS / TNS (ns)             -0.071 / -0.433  -0.096 / -0.574
setup at fast, WNS (ns)                   +3.06            +3.06
hold, WNS (ns), ideal clocks              +0.002           -0.001
trial global route, overflow              0                185
========================================= ================ ================

The target for this stage is a slow WNS no worse than -5% of the period
(-0.43 ns); both revisions are inside it. Revision B's 185 overflows lie in
the spine beside the east end of sample lane 0.

Worst paths at slow, revision A:

- Symbol-lane write-back, ``symbol_lane[1].u_lane.update_valid`` to
  ``bank_write_data[0]``, -0.071 ns: rotation of the scaled error by the tap's
  code, rounding, the 24-bit add to the held coefficient and saturation in one
  cycle, with about 1.3 ns in the fanout trees of ``update_valid`` and
  ``update_code``. Duplicating those registers, or decoding the rotation a
  cycle earlier, is the next step.
- Sample-lane update products, ``u_combine.scaled_ff`` to
  ``update_i_high_part``, -0.05 ns: the combiner's error crosses the spine
  into the Booth stage with no register, as the schedule intends.
- Slicer step, into ``out_dec[2]`` and ``out_sym``, -0.03 ns.

Early sign-off on the placed revision A (``signoff run --early``) gives
SIGNOFF PARTIAL: lock, constrained and exceptions pass, and the only open item
is ``sdc:period/func``, the locked clk_core period of 7.2727 ns against the
six-lane 8.5106 ns. ``make ci-flow`` from an empty build folder took 9 min
52 s.

Not run: the clock tree, routing and anything after them. Hold is -1 ps in B
with ideal clocks.

Revision A placed:

.. image:: images/placed_a.png

Revision B placed:

.. image:: images/placed_b.png
