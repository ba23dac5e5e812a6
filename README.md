# kowari-dfe

kowari-dfe is the interference canceller and decision-feedback equalizer of a
satellite hub's burst demodulator. Our own outbound carrier returns from the
satellite underneath every inbound burst. The block subtracts a replica of it,
built from the outbound symbols that the aligner has delayed and
Doppler-corrected, equalizes the burst with a 24-tap half-symbol-spaced
feedforward filter and a 16-tap feedback filter, and adapts all 72 taps by LMS
every symbol, with a coefficient set for each of 32 remote terminals. It is
built in IHP SG13G2 as one flat block with six lanes at 117.5 MHz, seven
two-port SRAMs and an L-shaped outline. Revision B re-implements the same
netlist in a smaller outline, with the aligner's strip taken out of the notch
floor.

<img src="runs/images/routed_run18_a.png" width="320" alt="Routed revision A, run 18">

## Targets and results

Release 1.4 (RTL of 00b4f67) mends the handover of a halt between clk_core
and clk_smp in both levels (doc/verification.rst, Halt crossings), so run 37
lays out and signs off every level again from a clean checkout. Its revision
B of this block gives SIGNOFF PASS with 30 checks (runs/37); the other three
databases were still being built or signed off. Until run 37 has ended, the
tables below are those of releases 1.2 and 1.3, whose RTL is the one before
the mend.

Release 1.2 signs off both revisions of this block and both revisions of
the nine-lane derivative below. Every figure below comes from run 18, one
`make signoff` on a clean checkout of commit 2ee94ec with the locked limits
beside it (runs/18): both revisions give SIGNOFF PASS, with 30 checks passed
each and signoff/pending empty, and the project's own checks pass. Run 19
repeated it on a second clean checkout of the same commit, for the release
bars and the SRAM pin slews (runs/19). Run 32, on a clean checkout of
882acb7, gave the same recorded figures and ECO rounds in every digit, and
the release bars passed again (runs/32). Release 1.3 changes only the
nine-lane derivative: spare cells in its base and STATUS bit 6 added in
metal only (runs/36).

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| function | bench against the model | 12 runs pass on the RTL; gate simulation passes on the synthesized and final netlists (24 items) | the same | run 18, 2ee94ec |
| throughput | 12 cycles a symbol at six lanes | 12.00 | 12.00 | run 18, 2ee94ec (bench run `workload`) |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | the same RTL | run 18, 2ee94ec |
| mutants | 85% of all, 70% in control | 30 of 30; 18 of 20 in control (99 and 106 survive, both proved equivalent in `tests/formal`), 1 other proved equivalent; 19 of 20 in one of run 19's runs and in all four of run 32's | the same RTL | run 18, 2ee94ec |
| core clock, setup at slow | 117.5 MHz (8.5106 ns), 3% uncertainty, 5% OCV | +0.1138 ns | +0.1816 ns | run 18, 2ee94ec |
| hold | no negative slack at any corner (50 ps) | +0.0314 ns at fast | +0.0332 ns at fast | run 18, 2ee94ec |
| slew, load, fanout | Liberty's and the SDC's | pass (worst slew 2.268 ns against 2.507) | pass (worst slew 2.312 ns) | run 18, 2ee94ec |
| SRAM input pin slew | the SRAM's Liberty (0.595 ns at slow) | at most 0.294 ns | at most 0.287 ns | run 19, 2ee94ec (`make report-broadcast`) |
| clock slew, skew at port registers | slew 150 ps at typical; port registers within 3% of the period or 500 ps of the mean, the larger, since SRAMs are on the paths (0.5 ns on clk_core, 0.75 ns on clk_smp) | 119.5 ps; 0.272 ns on clk_core at slow | 89.3 ps; 0.207 ns | run 18, 2ee94ec |
| parasitics | every routed net extracted | pass | pass | run 18, 2ee94ec |
| utilization | 50% (A), 55% (B) of the free area | 50.3% (945,524 um2 of cells) | 55.3% (945,370 um2) | run 18, 2ee94ec (`make final-checks`) |
| die area | at most 3,249,556 um2 | 3,249,556 um2 | the same bounding box | run 18, 2ee94ec (`goals`) |
| scan | seven chains, one on the sample clock | 7 chains (6 of 880, 1 of 73) shift without error on the final netlist | the same chains, pass | run 18, 2ee94ec (`scripts/scan_shift.sh`) |
| reset | no control output unknown after reset | four-state simulation passes on the final netlist | passes | run 18, 2ee94ec (`scripts/four_state.sh`) |
| routing, antennas | clean | pass | pass | run 18, 2ee94ec |
| DRC, LVS | clean, no waiver | pass (DRC with the extra rules, LVS) | pass (DRC with the extra rules, LVS) | run 18, 2ee94ec |
| power | from the workload's activity | 139.5 mW at 117.5 MHz | 140.1 mW | run 18, 2ee94ec |
| static IR drop | 3% per rail | 0.15% (VSS) | 0.17% (VSS) | run 18, 2ee94ec |
| equivalence, structure, crossings | proved | pass | pass | run 18, 2ee94ec |
| RTL against the final netlist | proved | pass, but not a full proof: 12 of 18,520 compare points (u_combine.scaled_ff_i[18], sum_i[17] to [22], sum_q[17], sum_q[19] to [22]) rest on 64 random runs of 20,000 cycles | pass, but not a full proof: 10 points (u_combine.scaled_ff_i[18], sum_i[19] to [22], sum_q[17], sum_q[19] to [22]) rest on the same random runs | run 18, 2ee94ec |
| logic cells | about 31,000 (locked plan: 62,000) | 51,442 logic cells; the size check passes | the same netlist | run 18, 2ee94ec (`size`) |
| revision B against A | same netlist, pins but the notch floor's kept | | [frozen] logic and ports pass; `make compare-revisions` passes | run 18, 2ee94ec |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | 19 items read back | 19 items read back | run 18, 2ee94ec (`make check-views`) |
| release bars | `signoff run --release` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | run 19, 2ee94ec |

