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

<img src="runs/images/routed_run37_a.png" width="320" alt="Routed revision A, run 37">

## Targets and results

Release 1.4 signs off both revisions of this block and of the nine-lane
derivative below, with the halt crossings between clk_core and clk_smp
mended in the RTL of both (doc/verification.rst, Halt crossings). Every
figure below comes from run 37, one `make signoff` on a clean checkout
of commit 00b4f67 with an empty HOME and the locked limits beside it
(runs/37), beside `make dfe9-signoff` in the same checkout: both revisions
give SIGNOFF PASS with 30 checks each and signoff/pending empty, and the
project's own checks pass. Revision B's sign-off and checks were started by
hand ahead of the target's own order, to fit the session (runs/37).

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| function | bench against the model | 12 runs pass on the RTL; gate simulation passes on the synthesized and final netlists (24 items) | the same |
| throughput | 12 cycles a symbol at six lanes | 12.00 (bench run `workload`) | 12.00 |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches (303 of 304) | the same RTL |
| mutants | 85% of all, 70% in control | 29 of 30; 18 of 20 in control (survivors below) | 29 of 30; 19 of 20 in control |
| core clock, setup at slow | 117.5 MHz (8.5106 ns), 3% uncertainty, 5% OCV | +0.2768 ns | +0.4051 ns |
| hold | no negative slack at any corner (50 ps) | +0.0324 ns at fast | +0.0348 ns at fast |
| shift mode | 40 ns, 1.2 ns uncertainty | setup +1.956 ns, hold +0.0324 ns | setup +1.720 ns, hold +0.0348 ns |
| slew, load, fanout | Liberty's and the SDC's | pass; worst slew 0.311 ns at an SRAM pin against 0.595 | pass; worst slew 0.298 ns |
| clock slew, skew at port registers | slew 150 ps at typical; port registers within 0.5 ns of the mean on clk_core | 111.3 ps; 0.239 ns at slow | 90.6 ps; 0.300 ns |
| utilization | 50% (A), 55% (B) of the free area | 50.5% (949,657 um2 of cells) | 55.6% (949,956 um2) |
| die area | at most 3,249,556 um2 | 3,249,556 um2 (1794.72 x 1810.62 um) | the same bounding box |
| scan | seven chains, one on the sample clock | 7 chains (880, 880, 880, 880, 880, 881, 74) shift without error on the final netlist | the same chains, pass |
| reset | no control output unknown after reset | four-state simulation passes on the final netlist | passes |
| routing, antennas, parasitics | clean | pass | pass |
| DRC, LVS | clean, no waiver | pass (DRC with the extra rules, LVS) | pass (DRC with the extra rules, LVS) |
| power | from the workload activity | 140.5 mW: SRAMs 53.0, sequential 35.7, clock 32.3, combinational 19.4 | 140.6 mW |
| static IR drop | 3% per rail | 0.228% (VDD), 0.093% (VSS) | 0.156% (VDD), 0.085% (VSS) |
| equivalence, structure, crossings | proved | pass | pass |
| RTL against the final netlist | proved | pass, but not a full proof: 5 of 18532 compare points rest on 20000 random cycles (u_combine.sum_i[18], u_combine.sum_q[19], u_combine.sum_q[20] and 2 more) | pass, but not a full proof: 1 of 18532 compare points rest on 20000 random cycles (u_combine.sum_i[18]) |
| logic cells | about 31,000 (locked plan: 62,000) | 51,295 logic cells, 5,355 registers; the size check passes | the same netlist |
| revision B against A | same netlist, pins but the notch floor's kept |  | [frozen] logic and ports pass; `make compare-revisions` passes |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | 19 items read back | 19 items read back |

## Releases

Releases are named by their commit. The tags release-1.0 to release-1.2 were
made in earlier working copies and are not carried with this repository.

| release | flow commit | run | revision A | revision B |
|---|---|---|---|---|
| 1.0 | a8ff20a (documents 9d6c213) | 15 | SIGNOFF PASS (30 checks with the lock) | SIGNOFF OPEN: setup -0.2429 ns, 2 SRAM pin slews; not signed off |
| 1.1 | 2ee94ec (records from 7fd8b5c on) | 18, 19 | SIGNOFF PASS (30 checks; release bars 31) | SIGNOFF PASS (30 checks; release bars 31) |
| 1.2 | 882acb7 (records after it) | 32 | SIGNOFF PASS (30 checks; release bars 31), and kowari_dfe9 the same | SIGNOFF PASS (30 checks; release bars 31), and kowari_dfe9 the same |
| 1.3 | 6a2f795 (bases built from 08d6b08, whose base sources are the same; records after it) | 36 | kowari_dfe9 base and ECO'd with STATUS bit 6: SIGNOFF PASS (30 checks; release bars 31 each); the released block unchanged (`release/check.sh`) | the same |
| 1.4 | 00b4f67 (records after it) | 37, 38 | SIGNOFF PASS (30 checks; release bars 31), and kowari_dfe9 the same | SIGNOFF PASS (30 checks; release bars 31), and kowari_dfe9 the same |

