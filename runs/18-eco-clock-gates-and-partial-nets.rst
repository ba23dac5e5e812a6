=======================================================
Run 18: ECO clock pins and nets with partial parasitics
=======================================================

Run 17 left three items, each on one net or pin. Revision A failed the
parasitics check on one net, and revision B's first ECO round, which mended
its clock pin slews and its one slew net, was not kept for a hold miss of
7 ps. This run fixes both causes in the ECO and is one ``make signoff`` on a
fresh clone of commit 2ee94ec, with an empty build folder and the locked
limits beside it, on 15 cores (both revisions on seven threads each). Every
stage up to the ECO is run 17's flow and read the same figures: global routes
at +0.090 / +0.006 ns (A) and -0.026 / +0.032 ns (B).

Causes
======

Revision B's first round in run 17 gave a clock buffer to every register or
gate clock pin over 0.15 ns at the slow corner, and two of them were lane
clock gates (``sample_lane[0]`` at 0.254 ns, ``symbol_lane[3]`` at 0.277 ns).
A buffer at a gate's CLK pin delays the lane's whole gated branch. A probe of
the round's set-aside database with its extracted SPEF found the hold miss on
a scan path into that branch:

.. code-block:: text

   Startpoint: u_combine.scaled_feedback_q[16]$_DFF_P_
   Endpoint: symbol_lane[3].u_lane.product_q[8]$_SDFF_PN0_
        1    0.006    0.018    0.157    0.721 ^ eco_5_4_clock_buffer_320265/X (sg13g2_buf_8)
        1    0.019    0.057    0.094    0.814 ^ symbol_lane[3].u_lane.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
                                        -0.007   slack (VIOLATED)

The gates' pins pass the sign-off's clock slew limit (150 ps at typical), so
the ECO now buffers edge-triggered register clock pins alone
(``all_registers -edge_triggered -clock_pins``).

Net15525 drives the RESET_B pins of eight ring read side registers from a
buf_1. Its extracted network already lacked one pin in the SPEF of the
detailed route, before any ECO round, and the ECO never changed it:

.. code-block:: text

   Found 1 partially unannotated drivers.
    place15526/X
     u_ring_rd.u_write_gray_sync.stage2_q\[4\]$_DFF_PN0_/RESET_B

In the SPEF that pin's branch (its Via1 and 4.2 um of Metal2) joins no other
node, while the routed wire, LVS and the router's checks show it connected
at a Metal2 jog. We did not find why the extractor leaves that branch apart.
Each ECO round now routes again every net whose driver the annotation report
lists as partly unannotated in its input, and counts such nets among the
figures that a kept round must not worsen.

Trial before the clean run
==========================

The changed first round on run 17's routed databases (flow's extracted
figures, setup at slow / hold at fast / pins over slew or load / nets with
partial parasitics):

======== ============================ ============================ ========
revision before                       after                        result
======== ============================ ============================ ========
A        +0.287 / -0.041 / 2 / 1      +0.116 / +0.028 / 1 / 0      kept
B        +0.198 / +0.015 / 3 / 0      +0.182 / +0.021 / 0 / 0      kept
======== ============================ ============================ ========

Net15525 routed again came out whole, and revision B's round kept its two
clock pin buffers and its split of the slew net.

ECO rounds of the clean run
===========================

Each round's report (``5_*_eco_result.rpt``), the flow's extracted figures
(setup at slow / hold at fast / pins over slew or load / nets with partial
parasitics):

====== ============================ ============================ ===========
round  revision A                   revision B                   routed
                                                                 again
                                                                 (A, B)
====== ============================ ============================ ===========
1      +0.287 / -0.041 / 2 / 1 to   +0.198 / +0.015 / 3 / 0 to   599, 202
       +0.116 / +0.028 / 1 / 0,     +0.182 / +0.021 / 0 / 0,
       kept                         kept
2      to +0.114 / +0.029 / 1 / 0,  to +0.182 / +0.033 / 0 / 0,  36, 21
       kept                         kept
3      to +0.114 / +0.031 / 0 / 0,  unchanged, kept              44, 0
       kept
====== ============================ ============================ ===========

Revision A's first round added nine clock pin buffers and two splits and
routed net15525 again. Revision B's first round gave two register clock pins
buffers of their own (``sample_lane[1]`` ``forward_q_low_part[6]`` and
``product_q[11]``) and split the one net over its slew limit (driven by
``_115306_``, an xor2_1). Revision A's last capacitance miss took one split a
round and cleared in the third, as in run 17.

Sign-off
========

``make signoff`` ended after 2 hours 41 minutes with exit status 0. Both
revisions gave SIGNOFF PASS, 30 checks passed each (not applicable: rebuilt,
levels, faults, record), with signoff/pending empty. The project's own
checks passed in both revisions: the scan shift through seven chains (six of
880 flops, one of 73), the four-state simulation of the final netlist, the
floorplan check, the view read-back (19 items) and the comparison of the
revisions.

============================== ================= ================= ================= =================
figure                         A, run 17         A, run 18         B, run 17         B, run 18
============================== ================= ================= ================= =================
verdict                        SIGNOFF FAIL      SIGNOFF PASS      SIGNOFF FAIL      SIGNOFF PASS
setup at slow (ns)             +0.0928           +0.1138           +0.1984           +0.1816
hold, worst corner (ns)        +0.0314 (fast)    +0.0314 (fast)    +0.0149 (fast)    +0.0332 (fast)
slew, load, fanout             pass              pass              3 slew pins       pass
clock pin slew at typical      pass              119.46 ps         2 pins, 322.69 ps 89.3 ps
skew at port registers (ns)    pass              0.272             pass              0.207
parasitics                     1 net partial     pass              pass              pass
cell area (um2)                945,524           945,524           945,090           945,370
utilization of the free area   50.3%             50.3%             55.3%             55.3%
wire length (um)               2,612,475         2,612,475         2,723,350         2,722,465
power (mW)                     139.49            139.49            140.15            140.12
static IR drop, worst rail     0.15%             0.15% (VSS)       0.17%             0.17% (VSS)
============================== ================= ================= ================= =================

Revision A's worst setup path runs from the combiner's scaled feedforward
error (``u_combine.scaled_ff_i[16]``) to sample lane 0's update register
(``update_i_low_part[21]``). Its worst slew pin is ``_187871_/B`` at
2.268 ns against 2.507. Revision B's worst slew pin is
``product_q[18]/D`` at 2.312 ns.

The rtl check left the same compare points undecided as in run 17 (12 in
revision A, 10 in revision B), each resting on 64 random runs of 20,000
cycles with no difference. The mutant check caught 30 of 30 mutants in all
and 18 of 20 in control logic, where run 17 caught 19 of 20. The survivors
are mutants 99 and 106. The command proved one other control mutant
equivalent in this run, and mutant 106 in run 17 but not in this one. Both
99 and 106 are proved equivalent by the project's own formal proofs
(``tests/formal``, preamble_tag and symbol_sum), and the check passes at
both counts.

Not run
=======

The release bars (``signoff run --release``) were started on this run's
databases and cut off by a stop of the machine before they ended, so they
have no verdict from run 18 (see run 19).