## Releases

Releases are named by their commit. The tags release-1.0 to release-1.2 were
made in earlier working copies and are not carried with this repository.

| release | flow commit | run | revision A | revision B |
|---|---|---|---|---|
| 1.0 | a8ff20a (documents 9d6c213) | 15 | SIGNOFF PASS (30 checks with the lock) | SIGNOFF OPEN: setup -0.2429 ns, 2 SRAM pin slews; not signed off |
| 1.1 | 2ee94ec (records from 7fd8b5c on) | 18, 19 | SIGNOFF PASS (30 checks; release bars 31) | SIGNOFF PASS (30 checks; release bars 31) |
| 1.2 | 882acb7 (records after it) | 32 | SIGNOFF PASS (30 checks; release bars 31), and kowari_dfe9 the same | SIGNOFF PASS (30 checks; release bars 31), and kowari_dfe9 the same |
| 1.3 | 6a2f795 (bases built from 08d6b08, whose base sources are the same; records after it) | 36 | kowari_dfe9 base and ECO'd with STATUS bit 6: SIGNOFF PASS (30 checks; release bars 31 each); the released block unchanged (`release/check.sh`) | the same |

Release 1.3 did not run `make signoff` again: the released block's files are
release 1.1's, which `release/check.sh` confirmed on run 36's checkout.

The lane count chosen at the first synthesis is six (runs/01), so the core
clock is 117.5 MHz and a symbol takes 12 cycles, as the requirements allow for
fewer than nine lanes. The nine-lane arrangement is built as a derivative,
below.

## Nine-lane derivative kowari_dfe9

`kowari_dfe9` is the requirements' planned arrangement: the same RTL with
nine lanes, ten 256x32 SRAMs and clk_core at 137.5 MHz, one symbol every 8
cycles (17.19 Msym/s), in both outlines. Its differences from the release
are patches in `kowari_dfe9/`, applied by make to a copy of the released
sources in `build/kowari_dfe9`, so the released block rebuilds exactly as
released (`release/check.sh` in `make ci`). Its sign-off configuration is
`signoff/kowari_dfe9.toml`. `make dfe9-signoff` builds both revisions from a
clean checkout and signs them off. Run 32 did that on a clean checkout of
882acb7 and gave SIGNOFF PASS for kowari_dfe9-a and kowari_dfe9-b, and the
release bars passed on both. Revision A's figures equal run 29's to the last
digit, and revision B's equal those of its trial in run 30. The pictures
are `make dfe9-image` on run 32's databases.

