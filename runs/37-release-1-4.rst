=================================================================
Run 37: release 1.4, the halt crossings mended and laid out again
=================================================================

The RTL change of 138f10e and 00b4f67 mends three faults at the handover of
a halt between clk_core and clk_smp (doc/verification.rst, Halt crossings).
It changes the released block and the derivative alike, so both levels were
laid out again from synthesis. The derivative carries CLIPPED in its RTL
patch since 138f10e, so its new layout needs no metal-only change.

First attempt
=============

One clean clone of 138f10e with an empty HOME and an empty build folder ran
``make dfe9-signoff`` and ``make signoff`` side by side from 22:38. The
released block stopped in global placement of revision A, in the flow's own
sizing of the error broadcast after the weak buffer step:

.. code-block:: text

   Weak buffers on nets of 200 um or more: 393 now buf_4
   [CRITICAL ORD-2008] unknown master term type
   make[2]: *** [/opt/orfs/flow/Makefile:459: do-3_3_place_gp] Error 1

At the same time the project's reset cone check failed on the new RTL (90
pin groups on 7 SRAMs and 6 clock gates). 138f10e masked hdr_valid and
ref_valid with the new ready reset on their way into the sequencer. That
reset asserts at once, so it stood in the cone of the sequencer's state and
of every bank request, which the specification forbids (Memories). 00b4f67
feeds the valids in unmasked again: the ports stay closed from the fall of
either reset, and what the sequencer takes in the two edges before its halt
is discarded by the halt. The reset cone check then passed, and global
placement of the six-lane block completed on the new netlist in the working
copy (3_3_place_gp in 312 s, error broadcast sized as before). Why OpenROAD
met an unknown terminal type on 138f10e's netlist was not found. Both runs
were stopped at 22:52, in global placement.

Second attempt
==============

The same clone, brought to 00b4f67 and with its build folder emptied, ran
both targets side by side again from 23:01.

The flow stages ran at the pinned thread counts (seven for each released
revision, eight and six for the derivative's, four for every ECO round), 28
threads on 15 cores until the first ECO rounds. Global routing left no
overflow in any revision:

=================== ============ ============ ============== ==============
figure              kowari_dfe-a kowari_dfe-b kowari_dfe9-a  kowari_dfe9-b
=================== ============ ============ ============== ==============
setup, global route +0.032 ns    -0.036 ns    -0.151 ns      -0.020 ns
overflow            0            0            0              0
detailed route      67 min       80 min       not recorded   not recorded
ECO round 1         +0.108 to    +0.250 to    +0.318 to      +0.219 to
                    +0.275 ns    +0.261 ns    +0.294 ns      +0.220 ns
ECO rounds 2 and 3  +0.277 ns    no change    see below      no change
=================== ============ ============ ============== ==============

The ECO rows give the flow's own setup figure on extracted parasitics before
and after each round, and every round was kept. The released block's revision B
reached its GDS at 02:25 and the derivative's at 03:34.

Revision B of the released block
================================

Revision A was still in its ECO rounds when revision B's GDS was ready, and
``make signoff`` signs off revision B only after revision A's checks. To fit
the session, ``make signoff-check-b`` was run by hand at 02:38 on the same
checkout, with the lock of every sign-off run in the build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3229 s
   SIGNOFF PASS kowari_dfe-b: 30 passed; not applicable: rebuilt, levels, faults, record

Its final checks passed (scan shift through the seven chains of 880 to 881
and 74 flops, four-state, the floorplan check at 55.6% of the free area),
and its views read back (19 items). The sign-off took 59 minutes, 54 of them
in the DRC with the kit's extra rules.
