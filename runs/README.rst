====
Runs
====

One row for each run that decided something. Timing is setup and hold WNS at
the slow corner, with OCV and uncertainty; TNS in ns. Overflow is the trial
global route's. Area is the standard-cell area at that stage (fill excluded).

=== ============================== ========== ======== ======== ========= ======== ====== ============
run what                           stage      WNS (ns) TNS (ns) hold (ns) overflow DRC    area (um2)
=== ============================== ========== ======== ======== ========= ======== ====== ============
01  first synthesis, 9 and 6 lanes synthesis  not run  not run  not run   not run  none   see record
02  nine lanes, A                  placement  -0.625   -63.3    met       0        none   not recorded
02  nine lanes, B                  placement  -0.795   -56.4    met       133      none   not recorded
03  six lanes, A, 457 rows, short  placement  -0.057   -0.352   met       9,787    none   not recorded
03  six lanes, A, 457 rows, tall   placement  -0.165   -0.476   -0.001    0        none   855,080
03  six lanes, A, 473 rows         placement  -0.071   -0.433   +0.002    0        none   not recorded
03  six lanes, B, 473 rows         placement  -0.096   -0.574   -0.001    185      none   not recorded
04  six lanes, A, clock tree       clock tree 0.000    0.000    +0.031    not run  none   935,546
05  run 04 routed, grt repair      global rt. -0.231   -2.8     not read  0        none   not recorded
05  run 04 routed, no grt repair   det. route not read not read not read  0        4,043  not recorded
06  first full pass, A, f45edd8    sign-off   -3.747   -163     -0.092    0        3,942  937,116
07  run 06 tree, grt slew repair   det. route not read not read not read  0        125    not recorded
08  0c1252e, 1.8 um straps         det. route not read not read not read  not read none   940,247
09  channel fences                 global pl. not run  not run  not run   not run  none   not recorded
10  frozen RTL 0c1252e, no ECO     sign-off   -3.040   -92.4    -0.027    0        0      939,433
11  east channels, A, no TDP       global rt. -0.056   -0.056   +0.031    0        none   not recorded
11  east channels, A, TDP          global rt. +0.096   not read -0.847    0        none   933,122
11  east channels, B, TDP          placement  +0.456   0        +0.005    0        none   868,011
12  gated tree roots moved, A      global rt. -0.227   -1.137   -0.008    0        none   not recorded
12  gated tree roots moved, B      global rt. -0.114   -0.714   +0.020    0        none   not recorded
12  first ECO round, A             sign-off   +0.111   0        met       0        0      943,617
13  second ECO round, A            sign-off   +0.092   0        met       0        0      943,864
13  second ECO round, B            sign-off   -0.025   -0.025   met       0        0      940,224
14  ECO drive fix, A               sign-off   +0.068   0        +0.018    0        0      944,355
14  ECO drive fix, B               sign-off   -0.098   -0.098   -0.004    0        0      940,765
15  clean checkout, 2 rounds, A    sign-off   -0.264   -0.674   +0.026    0        0      not recorded
15  clean checkout, 2 rounds, B    sign-off   -1.425   -59.5    +0.031    0        0      not recorded
15  third round, delay cells, A    sign-off   +0.020   0        +0.029    0        0      944,682
15  third round, delay cells, B    sign-off   -1.491   -72.68   +0.031    0        0      941,042
15  third round, A (release 1.0)   sign-off   +0.020   0        +0.029    0        0      944,678
15  third round, B (release 1.0)   sign-off   -0.243   -1.434   +0.031    0        0      941,029
16  decap fill on run 15's A       decks      not run  not run  not run   0        0      944,678
17  planned broadcast, A           global rt. +0.090   0        +0.006    0        none   942,134
17  planned broadcast, B           global rt. -0.026   -0.031   +0.032    0        none   942,581
17  clean checkout c68bbe0, A      sign-off   +0.093   0        +0.031    0        0      945,524
17  clean checkout c68bbe0, B      sign-off   +0.198   0        +0.015    0        0      945,090
18  clean checkout 2ee94ec, A      sign-off   +0.114   0        +0.031    0        0      945,524
18  clean checkout 2ee94ec, B      sign-off   +0.182   0        +0.033    0        0      945,370
19  second clean checkout, A       sign-off   +0.114   0        +0.031    0        0      945,524
19  second clean checkout, B       sign-off   +0.182   0        +0.033    0        0      945,370
20  dfe9 nine lanes, synthesis     synthesis  not run  not run  not run   not run  none   884,268
21  dfe9 A, estimated outline      placement  +0.050   0        -0.594    0        none   1,093,069
22  dfe9 A, measured outline       placement  +0.063   0        -0.591    0        none   1,097,690
22  dfe9 A, tree and global route  global rt. -0.216   -1.291   +0.033    0        none   1,193,619
23  dfe9 A, aligner strip free     placement  +0.023   0        -0.586    0        none   1,097,035
23  dfe9 A, tree and global route  global rt. -0.079   -0.219   +0.030    0        none   1,193,182
24  dfe9 A, no weak buffers        placement  -0.039   -0.039   -0.593    0        none   1,129,228
24  dfe9 A, tree and global route  global rt. -0.545   -1.744   +0.030    0        none   1,215,372
25  dfe9 A, combiner's sum cluster placement  -0.104   -0.104   -0.599    0        none   1,127,624
25  dfe9 A, tree and global route  global rt. -0.166   -0.852   +0.010    0        none   1,222,766
26  dfe9 A, errors in the cluster  placement  -0.077   not read not read  0        none   1,134,285
26  dfe9 A, tree and global route  global rt. -0.442   -3.839   +0.031    0        none   1,222,594
27  dfe9 A, run 25 routed          ECO        +0.046   0        +0.030    0        0      not recorded
28  dfe9 A, registers moved        placement  +0.065   0        -0.599    0        none   not recorded
28  dfe9 A, tree and global route  global rt. -0.136   -0.412   -0.005    0        none   not recorded
28  dfe9 A, routed and ECO         sign-off   +0.276   0        +0.030    0        0      1,222,632
29  dfe9 A, clean checkout 4419335 sign-off   +0.276   0        +0.030    0        0      1,222,632
30  dfe9 B, trial from run 28      global rt. -0.172   -0.566   +0.031    0        none   not recorded
30  dfe9 B, routed and ECO         sign-off   +0.298   0        +0.034    0        0      1,224,664
31  dfe9 A and B, clean 8971e43    det. route +0.276   0        +0.023    0        0      not recorded
32  clean checkout 882acb7, A      sign-off   +0.114   0        +0.031    0        0      945,524
32  clean checkout 882acb7, B      sign-off   +0.182   0        +0.033    0        0      945,370
32  dfe9 A, clean 882acb7          sign-off   +0.276   0        +0.030    0        0      1,222,632
32  dfe9 B, clean 882acb7          sign-off   +0.298   0        +0.034    0        0      1,224,664
33  dfe9 base with spares, A       global rt. -0.38    -12.79   not read  0        none   not recorded
33  dfe9 base with spares, B       global rt. -0.30    -7.17    not read  0        none   not recorded
33  dfe9 base with spares, A       sign-off   +0.341   0        +0.032    0        0      1,261,917
33  dfe9 base with spares, B       sign-off   +0.287   0        +0.028    0        0      1,261,629
34  CLIPPED metal ECO, A           det. route not read not read not read  not run  ant. 1 not recorded
34  CLIPPED metal ECO, B           sign-off   +0.243   0        +0.028    not run  ant. 1 1,261,629
35  ECO B, clusters 60             det. route not read not read not read  0        ant. 1 not recorded
35  ECO B, read mux in 23          det. route not read not read not read  0        ant. 1 not recorded
35  CLIPPED metal ECO, A           sign-off   +0.340   0        +0.032    0        0      1,261,917
35  CLIPPED metal ECO, B           sign-off   +0.242   0        +0.028    0        0      1,261,629
36  release 1.3, base A            sign-off   +0.341   0        +0.032    0        0      1,261,917
36  release 1.3, base B            sign-off   +0.287   0        +0.028    0        0      1,261,629
36  release 1.3, ECO A             sign-off   +0.340   0        +0.032    0        0      1,261,917
36  release 1.3, ECO B             sign-off   +0.242   0        +0.028    0        0      1,261,629
37  halt crossings, first try      global pl. not run  not run  not run   not run  none   not recorded
37  release 1.4, A                 sign-off   +0.277   0        +0.032    0        0      949,657
37  release 1.4, B                 sign-off   +0.405   0        +0.035    0        0      949,956
37  release 1.4, dfe9 A            global rt. -0.151   not read not read  0        none   not recorded
37  release 1.4, dfe9 B            sign-off   +0.220   0        +0.031    0        0      1,264,933
38  release 1.4, dfe9 A            sign-off   +0.294   0        +0.030    0        0      1,269,296
38  release 1.4, dfe9 B, again     sign-off   +0.220   0        +0.031    0        0      1,264,933
=== ============================== ========== ======== ======== ========= ======== ====== ============