<img src="runs/images/routed_dfe9_a.png" width="320" alt="Routed kowari_dfe9 revision A, run 32"> <img src="runs/images/routed_dfe9_b.png" width="320" alt="Routed kowari_dfe9 revision B, run 32">

### Release 1.2 (run 32)

Every figure in this table comes from run 32, commit 882acb7.

| target | specification | revision A | revision B |
|---|---|---|---|
| function | bench against the model | 12 nine-lane runs pass on the RTL; gate simulation passes on the synthesized and final netlists (24 items) | the same |
| throughput | 8 cycles a symbol | 8.00 (bench run `workload`) | the same RTL |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches (309 of 310) | the same RTL |
| mutants | 85% of all, 70% in control | 30 of 30; 20 of 20 in control | the same |
| core clock, setup at slow | 137.5 MHz (7.2727 ns), 3% uncertainty, 5% OCV | +0.2757 ns | +0.2984 ns |
| hold | no negative slack at any corner (50 ps) | +0.0300 ns at fast | +0.0337 ns at fast |
| shift mode | 40 ns, 1.2 ns uncertainty | setup +2.473 ns, hold +0.0301 ns | setup +2.532 ns, hold +0.0337 ns |
| slew, load, fanout | Liberty's and the SDC's | pass; worst slew 0.323 ns at the ring's A_WEN against 0.595 | pass; worst slew 0.298 ns at the ring's A_WEN |
| SRAM input pin slew | the SRAM's Liberty (0.595 ns at slow) | at most 0.323 ns over the ten SRAMs (`make report-broadcast`) | at most 0.298 ns |
| error broadcast | one branch for each of the nine lanes | nine branches, slew at most 0.241 ns, slack at least +5.045 ns | slew at most 0.262 ns, slack at least +5.130 ns |
| clock slew, skew at port registers | slew 150 ps at typical; port registers within 3% of the period or 500 ps of the mean (0.5 ns on clk_core) | 85.7 ps; 0.123 ns on clk_core at slow | 72.8 ps; 0.199 ns |
| utilization | 50% (A), 55% (B) of the free area | 49.9% (1,222,632 um2 of cells in 2,450,197 um2) | 55.0% (1,224,664 um2 of cells in 2,227,519 um2) |
| die area | at most 3,789,297 um2 | 3,789,296 um2 (1,961.76 x 1,931.58 um bounding box) | the same bounding box |
| scan | seven chains, one on the sample clock | 7 chains (6 of 1,112 to 1,113, 1 of 73) shift without error on the final netlist (`scripts/scan_shift.sh`) | the same chains, pass |
| reset | no control output unknown after reset | four-state simulation passes on the RTL and the final netlist; no bank or clock gate pin has a flop with an asynchronously asserted reset in its cone (`make dfe9-checks`) | passes on the final netlist |
| formal proofs | at nine lanes | preamble_tag and symbol_sum prove and cover pass (`make dfe9-checks`) | the same RTL |
| routing, antennas, parasitics | clean | pass | pass |
| DRC, LVS | clean, no waiver | pass (DRC with the extra rules, LVS) | pass (DRC with the extra rules, LVS) |
| power | from the workload's activity | 199.2 mW: SRAMs 69.2, sequential 51.8, clock 44.7, combinational 33.5 | 200.2 mW: SRAMs 69.2, sequential 51.8, clock 45.6, combinational 33.6 |
| static IR drop | 3% per rail | 0.185% (VDD), 0.082% (VSS) | 0.220% (VDD), 0.111% (VSS) |
| equivalence, structure, crossings | proved | pass, the 76 gate copies on the error branches included | pass |
| RTL against the final netlist | proved | pass, but not a full proof: 26 of 23,418 compare points (u_combine.sum_i and sum_q bits) rest on 20,000 random cycles | the same 26 points |
| logic cells | 62,000 locked, the size check allows 1.5 times | 63,862; 6,750 registers; the size check passes | the same netlist |
| revision B against A | same netlist, pins but the notch floor's kept | | [frozen] logic and ports pass; `make compare-revisions` passes |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | 19 items read back | 19 items read back |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| release bars | `signoff run --release` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

### Base with spare cells (run 33)

