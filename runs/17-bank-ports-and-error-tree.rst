===================================================
Run 17: bank port registers and the error broadcast
===================================================

Run 15 left revision B with two misses, both from placement: sample lane 0's
bank write enable register stood 510 um from its bank, and the combiner's
scaled error reached sample lane 1 through small buffers that the routed
wires overloaded. This run fixes each at its cause and judges the fixes at
placement and on the global routes before routing. It is one ``make
signoff`` on a fresh clone of commit c68bbe0, with an empty build folder and
the locked limits beside it, on 15 cores (both revisions on seven threads
each).

Changes
=======

- Bank port registers: the 84 registers on each bank's enables, addresses,
  write data and read data (80 for the ring) are placed in the first rows in
  front of the SRAM's pins and fixed for global placement, then released.
- Error broadcast: each of the 194 scaled-error nets is rebuilt after global
  placement as a root buffer beside its register and a branch buffer for
  each group of at most eight loads of a lane, sized for 0.25 ns of slew at
  the loads on the placement and again on the global routes.
- Weak drivers: load, slew and setup repair never take buf_1, buf_2 or the
  delay cells; hold repair alone does. Load and slew repair buffer with
  buf_4. Small buffers that global placement leaves on nets of 200 um or more
  become buf_4. Repair margins of 50% on placement wires and 30% on global
  routes come from the estimate-to-extraction step measured on run 15's
  final database (Floorplan and clocking, Cells and margins of the repairs).
- ECO: the repair commands estimate the wires of the nets that they create or
  change, a net over its limits is split near its far loads, and a round
  whose extracted result is worse than its input is not kept.
- Fill takes the kit's decap cells first (run 16).

Trials before the clean run
===========================

The first trials of revision A, from global placement to global routing on
seven threads, found four faults of the approach before the clean run:

- With buf_1 and buf_2 left out of global placement's own timing repair, it
  took sg13g2_buf_8 for 3,447 buffers, and the placed cell area grew from
  863,135 um2 (run 15) to 918,431 um2. The outline allows 51% of its free
  area, about 958,000 um2 at the end, and run 15 ended at 944,678 um2. Global
  placement now keeps the small buffers, and the 424 of them (revision A) on nets of
  200 um or more become buf_4 afterwards (about 2,500 um2).
- The placed repair's hold pass, with ideal clocks and buf_4 as its smallest
  buffer, added 31,000 um2. The placed repair now fixes setup alone.
- After ``unset_dont_use``, hold repair in the same session still took buf_4
  (2,141 hold buffers after the tree): the resizer keeps the buffer list of
  its first repair. Reporting the buffers builds the list again, and the log
  now names the hold buffer at each change (``Cells for hold repair: hold
  buffer sg13g2_dlygate4sd3_1``).
- Don't-touch on the tree's buffers or nets stopped the repairs
  (``RSZ-3006 Failed to insert buffer before loads for net error_ff[26]``,
  ``ODB-0373 Attempt to connect iterm to dont_touch net error_trunk_62``), and
  resizing the tree's buffers on the global routes before the repairs left
  the estimate in a state that repair_design refused
  (``EST-0104 inconsistent parasitics state``). The tree is not don't-touch,
  and on the global routes it is sized after the repairs.

A first tree without root buffers had the registers drive the wire to the
lanes themselves (0.254 pF, 0.85 ns from the register), and its sample-lane
loads read +0.16 to +0.18 ns at placement against +0.55 to +0.75 ns in run
15. With the root buffers they read +0.75 and +1.00 ns.

Placement and global routing
============================

