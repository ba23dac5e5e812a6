==============================================
Run 27: kowari_dfe9, first detailed route of A
==============================================

Run 25's database (flow 943238e, the same figures from 9b00e85) was taken on
from its global routes through detailed routing, antenna repair, filler
cells and the ECO stage, on eight threads (four in the ECO). It is the
derivative's first routed database. The run was stopped in the second ECO
round, once run 28 had reached the same stage with better figures, to free
the cores for the clean-checkout run.

Detailed routing took 26 minutes 44 seconds with its antenna round and ended
clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3189383 um.

The ECO stage extracts the routed wires at both corners before each round.
The first extraction read the global routes' miss as gone:

========================================= ==================
figure                                    run 27
========================================= ==================
global route, setup WNS / TNS (ns)        -0.166 / -0.852
global route, hold WNS (ns)               +0.010
detailed route, violations                0
extracted, setup WNS at slow (ns)         +0.046
extracted, hold WNS at fast (ns)          -0.004
after the first ECO round, setup (ns)     +0.046
after the first ECO round, hold (ns)      +0.030
========================================= ==================

.. code-block:: text

   ECO: round kept: before setup +0.046 ns, hold -0.004 ns, electrical 0,
   partial parasitics 0; after setup +0.046 ns, hold +0.030 ns, electrical
   0, partial parasitics 0

The global routes' estimate reads about 0.2 ns worse than the extracted
wires here, as it did for the released block. The first round found four
fanout misses (6 buffers), no setup miss and 17 hold misses (17 hold
buffers), put one clock buffer on a register clock pin and 17 diodes, and
routed 454 nets again.

Not run: the second and third ECO rounds (stopped), fill, GDS and sign-off.