Since release 1.2 the derivative's base holds 92 clusters of spare cells,
1,748 cells and 26,374 um2, so that a late change can be made in metal alone
(doc/floorplan.rst, Spare cells). The outline is 27.36 um wider, so that the
cells with the spares fill 50% of the free area, and revision B's strip is
94 rows deep. Run 33 built both revisions from synthesis in one build copy of
d05bed5 and signed them off as `kowari_dfe9-base-a` and `kowari_dfe9-base-b`,
with the project's checks, the views and the revision comparison. Every
figure here comes from run 33; run 36, release 1.3 from a clean checkout,
rebuilt both bases byte for byte and gave the same recorded figures. The
last column gives what the spares and the new outline cost against release
1.2 (run 32), revision A, then B.

<img src="runs/images/routed_dfe9_base_a.png" width="320" alt="Routed kowari_dfe9 base, revision A, run 33"> <img src="runs/images/routed_dfe9_base_b.png" width="320" alt="Routed kowari_dfe9 base, revision B, run 33">

| figure | revision A | revision B | against run 32 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | the same |
| setup at slow (func) | +0.3406 ns | +0.2872 ns | +0.065 / -0.011 ns |
| hold at fast | +0.0324 ns | +0.0279 ns | +0.002 / -0.006 ns |
| shift mode, setup and hold | +2.471 / +0.0324 ns | +2.638 / +0.0279 ns | about the same |
| worst slew, SRAM input pins | 0.288 ns, ring A_MEN | 0.305 ns, symbol lane 5 B_MEN | -0.035 / +0.007 ns |
| error broadcast, worst slack | +5.041 ns | +5.066 ns | -0.004 / -0.064 ns |
| clock slew at typical | 78.8 ps | 86.1 ps | -6.9 / +13.3 ps |
| clk_core port register skew at slow (limit 0.5 ns) | 0.378 ns | 0.115 ns | +0.255 / -0.084 ns |
| cells, spares included | 1,261,917 um2 | 1,261,629 um2 | +39,285 / +36,965 um2 |
| spare cells | 26,376 um2, 2.1% of the cells | 26,374 um2 | new |
| utilization of the free area | 50.4% of 2,502,424 um2 (49.4% without spares) | 55.5% of 2,274,906 um2 (54.3%) | +0.5 / +0.5 points |
| die bounding box (goal at most 3,863,000 um2) | 3,842,144 um2, 1,989.12 x 1,931.58 um | the same | +52,848 um2 |
| power at the workload | 204.5 mW, clock 48.4 mW | 204.5 mW, clock 48.4 mW | +5.3 / +4.3 mW; clock +3.7 / +2.8 mW |
| static IR drop, VDD and VSS | 0.112% and 0.144% | 0.135% and 0.484% | below 0.5% on both |
| scan chains | 6 of 1,143 or 1,144 flops and 1 of 73, shift without error | the same chains, pass | 184 spare flops more |
| spare tiles | 92 clusters, every tile within its planned distance (worst 158.0 um) | the same | new (`make check-spares`) |
| RTL against the final netlist | pass; 26 of 23,418 points rest on random cycles | the same | the same |
| four-state, floorplan, views, revisions | pass; 19 view items read back; REVISIONS PASS | pass; 19 items | the same |

The spare flops stand on the clk_core tree as sinks, which costs about 3 mW of
clock power, and the larger outline and the spares' tie and chain nets take
3.4% (A) and 2.3% (B) more wire. Revision A's port register skew rose
because the register port's reg_rdata[4] is clocked 0.38 ns after the mean,
within the 0.5 ns limit.

### Metal-only change: STATUS bit 6 (release 1.3, run 36)

STATUS bit 6, CLIPPED (doc/interface.rst), is the first late change, made on
each revision's signed-off base with spare cells alone (doc/floorplan.rst,
Metal-only change). Its RTL is `kowari_dfe9/eco/rtl.patch`, its patch lists
`kowari_dfe9/eco/clipped_a.tcl` and `clipped_b.tcl`, and its sign-off
configuration `signoff/kowari_dfe9_eco.toml` (names `kowari_dfe9-eco-a` and
`-b`, the same limits, a [frozen] table against the base with base_layers,
pins and outline kept). `make dfe9-eco-signoff` (at commit 6a2f795) builds and signs off both
revisions from the base's final databases. The new tests are three cases of
their own (tests/cases/kowari_dfe9_clipped). The command allows twelve bench
runs and the locked runs fill them, so the three run as an extra bench in
coverage and mutants, and `kowari_dfe9/eco/clip_netlist.sh` runs them on a
netlist in place of the command's gate simulation.