Setup at slow and hold at fast on the global routes, after the repairs there
(the flow's own figures, as in run 15); each bank's longest port net and its
worst SRAM input pin slew at slow on the global routes (limit 0.595 ns); and
the worst slack at the loads of the error broadcast in the sample lanes, on
the global routes (``bank_ports_grt.rpt``, ``error_tree_grt.rpt``; run 15's
from ``make report-broadcast`` on its databases, routed globally again):

==================================== ================= ================= ================= =================
figure                               A, run 15         A, run 17         B, run 15         B, run 17
==================================== ================= ================= ================= =================
setup / hold on global routes (ns)   -0.227 / -0.008   +0.090 / +0.006   -0.114 / +0.020   -0.026 / +0.032
longest bank port net (um)           818.6             112.7             650.3             100.9
worst SRAM input pin slew (ns)       0.567 (A_ADDR[7]) 0.302             0.611 (A_MEN)     0.293
error loads, sample lane 0 (ns)      -0.053            +0.253            +0.090            +0.197
error loads, sample lane 1 (ns)      +0.092            +0.146            +0.070            -0.026
cell area after the tree (um2)       933,122           928,470           932,819           929,240
==================================== ================= ================= ================= =================

Every bank's port nets are now at most 113 um long in both revisions, and no
SRAM input pin sees more than 0.31 ns of slew, where run 15 had 0.61 ns at
sample lane 0's A_MEN in revision B. Revision B's worst path on the global
routes is on the error broadcast to sample lane 1 (-0.026 ns),
whose branches stay long: the lanes' update products are spread over up to
880 um, so a branch of eight loads spans most of that. The flow's stage
metric, taken after the antenna diodes with the flow's own estimate, read
-0.254 and -0.335 ns (run 15: -0.846 and -0.178 ns).

ECO
===

Run 15's third round left the buf_2 and buf_1 on revision B's worst path as
they were because its timing repair saw no miss. Every round of run 15 logs
the same lines (third round of revision B):

.. code-block:: text

   Before the ECO
   worst slack max -1.426
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0098] No setup violations found
   After the ECO
   worst slack max -0.243

The session has the extracted SPEF and no other parasitics source, so every
net that the repair commands create or change carries no wire at all. A probe
of that round on run 15's ``5_5_eco.odb`` read -1.387 ns after
``repair_design``, and +0.080 ns with no miss once the driver rule had made
``fanout20375`` a buf_8: the new net of ``fanout20388``, whose loads lie
about 900 um north, read 0.019 pF (its pins) against 0.328 pF extracted. The
ECO now sets the placement estimate as the source for changed nets
(``est::set_parasitics_src placement``), after the clock pin buffers, whose
tree nets it would otherwise estimate at a third of their extracted load.
Setup repair skips buffer removal, which stopped the incremental global
router (GRT-0703).

On run 15's revision B databases, before the clean run (flow's extracted
figures, setup / hold / pins over slew or load):

================================= ===================== ===========================
round                             before                after
================================= ===================== ===========================
run 15, third round               -1.426 / +0.031 / 3   -0.243 / +0.031 / 2
changed ECO, third round          -1.426 / +0.031 / 3   +0.083 / +0.031 / 0, kept
changed ECO, first round          -0.388 / -0.183 / 44  +0.102 / -0.171 / 4, kept
================================= ===================== ===========================

The third round split the write-enable net of sample lane 0's bank with a
buf_4 beside the SRAM and made ``fanout20317`` a buf_4, and the path through
``place18013`` read +0.632 ns after it. The acceptance rule was seen to
reject a round: a first version of the first round printed ``ECO: round not
kept: hold worse; before setup -0.388 ns, hold -0.183 ns, electrical 44;
after setup +0.063 ns, hold -0.213 ns, electrical 6``, set its database
aside, and passed its input on unchanged. A slack that still meets after a
round does not count against it. One fault of the split rule was found in
those trials and is not in this run's flow: in a later round a far group
whose one load is an earlier split buffer gets a second buffer beside it,
which leaves the long wire as it was (three nets in a second round).

ECO rounds of the clean run
===========================

Each round's report (``5_*_eco_result.rpt``), the flow's extracted figures
(setup at slow / hold at fast / pins over slew or load):

====== ======================== ======================== =====================
round  revision A               revision B               routed again (A, B)
====== ======================== ======================== =====================
1      +0.287 / -0.041 / 2 to   +0.198 / +0.015 / 3 to   598, 232 nets
       +0.095 / +0.028 / 1,     +0.170 / -0.007 / 0,
       kept                     not kept, hold worse