DRC is the detailed router's own count; it is not counted before detailed
routing. Run 06's timing is the whole sign-off's (slow corner, extracted,
setup TNS over 244 endpoints; hold at the fast corner). Run 07's count is
after its fourth iteration, before antenna repair. Run 08 failed the flow
check on the SRAMs' supply pins, and run 09 stopped in global placement.
Run 10's timing is from the timing and layout checks of the sign-off command,
on the route before its ECO.
Run 04 has no global route yet, so its overflow is not run. Run 11's
timing-driven line stopped in its hold repair on the global routes, so its
setup there is the repair's own figure and its hold the worst before repair;
its placement figures read the wires at nominal capacitance. From run 11 on
every stage reads the slow corner's capacitance 12% up, as sign-off does.
From run 12 on the timing is sign-off's (slow setup, hold at its worst
corner), and the DRC column is the detailed router's count after the ECO;
the decks' verdicts are in the records. Run 12's sign-off stopped in the
decks, and run 13's too, once run 14 had replaced it. Run 15's two-round
sign-off was stopped after its timing, so its TNS is the flow's extracted
figure.
Run 16 ran only the DRC and LVS of the sign-off command, which both passed,
on run 15's routed revision A filled again with decap cells.
Run 17's global-route rows are the flow's figures after the repairs there;
its sign-off rows are the whole sign-off's, with both verdicts SIGNOFF FAIL
(see its record).
Run 18's rows are the whole sign-off's, with both verdicts SIGNOFF PASS.
Run 19 repeated run 18 on a second clean checkout of the same commit and
read the same figures; its release bars passed in both revisions.
Runs 20 on are the nine-lane derivative ``kowari_dfe9`` (revision A only).
Run 20's area is the synthesized cell area without ABC's buffers. Their
placement rows read hold with ideal clocks before any hold repair, and their
global-route rows are the flow's own figures after its repairs there.
``make ci`` with the derivative's lock, design and bench and the released
sources' check took 10 min 39 s on a clean clone of 3ff78c8 and 10 min 43 s
on one of 9b00e85, with an empty HOME (15 cores), against 16 to 17 minutes
for release 1.1's CI. With the derivative's revision A through detailed
placement, its floorplan check and ``--early`` added, ``make ci`` took
10 min 52 s on a clean clone of f94fcd5 with an empty HOME, while the
derivative's revision B was being routed on six threads beside it.
Run 27's row is the flow's extracted figure after its first ECO round; the
run was stopped in the second. Run 28's sign-off row is the whole sign-off's,
with the verdict SIGNOFF FAIL on the missing record row alone.
Run 29's row is the whole sign-off's, SIGNOFF PASS.
Run 30's sign-off row is the whole sign-off's, with the verdict SIGNOFF FAIL
on the missing record row alone.
Run 31's row is revision A's extracted figure before its ECO; the run
stopped when the timer crashed in revision B's first ECO round.
Run 32's rows are the whole sign-off's, all four SIGNOFF PASS, from one clean
checkout of 882acb7 that ran ``make signoff`` and ``make dfe9-signoff`` side
by side; the release bars passed on all four databases.
Run 33's rows are the spare-cell base's global routes and whole sign-off,
both SIGNOFF PASS, from one build copy of d05bed5.
Run 34's rows are the first metal-only ECO on run 33's bases: revision A's
stage stopped on an antenna violation of a new net, and revision B's sign-off
failed on antenna (runs/34).
Run 35's rows are the ECO's stage with the whole block's antenna check: two
lists for revision B that stopped on an antenna violation of a new net, and
both revisions' sign-off on run 33's bases (runs/35).
Run 36's rows are release 1.3 from one clean checkout: both bases and both
ECO'd revisions (runs/36).
Run 38's rows are the sign-offs that ended run 37's ``make dfe9-signoff`` on
run 37's derivative databases; revision B's figures equal run 37's
(runs/38).
