=======================================================================
Run 35: kowari_dfe9, STATUS bit 6 in metal only, antennas and the lists
=======================================================================

Run 34 left both ECO'd revisions short of sign-off on antennas alone:
revision A's stage stopped on the reset event's new net (ratio 265 on
Metal4 at a mux select, limit 200), and revision B's sign-off failed on
reference_ready, a net of the base that the router had moved. This run found
why, changed the stage and both lists, and signed both revisions off in one
build on run 33's bases (commits db991e9 to 30cfb0e). The release run that
followed (runs/36) rebuilt everything from a clean checkout.

Why the router's antennas slipped through
=========================================

The stage checked antennas on the touched nets only, so a neighbour that the
detailed router moved was not read. It now runs ``check_antennas`` on the
whole block, whose base has no violation, and stops on any net. It stopped
on run 34's revision B database at once:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 1 pin violations.
   Net: reference_ready
     Pin:   u_sequencer.refs_taken\[0\]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
       Cumulative area ratio:  354.87
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

Run 34's stage also ran ``repair_antennas -jumper_only`` on the global
routes. The global router inserts jumpers only while no net of the block
holds a detailed wire, and in an ECO every untouched net does, so the
command did nothing. A diode would be a new cell. The antenna rule must
therefore be kept by the patch list itself. A long new net is at risk when
it runs on Metal3 or Metal4 into a gate and meets its driver only on a
higher layer, since the gate then sees that run alone at its layer.

Screening on the global routes
==============================

The detailed router follows the global routes' layers closely: revision B's
read value from cluster 47 had 684 um of Metal5 guide and was routed with
678 um of Metal5, and from cluster 60 it had 706 um of Metal3 guide and was
routed with 721 um of Metal3. ``make dfe9-eco-screen-b`` (``ECO_SCREEN=1``)
runs the stage to the global routes only, detaches every detailed wire so
that the checker reads the global routes, and reports each touched net's
guide per layer and its antenna check. It takes about three minutes.

============================== =================================== ==========================
revision B, clusters           screen on the global routes         whole stage
============================== =================================== ==========================
all in 47 (run 34)             clean                               reference_ready moved, 354.9
clear, hold, read in 60        eco_clipped_read, 706 um Metal3     eco_clipped_read 618.1
                               under 173 um Metal4                 (Metal3), 639.1 (Metal4)
clear, hold in 60, read in 87  eco_clipped flagged                 not run
clear, hold in 60, read in 59  eco_clipped_read flagged            not run
clear, hold in 60, read in 23  clean                               eco_clipped 203.4 at
                                                                   spare_23_mux2/A1 (Metal4)
clear, hold in 60, read in 47  clean                               clean, 7 nets moved
============================== =================================== ==========================

The screen missed one case. Run 34's list for revision A gives the reset
event's select a Metal4 ratio of 264.2 on the global routes as well, but
there the global route met the driver at Metal4, so the check passed, and
the detailed router then reached the driver on Metal5. It is a filter, not
a check.

The lists
=========

Revision A keeps run 34's clusters. The reset event's net runs about 800 um
on Metal4 from cluster 59 to the step mux's select (0.41 um2 of gate). A
spare NAND2 input of the same cluster 55 is connected to it as well: it adds
0.24 um2 of gate area, drives nothing, and takes the ratio to about 166. The
stage then passed with no violation on any net.

In revision B reference_ready runs from its register beside cluster 47 down
to the lower notch floor, across the ends of the long nets into cluster 47.
The clear and hold gates move to cluster 60, 100 um south, and only the read
mux stays in cluster 47, from where the read value runs on Metal2 and Metal3
alone (57.7 and 721.2 um) and meets its driver on those layers.

=============== =================== =========== ==============================
spare cell      place, revision B   distance    to
=============== =================== =========== ==============================
spare_39_and2   985.9, 260.8        16 um       the fit test _017913_
spare_39_nand2  975.4, 260.8        46 um       x_fits (_018201_)
spare_39_flop_0 975.4, 257.0        5 um        its chain's next flop
spare_55_mux2   993.1, 661.5        101 um      the step (_010836_)
spare_60_nor2_0 799.2, 1,368.4      70 um       the STATUS write decode
spare_47_mux2   806.4, 1,470.4      103 um      bit 6 of the other registers
spare_23_buf_4  820.3, 1,164.2      134 um      a load of smp_reset_event
=============== =================== =========== ==============================

The distance is to the nearest design cell on the spare's nets
(``flow/used_spares.tcl``). Revision A uses 14 spare cells, revision B 13.

Results in this build
=====================

Revision A's stage took 19 minutes on four threads (12 min 46 s of detailed
routing), and the final report and GDS 5 minutes more. Revision B's stage
took 28 minutes (18 min 18 s of detailed routing) beside two other runs.

.. code-block:: text

   revision A
   ECO: untouched nets whose wires the router changed: 6
   SIGNOFF PASS kowari_dfe9-eco-a: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed   (base_layers, pins, outline: 0 changes;
                                             cells added, removed, resized, moved 0; nets rerouted 52)
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   clip netlist PASS clip_status, clip_reset_core, clip_reset_smp

Revision A's final checks (scan shift, four-state, floorplan, spare tiles),
its views with their read-back (19 items) and the three CLIPPED runs on its
final netlist passed.

.. code-block:: text

   revision B
   ECO: untouched nets whose wires the router changed: 7
   SIGNOFF PASS kowari_dfe9-eco-b: 30 passed; not applicable: rebuilt, levels, faults, record
   setup +0.2425 ns at slow, hold +0.0279 ns at fast (the base: +0.2872, +0.0279)
   PASS  frozen       3 of 3 items passed   (0 changes; cells 0; nets rerouted 46)

Revision B's final checks, views and CLIPPED runs passed as well.

``make dfe9-eco-paths-a`` and ``-b``, with the extracted parasitics of each
final database:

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

The tap on the fit tests costs the slicer step 0.069 ns in revision A and
0.219 ns in revision B, where the second half of q_fits (``_017863_``) now
runs 87 um to cluster 39 and the step became the block's worst path. The
global-route timing had shown the same in both (A -0.086 to -0.124 ns, B
+0.017 to -0.207 ns on the estimate). Cluster 39 is the nearest to the fit
tests in both revisions, so no other choice was shorter.


Both revisions' figures are recorded as ``kowari_dfe9-eco-a`` and ``-b`` in
``runs/signoff.csv``, replacing run 34's rows of revision B. Run 36 rebuilt
the same databases byte for byte from a clean checkout, and its release runs
matched these rows.
