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

<img src="runs/images/routed_run17_a.png" width="320" alt="Routed revision A, run 17">

## Targets and results

Every figure below comes from run 17, one `make signoff` on a clean checkout
of commit c68bbe0 with the locked limits beside it (runs/17). The whole `signoff run` of revision A
gives SIGNOFF FAIL on one check alone: one routed net (net15525, a reset net
of the ring's read side) has partial extracted parasitics, although routing,
antennas and LVS pass. Every other check passes, timing and the slew limits
included. Revision B gives SIGNOFF FAIL: its setup now passes (+0.198 ns),
which left run 15's pending row for it with nothing under it, two register
clock pins of sample lane 1 exceed the 150 ps clock slew limit at typical,
and one net exceeds the slew limit (open). These three items now stand in
signoff/pending with their causes. Neither revision is signed off by run 17,
and release 1.0 (run 15) stays the delivered release.

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| function | bench against the model | 12 runs pass on the RTL; gate simulation passes on the synthesized and final netlists (24 items) | the same | run 17, c68bbe0 |
| throughput | 12 cycles a symbol at six lanes | 12.00 | 12.00 | run 17, c68bbe0 (bench run `workload`) |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | the same RTL | run 17, c68bbe0 |
| mutants | 85% of all, 70% in control | 30 of 30; 19 of 20 in control, 3 others proved equivalent | the same RTL | run 17, c68bbe0 |
| core clock, setup at slow | 117.5 MHz (8.5106 ns), 3% uncertainty, 5% OCV | +0.0928 ns | +0.1984 ns | run 17, c68bbe0 |
| hold | no negative slack at any corner (50 ps) | +0.0314 ns at fast | +0.0149 ns at fast | run 17, c68bbe0 |
| slew, load, fanout | Liberty's and the SDC's | pass | 3 slew pins on one net of sample lane 1, 2.554 ns against 2.507 (pending) | run 17, c68bbe0 |
| SRAM input pin slew | the SRAM's Liberty (0.595 ns at slow) | at most 0.294 ns | at most 0.287 ns | run 17, c68bbe0 (`make report-broadcast`) |
| clock slew, skew at port registers | 150 ps at typical; 2% of the period | pass | 2 clock pins at 322.69 ps (pending); skew pass | run 17, c68bbe0 |
| parasitics | every routed net extracted | 1 net partial (pending) | pass | run 17, c68bbe0 |
| utilization | 50% (A), 55% (B) of the free area | 50.3% (945,524 um2 of cells) | 55.3% (945,090 um2) | run 17, c68bbe0 (`make final-checks`) |
| die area | at most 3,249,556 um2 | 3,249,556 um2 | the same bounding box | run 17, c68bbe0 (`goals`) |
| scan | seven chains, one on the sample clock | 7 chains (6 of 880, 1 of 73) shift without error on the final netlist | the same chains, pass | run 17, c68bbe0 (`scripts/scan_shift.sh`) |
| reset | no control output unknown after reset | four-state simulation passes on the final netlist | passes | run 17, c68bbe0 (`scripts/four_state.sh`) |
| routing, antennas | clean | pass | pass | run 17, c68bbe0 |
| DRC, LVS | clean, no waiver | pass (DRC with the extra rules, LVS) | pass (DRC with the extra rules, LVS) | run 17, c68bbe0 |
| power | from the workload's activity | 139.5 mW at 117.5 MHz | 140.1 mW | run 17, c68bbe0 |
| static IR drop | 3% per rail | 0.15% (worst rail) | 0.17% (worst rail) | run 17, c68bbe0 |
| equivalence, structure, crossings | proved | pass | pass | run 17, c68bbe0 |
| RTL against the final netlist | proved | pass, but not a full proof: 12 of 18,520 compare points (u_combine.scaled_ff_i[18], sum_i[17] to [22], sum_q[17], sum_q[19] to [22]) rest on 64 random runs of 20,000 cycles | pass, but not a full proof: 10 points (u_combine.scaled_ff_i[18], sum_i[19] to [22], sum_q[17], sum_q[19] to [22]) rest on the same random runs | run 17, c68bbe0 |
| logic cells | about 31,000 (locked plan: 62,000) | 51,442 logic cells; the size check passes | the same netlist | run 17, c68bbe0 (`size`) |
| revision B against A | same netlist, pins but the notch floor's kept | | [frozen] logic and ports pass; `make compare-revisions` passes | run 17, c68bbe0 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | 19 items read back | 19 items read back | run 17, c68bbe0 (`make check-views`) |
| release bars | `signoff run --release` | not run on run 17 | not run on run 17 | |

## Releases

| release | flow commit | run | revision A | revision B |
|---|---|---|---|---|
| 1.0 (tag release-1.0) | a8ff20a (documents 9d6c213) | 15 | SIGNOFF PASS (30 checks with the lock) | SIGNOFF OPEN: setup -0.2429 ns, 2 SRAM pin slews; not signed off |
| none | c68bbe0 (main) | 17 | SIGNOFF FAIL: one net with partial parasitics | SIGNOFF FAIL: clock pin slew, stale pending row; open: one slew net |

The lane count chosen at the first synthesis is six (runs/01), so the core
clock is 117.5 MHz and a symbol takes 12 cycles, as the requirements allow for
fewer than nine lanes. The RTL also elaborates nine lanes, which has only been
run against older nine-lane cases and is not in CI.

## Status

- Closed: the specification, interface and review table (R1 to R27); the
  bit-exact model and its cases; the RTL, frozen at 0c1252e; the
  self-checking bench with coverage and mutants in CI; constraints by mode;
  the floorplan in the outline of the frozen RTL; placement with each bank's
  port registers fixed in front of its pins and the error broadcast built as
  a planned tree (runs/17); timing repair on the global routes and an ECO in
  three rounds, all timed with sign-off's parasitic corners; fill with decap
  cells (runs/16); the hand-off views of both revisions and their read-back
  check; the integration notes (doc/integration.rst).
- Open: revision A's net with partial parasitics, and revision B's two
  clock pins and one slew net (signoff/pending, with causes). The ECO's first
  round mended revision B's items but was not kept, because it left hold at
  -0.007 ns, and its later rounds repeated it exactly (runs/17).
- Release 1.0 (flow a8ff20a, run 15) stays the delivered release: revision A
  signed off, revision B not. The flow on main is run 17's (c68bbe0), which
  closes revision B's setup and SRAM pin slews but signs off neither
  revision, so no release 1.1 is made. Build the views with `make views
  REV=a` and `make views REV=b` after `make signoff` (or after the
  revision's `make gds`).
- `make signoff` runs both revisions side by side on seven threads each; on
  15 cores run 17 took 3 hours 21 minutes. Flat timing across a hierarchy
  does not apply: the block is one flat level.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; top `kowari_dfe` |
| tb/ | self-checking testbench (Verilator) |
| model/ | bit-exact reference model and the generator of the bench cases |
| tests/ | bench cases (generated), four-state and scan shift benches, reset cone check, formal proofs of equivalent mutants |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | OpenROAD-flow-scripts configuration, the hook scripts, the ECO and the hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, floorplan, integration, verification, model, design review |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its SIGNOFF PASS signs the design off. The flow
uses OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
KLayout, Verilator 5, Icarus Verilog 13, SymbiYosys, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Nothing else is fetched.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model self-check, `signoff run --only lock,design,bench,coverage,mutants`, four-state simulation of the RTL, the reset cone check, both revisions through detailed placement with the flow and floorplan checks, `signoff run --early` on revision A's placed database, the bench, placement and goals checks on it, and the comparison of the revisions |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stages into build/, `REV=a` or `REV=b`; `route` ends with the three ECO rounds |
| `make signoff` | both revisions from a clean checkout to GDS, side by side, then for each the whole `signoff run --record`, the scan shift and four-state simulations of the final netlist, the floorplan check, the bank port and error broadcast report, the views and their read-back check, and at last the comparison of revision B with revision A |
| `make views REV=a`, `make check-views REV=a` | the hand-off views of a revision in `build/flow/REV/views/` (GDS, LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF for each corner, SDC for func and shift, pin order) and their read-back check |
| `make compare-revisions` | revision B's pins, notch and SRAM placements against revision A's |
| `make report-lanes`, `make report-endpoints`, `make timing-place` | lane placement, endpoint slack at a stage, placed timing |
| `make report-broadcast STAGE_ODB=...` | each bank's longest port net and SRAM pin slew, and each lane's branch of the error broadcast, on a stage's database |
| `make image`, `make image-lanes`, `make image-final` | placed, lane-coloured and routed pictures |
| `make model` | regenerates the bench cases from the model |

`make signoff` exits with an error when a flow step, one of the project's own
checks, the views or the comparison of the revisions fails, or when a
sign-off run gives SIGNOFF FAIL. The sign-off command exits 0 on SIGNOFF
OPEN, when everything that failed stands in signoff/pending, so an exit
status of 0 does not mean that both revisions are signed off. The verdict of
each revision is the last line of its `signoff run`, also kept in
`build/signoff/kowari_dfe-REV/report.json`.