Release 1.4 changes the RTL of both levels, so every level was laid out
again from synthesis. The release bars (`signoff run --release`) passed on
all four of its databases in run 38.

The lane count chosen at the first synthesis is six (runs/01), so the core
clock is 117.5 MHz and a symbol takes 12 cycles, as the requirements allow for
fewer than nine lanes. The nine-lane arrangement is built as a derivative,
below.

## Nine-lane derivative kowari_dfe9

`kowari_dfe9` is the requirements' planned arrangement: the same RTL with
nine lanes, ten 256x32 SRAMs and clk_core at 137.5 MHz, one symbol every 8
cycles (17.19 Msym/s), in both outlines, with STATUS bit 6 (CLIPPED) and 92
clusters of spare cells for later metal-only changes (doc/floorplan.rst,
Spare cells). Its differences from the release are patches in
`kowari_dfe9/`, applied by make to a copy of the released sources in
`build/kowari_dfe9`, so the released block rebuilds exactly as released
(`release/check.sh` in `make ci`). Its sign-off configuration is
`signoff/kowari_dfe9.toml` (names `kowari_dfe9-a` and `-b`). `make
dfe9-signoff` builds both revisions from a clean checkout and signs them off.
Both layouts come from run 37's `make dfe9-signoff` on the clean checkout
of 00b4f67. Run 38 ended the same target on the same checkout, brought to
81f5ae3 with unchanged flow inputs, and every figure here comes from its
sign-offs and checks. The pictures are `make dfe9-image` on the databases.

<img src="runs/images/routed_dfe9_run37_a.png" width="240" alt="Routed kowari_dfe9 revision A, run 37"> <img src="runs/images/routed_dfe9_run37_b.png" width="240" alt="Routed kowari_dfe9 revision B, run 37">

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| function | bench against the model | 12 nine-lane runs pass on the RTL; gate simulation passes on the synthesized and final netlists (24 items); the three CLIPPED runs pass on the final netlist | 12 nine-lane runs pass on the RTL; gate simulation passes on the synthesized and final netlists (24 items); the three CLIPPED runs pass on the final netlist |
| throughput | 8 cycles a symbol | 8.00 (bench run `workload`) | 8.00 (bench run `workload`) |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% in control | 100% lines, 99.7% branches (315 of 316); 29 of 30 (mutant 7 survives), and 20 of 20 in control, the command proving 2 more equivalent | 100% lines, 99.7% branches (315 of 316); 29 of 30 (mutant 7 survives), and 20 of 20 in control, the command proving 2 more equivalent |
| core clock, setup at slow | 137.5 MHz (7.2727 ns), 3% uncertainty, 5% OCV | +0.2944 ns | +0.2196 ns |
| hold | no negative slack at any corner (50 ps) | +0.0301 ns at fast | +0.0308 ns at fast |
| shift mode | 40 ns, 1.2 ns uncertainty | setup +2.250 ns, hold +0.0301 ns | setup +2.221 ns, hold +0.0308 ns |
| slew, load, fanout | Liberty's and the SDC's | pass; worst slew 0.309 ns at an SRAM pin against 0.595 | pass; worst slew 0.302 ns at an SRAM pin against 0.595 |
| clock slew, skew at port registers | slew 150 ps at typical; 0.5 ns on clk_core | 74.4 ps; 0.125 ns at slow | 109.5 ps; 0.219 ns at slow |
| utilization | 50% (A) and 55% (B) of the free area, spares counted | 50.7% of 2,502,424 um2 (1,269,296 um2 of cells; 49.7% without the 26,376 um2 of spares) | 55.6% of 2,274,906 um2 (1,264,933 um2 of cells; 54.4% without the 26,374 um2 of spares) |
| die area | at most 3,863,000 um2 | 3,842,144 um2 (1,989.12 x 1,931.58 um) | 3,842,144 um2 (1,989.12 x 1,931.58 um) |
| scan | seven chains, one on the sample clock | 7 chains (1,143, 1,144 x 5, 74) shift without error on the final netlist | 7 chains (1,143, 1,144 x 5, 74) shift without error on the final netlist |
| reset, floorplan, spares | | four-state passes on the final netlist; floorplan and spare tile checks pass | four-state passes on the final netlist; floorplan and spare tile checks pass |
| routing, antennas, parasitics, DRC, LVS | clean, no waiver | pass (DRC with the extra rules, LVS) | pass (DRC with the extra rules, LVS) |
| power | from the workload activity | 204.3 mW: SRAMs 69.2, sequential 53.0, clock 48.1, combinational 34.0 | 204.6 mW: SRAMs 69.2, sequential 52.9, clock 48.4, combinational 34.0 |
| static IR drop | 3% per rail | 0.121% (VDD), 0.382% (VSS) | 0.112% (VDD), 0.216% (VSS) |
| equivalence, structure, crossings | proved | pass | pass |
| RTL against the final netlist | proved | pass, but not a full proof: 26 of 23,433 compare points rest on 20,000 random cycles | pass, but not a full proof: 26 of 23,433 compare points rest on 20,000 random cycles |
| logic cells | 62,000 locked, the size check allows 1.5 times | 64,919 logic cells, 6,753 registers; the size check passes | 64,919 logic cells, 6,753 registers; the size check passes |
| formal proofs, reset cone | at nine lanes | preamble_tag and symbol_sum prove and cover pass; the reset cone passes (132 pin groups) (`make dfe9-checks` in the target) | the same RTL |
| revision B against A | same netlist, pins but the notch floor's kept | | [frozen] logic and ports pass; `make compare-revisions` passes |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | 19 items read back | 19 items read back |