Run 34's first try failed on antennas, and run 35 found why: the stage
checked only the nets it touched, while the router had moved a neighbour,
and jumper insertion does nothing on a block whose other nets hold detailed
wires. The stage now checks every net, and the lists keep long new nets off
the gates that would see them alone (runs/35). The figures below come from
run 36, release 1.3 from one clean checkout of 6a2f795, whose databases are
run 35's byte for byte. The sign-off row is run 35's `--record` run, with
the kit's extra DRC rules, and run 36 signed them off with the release bars.
The last column gives the change against the base of the same run, revision
A, then B. The used spare cells are marked in magenta.

<img src="runs/images/routed_dfe9_eco_a.png" width="320" alt="Routed kowari_dfe9 after the metal-only change, revision A, run 36"> <img src="runs/images/routed_dfe9_eco_b.png" width="320" alt="Routed kowari_dfe9 after the metal-only change, revision B, run 36">

| figure | revision A | revision B | against the base |
|---|---|---|---|
| sign-off (run 35) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | the same |
| release bars (`signoff run --release`) | SIGNOFF PASS, 31 checks, 16 of 16 recorded figures equal | SIGNOFF PASS, 31 checks, 16 of 16 | the base the same |
| frozen against the base | base layers, pins and outline unchanged; 0 cells added, removed, resized or moved; 52 nets routed again, 6 of them untouched neighbours | the same; 46 nets, 7 untouched | new |
| equivalence with the resynthesized RTL, RTL against the final netlist | pass; 26 of 23,421 points rest on random cycles | the same | 3 points more, the new flop's |
| setup at slow (func) | +0.3405 ns | +0.2425 ns | -0.0001 / -0.0447 ns |
| slicer step, setup at slow | +0.474 ns | +0.242 ns | -0.069 / -0.219 ns |
| sticky flop's D, setup at slow and hold at fast | +1.036 / +0.583 ns | +0.896 / +0.540 ns | new |
| reg_rdata[6] from the registers, setup at slow | +2.693 ns | +3.225 ns | -1.203 / -1.193 ns |
| hold at fast | +0.0324 ns | +0.0279 ns | the same |
| shift mode, setup and hold | +1.652 / +0.0324 ns (reg_addr to reg_rdata[6]) | +2.035 / +0.0279 ns | -0.819 / -0.603 ns setup |
| spare cells used | 14, in clusters 39, 55, 47 and 59 | 13, in clusters 39, 55, 60, 47 and 23 | of 1,748 |
| longest new nets | the sticky bit and the hold path, about 1.4 mm each, mostly on Metal4 | the same, 1.4 and 1.3 mm | |
| wire | 3,328,860 um | 3,332,630 um | +5,390 / +4,950 um |
| antennas, DRC, LVS | pass | pass | the same |
| power at the workload | 204.5 mW, clock 48.5 mW | 204.5 mW, clock 48.4 mW | +0.01 mW |
| static IR drop, VDD and VSS | 0.112% and 0.144% | 0.135% and 0.484% | the same |
| CLIPPED runs on the final netlist | 3 of 3 pass | 3 of 3 pass | each fails on the base |
| scan, four-state, floorplan, spares, views | pass; 19 view items read back | pass; 19 items | the same |
| ECO stage, four threads | 19 min (12 min 39 s of detailed routing), then 6 min of final report and GDS | 19 min (12 min 39 s), then 5 min | |

## Status

- Closed: the specification, interface and review table (R1 to R27); the
  bit-exact model and its cases; the RTL, frozen at 0c1252e; the
  self-checking bench with coverage and mutants in CI; constraints by mode;
  the floorplan in the outline of the frozen RTL; placement with each bank's
  port registers fixed in front of its pins and the error broadcast built as
  a planned tree (runs/17); timing repair on the global routes and an ECO in
  three rounds, all timed with sign-off's parasitic corners; fill with decap
  cells (runs/16); the hand-off views of both revisions and their read-back
  check; the integration notes (doc/integration.rst); releases 1.1 and 1.2
  with both revisions signed off.
