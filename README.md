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
netlist in a smaller outline.

<img src="runs/images/placed_a.png" width="320" alt="Placed revision A">

## Targets and results

Figures come from the runs named, on the commit that this README lands with
unless a run record says otherwise. Nothing is signed off yet: the design has
been placed but not routed.

| target | specification | measured | run |
|---|---|---|---|
| function | bench against the model, 11 runs | all pass | `make ci`, `signoff --only bench` |
| throughput | 12 cycles a symbol at six lanes (locked goal: 8, see below) | 12.00 | bench run `workload` |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the other proved equivalent) | `signoff --only mutants` |
| core clock | 117.5 MHz at six lanes (locked: 137.5 MHz, see below) | WNS -0.071 ns (A), -0.096 ns (B) at slow, placed | runs/03 |
| sample clock | 40 MHz | included in the WNS above | runs/03 |
| utilization | 50% (A), 55% (B) | 48.5% (A), 53.4% (B) at placement | runs/03 |
| density over placeable area | routes at about 68% | 56.2% (A), 62.8% (B) | runs/03 |
| logic cells | about 31,000 (locked plan: 62,000) | 54,991 at the first six-lane synthesis | runs/01 |
| setup and hold, both modes, slow and fast, extracted | no negative slack | not run: no routed database; after the tree at estimated parasitics, setup 0.000 ns and hold +0.031 ns at slow (A) | runs/04 |
| static IR drop | 3% per rail | not run at sign-off; 5.5% estimate on the nine-lane grid | runs/02 |
| DRC and LVS | clean | not run | |

## Status

- Closed: the specification, interface and review table; the bit-exact
  model and its cases; the RTL at six lanes (and nine, for sizing); the
  self-checking bench with coverage and mutants; constraints by mode; the
  L-shaped floorplan, power grid, scan and placement of both revisions within
  5% of the period; CI through placement with the early sign-off and the
  floorplan check; the four-state and scan shift simulations.
- Open: routing, GDS and a whole sign-off run; the final outline at RTL
  freeze, which the clock tree trial (runs/04: setup 0.000 ns and hold
  +0.031 ns at slow, area 52.5% of the free area) shows must grow; the static
  IR drop at sign-off.
- The lane count chosen at the first synthesis is six (runs/01). The locked
  limits still hold the nine-lane clock period (7.2727 ns) and throughput goal
  (8 cycles), which misstate the six-lane design; both are listed in
  signoff/pending with the reason.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; top `kowari_dfe` |
| tb/ | self-checking testbench (Verilator) |
| model/ | bit-exact reference model and the generator of the bench cases |
| tests/ | bench cases (generated), four-state and scan shift benches, formal proof |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | OpenROAD-flow-scripts configuration and the hook scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, floorplan, verification, model, design review |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its SIGNOFF PASS signs the design off. The flow
uses OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog 13, SymbiYosys, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Nothing else is fetched.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model self-check, `signoff run --only lock,design,bench,coverage,mutants,goals`, four-state simulation of the RTL, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow stages into build/, `REV=a` or `REV=b` |
| `make model` | regenerates the bench cases from the model |
