=================================================
Run 15: make signoff from a clean checkout
=================================================

``make signoff`` on a fresh clone of commit 772e0f2, with an empty build
folder. Revision A was placed first, and the two revisions were then built
side by side on seven threads each. Every stage through global routing gave
run 12's figures again (setup -0.227 ns and hold -0.008 ns in revision A,
-0.114 and +0.020 ns in revision B, on the global routes), and detailed
routing ended with no violation in 34 minutes for each revision. This is the
first run in which both ECO rounds are the committed ones: run 14's first
round was run 12's.

Two ECO rounds
==============

The rounds did not converge. The flow's figures, read on the extracted
wires of each round's input and output:

============================== ================= =================
figure (flow, extracted)       revision A        revision B
============================== ================= =================
before the first round (ns)    -0.163 / -0.049   -0.388 / -0.183
after the first round          -0.476 / -0.002   -0.401 / -0.089
after the second round         -0.264 / +0.026   -1.426 / +0.031
============================== ================= =================

Setup is given first and hold second. The whole sign-off of both databases
was stopped once its timing and electrical checks had run:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 188 s
   FAIL  slack        38 of 39 items passed, 192 s
   OPEN  electrical   9 of 19 items passed, 185 s
   OPEN  slack        38 of 39 items passed, 191 s

Revision A failed by 0.264 ns at slow. The path runs from the combiner's
scaled error to sample lane 0 through a buffer that the second round's
``repair_design`` had inserted:

.. code-block:: text

     5   63.2056    0.3339    0.5743    3.2122 v u_combine.scaled_ff_q[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     8  334.1893    2.1060    1.5486    4.9717 ^ fanout20368/X (sg13g2_buf_1)
                                       -0.2638   slack (VIOLATED)

The round sized that buffer for a net without wires, because its new nets
carry no extracted parasitics until the next extraction (EST-0027). Routed,
the net held 334 fF against the buf_1's 300 fF. The same round's antenna
repair put nine diodes on one net of ``place17642``, which took it to a
fanout of 13 against 8. Revision B's worst path (-1.425 ns) crossed three weak
buffers in a row on the error broadcast to sample lane 1. The last, a buf_1
from the second round, drove 352 fF and 15 pins, seven of them diodes.

Third round
===========

The rounds' own nets are the cause, so a round after them repairs them on
extracted wires. The third round runs the same script, but the buffers that
it inserts for load, slew and setup leave out sg13g2_buf_1 and sg13g2_buf_2,
since sign-off alone will extract its nets. With only those two left out
(commit 7d35b8b), ``repair_design`` took sg13g2_dlygate4sd3_1 as its smallest
buffer: two delay cells went into revision A and three onto revision B's
error broadcast, where the result read -1.491 ns. Commit a8ff20a leaves the
delay cells out as well, except for hold repair.

============================== ================= =================
third round (flow, extracted)  revision A        revision B
============================== ================= =================
drivers resized                1                 2
buffers inserted               2                 3
hold buffers                   2                 0
nets routed again              38                29
setup after (ns)               +0.020            -0.243
hold after (ns)                +0.029            +0.031
============================== ================= =================

The third round continued run 15's databases. Rounds one and two were kept,
because the change acts only under ``ECO_DONT_USE``, which they do not set, so
a8ff20a gives them the same inputs and commands as 772e0f2 did. Their outputs
were copied into a second clone of a8ff20a with one common time stamp, and
``make signoff`` was run there again.

A later whole ``make signoff`` on a fresh clone of 9d6c213 (release 1.0,
whose flow is a8ff20a's), with the locked limits beside it, took 205 minutes
on 15 cores and gave every figure below again to the last digit, and every
stage through global routing and each ECO round read the same figures. The
three-round flow therefore rebuilds the released databases by itself,
without the copied rounds. With the locked copy present the lock check ran,
and revision A gave SIGNOFF PASS with 30 checks and revision B SIGNOFF OPEN
with 28 passed.

Sign-off
========

``signoff run signoff/kowari_dfe.toml -D rev=a --record`` and ``-D rev=b``,
whole, from the second clone's ``make signoff``:

.. code-block:: text

   SIGNOFF PASS kowari_dfe-a: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN kowari_dfe-b (not signed off): 27 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

The lock check compares the limits with their locked copy, which a fresh
clone does not hold, so it was not applicable there; ``signoff lock`` passes
in the working copy of the same commit.

============================== ================= ==========================
figure                         revision A        revision B
============================== ================= ==========================
setup at slow (ns)             +0.0199           -0.2429 (12 endpoints)
hold, worst corner (ns)        +0.0294 (fast)    +0.0309 (fast)
slew pins over                 0                 2, A_MEN and A_WEN of
                                                 sample lane 0's bank
load and fanout pins over      0                 0
drc                            pass, main and    pass, main and extra rules
                               extra rules
                               (57 minutes)      (46 minutes)
lvs                            pass              pass
power                          141.33 mW         142.34 mW
static IR                      0.13% VDD,        0.10% VDD, 0.12% VSS
                               0.09% VSS
cells                          944,678 um2       941,029 um2
wire                           2,607,267 um      2,694,796 um
============================== ================= ==========================

The flow's extracted figure after the third round, +0.020 ns, is sign-off's
+0.0199 ns for revision A, and -0.243 ns against -0.2429 ns for revision B.
Revision B's worst path still crosses two weak buffers on the error
broadcast: a buf_2 from placement on 386 fF and a buf_1 that the first round
added on 229 fF, with slews of 1.2 and 1.4 ns. Both lie inside their load
limits, so neither the driver rule nor ``repair_design`` touches them, and
the third round's timing repair, which sees their extracted wires, did not
size them up. Both of revision B's rows stay
in signoff/pending with their figures.

The first clone's third round (commit 7d35b8b, delay cells allowed) also
gave SIGNOFF PASS for revision A (29 passed) and SIGNOFF OPEN for revision B
at -1.4912 ns; that run is not the release.

The project's own checks pass on both final databases: scan shift through
all seven chains (256 bits a chain on chains 0 to 5, 1,063 on chain 6, no
bit wrong), the four-state simulation, and the floorplan check (utilization
50.3% of the free area with 944,678 um2 of cells in revision A, 55.0% with
941,029 um2 in revision B). ``make views check-views`` builds and reads back
both revisions' views (19 items each), and ``make compare-revisions`` passes
on the final databases (132 pins, 12 on the notch floor in order, 7 SRAMs in
place). The second clone's ``make signoff`` took 94 minutes from the third
round on.

``signoff run signoff/kowari_dfe.toml -D rev=a --release`` and ``-D rev=b``
on the same databases, with the record of this run's figures:

.. code-block:: text

   SIGNOFF PASS kowari_dfe-a: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kowari_dfe-b (not signed off): 28 passed; failed: slack, electrical; not applicable: lock, rebuilt, levels, faults

Revision B's release run fails on its two open rows, since the release bars
allow none.

Revision B
==========

Revision B's remaining setup path and its slew pins are sample lane 0's and
sample lane 1's nets between the two west channels. A probe of run 14's
revision B database found sample lane 0's bank write controls placed in the
upper west channel, about 510 um north of their bank's pins, beside the
logic that computes them. A region holding each bank's port flops in four
rows beyond its keep-out was tried at global placement on that database, and
the placer diverged at its first iteration:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

A first try with regions 250 um deep had stopped at once (GPL-0301, a
utilization of 188% outside them). The flow does not contain either region.