- Revision B: signed off from revision A's scan netlist in its smaller
  outline (runs/18). The ECO gives no clock buffer to a lane clock gate, and
  a net whose extracted network leaves a pin out is routed again.
- Open: nothing in signoff/pending. Known weaknesses, none of them a miss:
  - the rtl check's undecided compare points above rest on random cycles,
    not on a proof;
  - the error broadcast's branches in the lanes span up to 880 um, because
    the update products of a lane are spread that far, and they set revision
    A's worst path (+0.114 ns);
  - the ECO's split rule can put a second buffer beside an earlier split
    buffer in a later round, which leaves the long wire as it was, so
    revision A's last load miss took one round more (runs/17, runs/18);
  - why the extractor left one routed pin of net15525 apart in run 17 was
    not found; the ECO now routes such a net again;
  - control mutants 99 and 106 survive the bench, and only the project's
    own proofs show them equivalent; the command proved 106 in run 17, in
    one of run 19's four sign-off runs and in all four of run 32's, but
    not in the others.
- Nine-lane derivative `kowari_dfe9`: both revisions are signed off from
  one clean checkout (run 32), from its specification, bench, cases,
  coverage and mutants through the ten-SRAM floorplan, placement, routing,
  the ECO and the project's own checks at nine lanes (runs 20 to 32).
  Registers whose input logic is slow and whose output has time to spare are
  moved onto their logic before setup repair at placement (run 28). Revision
  B is built from revision A's scan netlist in the outline less the
  aligner's strip (runs 30 and 32). The derivative's ECO reads the flow
  constraints once per round, since reading them over the written ones left
  freed input delays in the timer, which crashed it in run 31. Known
  weaknesses, none of them a miss:
  - the rtl check's 26 undecided compare points rest on random cycles;
  - the sample lanes 1 and 2 share a channel that holds less than half of
    their logic, so most of it stands in the spine (doc/floorplan.rst);
  - revision B's timing-driven global placement reports a worst slack of
    0, so it may weight no net;
  - in the released block, the flow's last report, the project's reports on
    routed databases and the ECO still read the flow constraints over a
    written SDC, the pattern that crashed run 31's ECO (the derivative's
    read them once since run 33). The released ECO
    crashed once in the same arrival search, on fourteen threads (run 10),
    and none of them has crashed since;
  - the IR figure is static, with ideal supplies at the TopMetal1 pins.
- Spare cells and the metal-only change: the derivative's base with 92
  spare clusters and both ECO'd revisions with STATUS bit 6 are signed off
  with the same locked limits (release 1.3, run 36). The derivative's final
  report and its reports on routed databases read the flow constraints
  once; the released block's scripts stay as released, so that weakness
  stays listed there. Known weaknesses of the change:
  - the stage cannot repair an antenna violation, since jumper insertion
    needs a block without detailed wires and a diode is a new cell; the
    patch list must avoid it, and the screen on the global routes missed
    one case that detailed routing made (runs/35);
  - revision A keeps the reset event's select within the antenna limit by
    the gate area of a spare NAND2 input that drives nothing;
  - the tap on the fit tests costs revision B's slicer step 0.219 ns, which
    makes it the block's worst path (+0.242 ns);
  - the spare clusters hold no antenna diode;
  - the CLIPPED runs are an extra bench, so the command's bench check and
    gate simulation leave them out, and `clip_netlist.sh` stands in.
