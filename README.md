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

<img src="runs/images/routed_run15_a.png" width="320" alt="Routed revision A, run 15">

## Targets and results

Every figure below comes from run 15, a `make signoff` from a clean checkout
whose flow is that of commit a8ff20a; its third ECO round continued the first
two, as the record explains (runs/15). Revision A gives SIGNOFF PASS
in a whole `signoff run` (29 checks), and the project's own checks pass on
its final database. Revision B of the same run is SIGNOFF OPEN: it misses
setup by 0.243 ns on 12 endpoints and the SRAM's slew limit on two pins.
Both misses stand in signoff/pending with their causes, after the ECO rounds
of runs 12 to 15. Revision B is therefore not signed off.

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| function | bench against the model | 12 runs pass on the RTL; gate simulation passes on the synthesized and final netlists (24 items) | the same | run 15, a8ff20a |
| throughput | 12 cycles a symbol at six lanes | 12.00 | 12.00 | run 15, a8ff20a (bench run `workload`) |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | the same RTL | run 15, a8ff20a |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30; 18 of 20, both others proved equivalent (tests/formal) | the same RTL | run 15, a8ff20a |
| core clock, setup at slow | 117.5 MHz (8.5106 ns), 3% uncertainty, 5% OCV | +0.0199 ns | -0.2429 ns, 12 endpoints, 1.434 ns in all (pending) | run 15, a8ff20a |
| hold | no negative slack at any corner (50 ps) | +0.0294 ns at fast | +0.0309 ns at fast | run 15, a8ff20a |
| slew, load, fanout | Liberty's and the SDC's | pass | 2 slew pins at sample lane 0's bank (pending) | run 15, a8ff20a |
| clock slew, skew at port registers | 150 ps at typical; 2% of the period | pass | pass | run 15, a8ff20a |
| utilization | 50% (A), 55% (B) of the free area | 50.3% (944,678 um2 of cells) | 55.0% (941,029 um2) | run 15, a8ff20a (`make final-checks`) |
| die area | at most 3,249,556 um2 | 3,249,556 um2 | the same bounding box | run 15, a8ff20a (`goals`) |
| scan | seven chains, one on the sample clock | 7 chains (6 of 880, 1 of 73) shift without error on the final netlist | the same chains, pass | run 15, a8ff20a (`scripts/scan_shift.sh`) |
| reset | no control output unknown after reset | four-state simulation passes on the final netlist | passes | run 15, a8ff20a (`scripts/four_state.sh`) |
| routing, antennas | clean | pass | pass | run 15, a8ff20a |
| DRC, LVS | clean, no waiver | pass (DRC with the extra rules, LVS) | pass (DRC with the extra rules, LVS) | run 15, a8ff20a |
| power | from the workload's activity | 141.3 mW at 117.5 MHz | 142.3 mW | run 15, a8ff20a |
| static IR drop | 3% per rail | 0.13% VDD, 0.09% VSS | 0.10% VDD, 0.12% VSS | run 15, a8ff20a |
| equivalence, RTL, structure, crossings | proved | pass | pass | run 15, a8ff20a |
| logic cells | about 31,000 (locked plan: 62,000) | 51,442 logic cells; the size check passes | the same netlist | run 15, a8ff20a (`size`) |
| revision B against A | same netlist, pins but the notch floor's kept | | [frozen] logic and ports pass; `make compare-revisions` passes | run 15, a8ff20a |
| release bars | `signoff run --release` | SIGNOFF PASS (30 checks) | SIGNOFF FAIL on slack and electrical, its open rows | run 15, a8ff20a |

The lane count chosen at the first synthesis is six (runs/01), so the core
clock is 117.5 MHz and a symbol takes 12 cycles, as the requirements allow for
fewer than nine lanes. The RTL also elaborates nine lanes, which has only been
run against older nine-lane cases and is not in CI.

## Status

- Closed: the specification, interface and review table (R1 to R27); the
  bit-exact model and its cases, with the directed test of a write on the
  header-accepting edge; the RTL, frozen at 0c1252e; the self-checking bench
  with coverage and mutants in CI; constraints by mode; the floorplan with
  each east bank facing a channel of its own (R24 to R27), in the outline of
  the frozen RTL; timing-driven placement, timing repair on the global routes
  and an ECO in three rounds, all timed with sign-off's parasitic corners
  (runs 11 to 15, with the correlation table in runs/12); revision A signed
  off from a clean checkout (run 15); revision B from revision A's scan
  netlist; the hand-off views of both revisions and their read-back check;
  the integration notes (doc/integration.rst).
- Open: revision B's setup miss on the error broadcast to sample lane 1 and
  its two slew pins at sample lane 0's bank (signoff/pending, with causes).
  Both come from placement: sample lane 0's bank write controls sit in the
  upper west channel, and the broadcast runs through weak placement buffers
  on long nets (doc/floorplan.rst, Revision B).
- Release 1.0 is the flow of commit a8ff20a, which made run 15's databases
  and every figure above, with these documents. Revision A is signed off;
  revision B is delivered with its views but is not signed off. Build the
  views with `make views REV=a` and `make views REV=b` after `make signoff`
  (or after the revision's `make gds`).
- `make signoff` runs both revisions side by side on seven threads each; on
  15 cores the flow to GDS takes about two and three quarter hours and the
  sign-off of both revisions one more. Run 15's third ECO round was added
  after its first two rounds had run, and continued their databases, as its
  record explains. Flat
  timing across a hierarchy does not apply: the block is one flat level.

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
| `make signoff` | both revisions from a clean checkout to GDS, side by side, then for each the whole `signoff run --record`, the scan shift and four-state simulations of the final netlist, the floorplan check, the views and their read-back check, and at last the comparison of revision B with revision A |
| `make views REV=a`, `make check-views REV=a` | the hand-off views of a revision in `build/flow/REV/views/` (GDS, LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF for each corner, SDC for func and shift, pin order) and their read-back check |
| `make compare-revisions` | revision B's pins, notch and SRAM placements against revision A's |
| `make report-lanes`, `make report-endpoints`, `make timing-place` | lane placement, endpoint slack at a stage, placed timing |
| `make image`, `make image-lanes`, `make image-final` | placed, lane-coloured and routed pictures |
| `make model` | regenerates the bench cases from the model |