`make dfe9-signoff` runs one sign-off at a time. In run 38 its own
processes peaked at 23.7 GB, in revision B's LVS. Its flow stages had ended
in run 37, so run 38 does not hold revision A's sign-off beside revision
B's routing, as the target does on an empty build. The flow's logs give
under 5 GB for each detailed route and under 13.3 GB for an ECO round, so the
overlap stays below 37 GB of the machine's 48.3 GB (runs/38). Run 37
peaked at 46.3 GB when two sign-offs were started side by side by hand,
outside the targets' order.

### Earlier layouts of the derivative

Release 1.2 (run 32, 882acb7) signed off the derivative without spares.
Release 1.3 (runs 33 to 36, flow commit 6a2f795) added the spare clusters in
a wider outline and then STATUS bit 6 in metal only, on each revision's
signed-off base. The metal-only change's RTL, patch lists, stage, screening
and paths reports stay in `kowari_dfe9/eco/`, with its sign-off
configuration `signoff/kowari_dfe9_eco.toml`. They are outside the build and
CI and run at commit 6a2f795 (`make dfe9-signoff`, then `make
dfe9-eco-signoff`), since the derivative now carries CLIPPED in its RTL and
needs no metal-only change. Their figures are in runs/33 to runs/36.

## Status

- Closed: the specification, interface and review table (R1 to R27); the
  bit-exact model and its cases; the RTL, frozen at 00b4f67 since the halt
  crossings were mended; the self-checking bench with coverage and mutants
  in CI, and the directed bench of the halt crossings at both lane counts;
  constraints by mode; the floorplan; placement with each bank's port
  registers fixed in front of its pins and the error broadcast built as a
  planned tree; timing repair on the global routes and the ECO in three
  rounds; the hand-off views and their read-back check; the integration
  notes (doc/integration.rst).
- Release 1.4 (runs 37 and 38): both revisions of the released block and of
  the derivative give SIGNOFF PASS on the mended RTL, with their checks,
  views and release bars, and both comparisons of the revisions pass. Not
  done: one run of `make dfe9-signoff` from an empty build folder to its end
  in a single start (run 38 ended run 37's start of it). On an empty build
  the target takes about eight and a half hours, most of it revision A's
  detailed route and ECO.
- Known weaknesses, none of them a miss:
  - the halt crossings: after an overflow, a waiting ARM takes effect 8 to
    11 clk_core edges after the halt, so STATUS still shows HALTED for that
    long after the ARM's acknowledge; HALTED is set one edge before OVERFLOW,
    so a STATUS read acknowledged on that edge returns 0x0001; in the two
    edges between the fall of rst_smp_n and the halt the sequencer can count
    a header or a reference that the port refused, which the halt then
    discards;
  - mutant 6 at six lanes (7 at nine), the output reset released one edge
    early, survives: since the sequencer halts on the third edge it changes
    the outputs only for a reset pulse shorter than the two-period minimum;
  - control mutant 98 survives the bench, and only the project's own proofs
    show it equivalent (`tests/formal`; it was numbered 99 before the RTL
    change); mutant 105 was set aside by the command's rule in the sign-off
    runs;
  - the rtl check's undecided compare points rest on random cycles, not on
    a proof;
  - the halt crossings bench needs Verilator 5.046 first on PATH, because
    5.032 cannot read the kit's cell models;
  - why OpenROAD stopped with ORD-2008 on 138f10e's netlist was not found;
  - in the released block, the flow's last report, the project's reports on
    routed databases and the ECO read the flow constraints over a written
    SDC, the pattern that crashed the derivative's ECO in run 31 (the
    derivative reads them once);
  - in the derivative, sample lanes 1 and 2 share a channel that holds less
    than half of their logic, so most of it stands in the spine
    (doc/floorplan.rst), and the spare clusters hold no antenna diode;
  - the CLIPPED runs are an extra bench, so the command's bench check and
    gate simulation leave them out, and `kowari_dfe9/clip_netlist.sh` runs
    them on the final netlists instead;
  - the IR figure is static, with ideal supplies at the TopMetal1 pins;
  - the ECO always runs three rounds: in the derivative's revision A the
    second and third changed no figure and took about an hour each
    (runs/38).
- Build the views with `make views REV=a` and `make views REV=b` after
  `make signoff` (or after the revision's `make gds`). Flat timing across a
  hierarchy does not apply: the block is one flat level.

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