- Build the views with `make views REV=a` and `make views REV=b` after
  `make signoff` (or after the revision's `make gds`).
- `make signoff` runs both revisions side by side on seven threads each; on
  15 cores run 18 took 2 hours 41 minutes. `make dfe9-signoff` took 1 hour
  34 minutes for revision A alone on eight threads (run 29). In run 32 both
  targets ran side by side on 15 cores and took 1 hour 55 minutes and 3
  hours 15 minutes. Three sign-off runs at once took up to 44 GB of the
  machine's 47 GB, and three beside a routing run ran out of memory.
  `make ci` took 10 min 31 s on a clean clone of 496c91a with an empty
  HOME. Flat timing across a hierarchy does not apply: the block is one
  flat level.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; top `kowari_dfe` |
| tb/ | self-checking testbench (Verilator) and the directed bench of the halt crossings |
| model/ | bit-exact reference model and the generator of the bench cases |
| tests/ | bench cases (generated), four-state and scan shift benches, reset cone check, formal proofs of equivalent mutants |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | OpenROAD-flow-scripts configuration, the hook scripts, the ECO and the hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, floorplan, integration, verification, model, design review |
| runs/ | run table and records |
| kowari_dfe9/ | the nine-lane derivative: patches to the released sources, its design file and the CLIPPED runs on a netlist; `eco/` keeps release 1.3's metal-only change, which runs at commit 6a2f795 |
| release/ | the released sources' hashes and their check |

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its SIGNOFF PASS signs the design off. The flow
uses OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
KLayout, Verilator 5 (5.046 first on PATH for the halt crossings bench, whose kit cell models 5.032 cannot read), Icarus Verilog 13, flock, SymbiYosys, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Nothing else is fetched.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): the released sources against release 1.4 and the model's cases (`make check-released`), model self-check, `signoff run --only lock,design,bench,coverage,mutants`, four-state simulation of the RTL, the reset cone check, the halt crossings bench (`scripts/halt_crossings.sh`), both revisions through detailed placement with the flow and floorplan checks, `signoff run --early` on revision A's placed database, the bench, placement and goals checks on it, the comparison of the revisions, and the derivative's lock, design and bench, the halt crossings bench at nine lanes, its revision A through detailed placement with the flow and floorplan checks, and `signoff run --early` on it (`make dfe9-ci`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stages into build/, `REV=a` or `REV=b`; `route` ends with the three ECO rounds |
| `make signoff` | both revisions from a clean checkout to GDS, side by side; revision A's checks while revision B is routed, then revision B's: for each the whole `signoff run --record` (every sign-off run in the build takes `build/signoff.lock`, so none runs beside another), the scan shift and four-state simulations of the final netlist, the floorplan check, the bank port and error broadcast report, the views and their read-back check, and at last the comparison of revision B with revision A |
| `make views REV=a`, `make check-views REV=a` | the hand-off views of a revision in `build/flow/REV/views/` (GDS, LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF for each corner, SDC for func and shift, pin order) and their read-back check |
| `make compare-revisions` | revision B's pins, notch and SRAM placements against revision A's |
| `make report-lanes`, `make report-endpoints`, `make timing-place` | lane placement, endpoint slack at a stage, placed timing |
| `make report-broadcast STAGE_ODB=...` | each bank's longest port net and SRAM pin slew, and each lane's branch of the error broadcast, on a stage's database |
| `make image`, `make image-lanes`, `make image-final` | placed, lane-coloured and routed pictures |
| `scripts/halt_crossings.sh [RTL_DIR] [PERIOD_NS]` | the directed bench of the halt crossings (overflow and ARM, the first-cycle ARM and transfers around a sample-domain reset) on the six-lane RTL, or on `build/kowari_dfe9/rtl` at 7.2727 |
| `make model` | regenerates the bench cases from the model, six-lane and nine-lane |
| `make dfe9-sources` | the derivative's patched copy of the sources in `build/kowari_dfe9` |
| `make dfe9-function`, `make dfe9-ci` | the derivative's `signoff run --only lock,design,bench,coverage,mutants`, and its CI part |
| `make dfe9-synth`, `make dfe9-place`, `make dfe9-grt` | the derivative's flow stages, in its copy (`make -C build/kowari_dfe9 ...` runs any target of the copied Makefile there) |
| `make dfe9-signoff` | both derivative revisions from a clean checkout to GDS, A on eight threads and B on six; revision A's checks while revision B is routed, then revision B's: for each `signoff run signoff/kowari_dfe9.toml --record` under the same lock, its final checks, the CLIPPED runs on its final netlist (`make dfe9-clip-a`) and its views, the comparison of the revisions and `make dfe9-checks` |
| `make dfe9-checks` | four-state simulation, the reset cone and the formal proofs on the nine-lane RTL |
| `make dfe9-image` | the derivative's routed pictures of both revisions for this README |

`make signoff` exits with an error when a flow step, one of the project's own
checks, the views or the comparison of the revisions fails, or when a
sign-off run gives SIGNOFF FAIL. The sign-off command exits 0 on SIGNOFF
OPEN, when everything that failed stands in signoff/pending, so an exit
status of 0 does not mean that both revisions are signed off. The verdict of
each revision is the last line of its `signoff run`, also kept in
`build/signoff/kowari_dfe-REV/report.json`.