2      to +0.093 / +0.029 / 1,  the same as round 1,     36, 232 nets
       kept                     not kept
3      to +0.093 / +0.031 / 0,  the same as round 1,     44, 232 nets
       kept                     not kept
====== ======================== ======================== =====================

Revision B met setup and hold before any round. Its first round split the
one net over its slew limit and gave two clock pins of sample lane 1 buffers
of their own, but its hold repair left -0.007 ns after routing, so the round
was not kept. A round that is not kept passes its input on unchanged, and the
next round then makes the same edits to the same database, so rounds two and
three repeated it to the picosecond. Revision A's second and third rounds
split the same capacitance miss twice (``fetch_tap[0]``, 0.31 pF against
0.30): the second buffer of the third round stood beside the first, as the
trials had found, and the miss cleared in the third round.

Sign-off
========

``make signoff`` ended after 3 hours 21 minutes with exit status 2:

.. code-block:: text

   SIGNOFF FAIL kowari_dfe-b (not signed off): 27 passed; failed: slack, clocks; open: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL kowari_dfe-a (not signed off): 29 passed; failed: parasitics; not applicable: rebuilt, levels, faults, record
   FAIL  parasitics   0 of 3 items passed, 221 s
           fail slow_1p08V_125C: 1 of 64759 loaded nets have no or partial parasitics (unrouted or open?): net15525
   FAIL  slack        39 of 40 items passed, 202 s
           fail pending/*: nothing fails under the pending row kowari_dfe-b:slack:*: remove the row
   FAIL  clocks       14 of 16 items passed, 269 s
           fail slew/func/typ_1p20V_25C: 322.69 ps (at most 150), sample_lane[1].u_lane.forward_q_low_part[6]$_DFF_P_/CLK; 2 of 5353 pins over
   OPEN  electrical   17 of 19 items passed, 198 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst sample_lane[1].u_lane.product_i[23]$_DFF_P_/D 2.554 ns (at most 2.507), ANTENNA_5/A 2.554 ns (at most 2.507)

============================== ================= =================
figure                         revision A        revision B
============================== ================= =================
setup at slow (ns)             +0.0928           +0.1984
hold, worst corner (ns)        +0.0314 (fast)    +0.0149 (fast)
slew, load, fanout             pass              3 slew pins, one net
clock pin slew at typical      pass              2 pins, 322.69 ps
parasitics                     net15525 partial  pass
drc, lvs, routing, antenna     pass              pass
power                          139.49 mW         140.15 mW
static IR, worst rail          0.146%            0.172%
cells                          945,524 um2       945,090 um2
utilization                    50.3%             55.3%
wire                           2,612,474 um      2,723,345 um
============================== ================= =================

Revision A passes every other check, with 0.073 ns more setup slack than
run 15. Net15525 is the reset of eight of the ring read side's Gray and
synchronizer registers, driven by a buf_1 from global placement, with 9 pins
and a routed wire; LVS, routing and antenna pass on it, so the extraction
leaves part of a connected net unjoined. Its cause was not found in this
session. Revision B's slack check failed only because run 15's pending row
for its setup miss had nothing left under it; its setup and hold pass. Its
clock pins and the slew net are the items that its not-kept first round had
mended. The three items now stand in signoff/pending; the sign-off was not
run again with the new rows.

The project's own checks pass on both final databases: scan shift through
all seven chains, the four-state simulation, the floorplan check
(utilization 50.3% and 55.3%), the views (19 items read back each), and
``make compare-revisions``. The rtl check left 12 compare points of revision
A and 10 of revision B resting on random cycles (Verification, Equivalence of
the netlists).

Not run
=======

- ``signoff run --release`` on either revision.
- A sign-off of run 17's databases with the new pending rows.
- The trial fix of the split rule (a far group whose one load is a split
  buffer gets no second buffer), and a rule that varies a round after one
  that was not kept, so that it does not repeat; neither is in the flow.
