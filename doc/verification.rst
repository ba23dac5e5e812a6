============
Verification
============

``kowari_dfe`` is verified at its ports by one self-checking testbench,
``tb/kowari_dfe_tb.sv`` (module ``kowari_dfe_tb``). The bench holds the design
once as ``dut`` with its default parameters, and it never looks inside it. It
knows no arithmetic. Every expected output and register value comes from a case
file that the reference model writes, and the bench replays that file through
the ports and compares what comes back. The bench is written to run on the gate
netlist as well as on the RTL.

Each run reads ``tests/cases/NAME.hex``, chosen by ``+test=NAME``. The file
holds records of four words (op and three arguments), and the bench walks them
in order. A missing file, an unknown op or a list without END fails the run.

Structure
=========

The bench has a script, three stream drivers, a register host, a monitor and a
watchdog.

- Clocks: clk_core toggles every half of ``+period_ns`` (8.5106 ns in sign-off,
  and the default), rounded to the 1 ps precision, so it runs at 8.510 ns.
  clk_smp has a 25 ns period, offset by 3.101 ns so that no edge of one clock
  meets an edge of the other. A period for which two edges would meet fails
  the run.
- Slot length: the parameter ``SLOT_CYCLES`` (12) sets the minimum output
  spacing, the GAP waits and the STATUS polling interval. Nothing else in the
  bench depends on the lane count.
- Script: one process that walks the records. Stream records (HEADER, PAIR,
  REF, EXPECT, GAP) only fill queues and cost no time. Register, wait, reset and
  flush records block the script until they are done. The script acts on
  falling clock edges, and the drivers and the monitor act on rising edges.
- Sample driver (clk_smp): sends queued pairs only once an ARM write has been
  acknowledged since the last reset, and from the fifth clk_smp edge after that
  acknowledgement on. It counts the pairs it has sent and takes the pairs
  consumed to be 12 per accepted header plus one per output. By default it stays
  at most 24 pairs ahead of that count and idles for one cycle at random (one
  pair in eight), so the ring never runs empty or full inside a burst. After
  SMP_PACE 1 it stays at most 2 pairs ahead and idles 0 to 3 cycles after each
  pair, so slots can find the ring empty. The empty slots come from the limit of
  2 pairs rather than from the idles, and the three uncushioned bursts of the
  gaps run meet 189 empty slots among their 384 outputs with every seed tried
  (1 to 5). BLAST sends its pairs back to back, ahead of any queued pairs, and
  the script waits until the last one is taken.
- Reference driver (clk_core): valid and ready, with 0 to 3 idle cycles drawn at
  random after each transfer. A reference named by GAP n k is raised only
  12k + 2 cycles after ref_ready is first seen high following the transfer of
  r[n - 1]. With ref_ready rising in cycle 1 of a slot, the transfer then falls
  in the 12-cycle window that leaves exactly k slots empty, four cycles from its
  early end. On the RTL every wait from 12k - 2 to 12k + 9 cycles gives the same
  outputs and EMPTY_SLOTS count. Note that with a one-slot update delay a run of
  k empty slots leaves the same coefficients for every k of 1 or more, so the
  outputs show only whether a gap was there. The length of each gap is checked
  through EMPTY_SLOTS alone.
- Header driver (clk_core): presents the next queued header at once and holds
  it until it is taken. A HEADER record placed before a register write is
  therefore already offered when the write lands, even while the block is
  halted, and ``reset_core`` relies on this.
- Register host: a four-phase handshake driven from clk_core falling edges.
  reg_we, reg_addr and reg_wdata are set one cycle before reg_req rises and held
  until the next access. Once reg_ack is high the host reads reg_rdata, drops
  reg_req and waits for reg_ack to fall. Every phase times out after 512 cycles.
- Monitor (clk_core): compares every out_valid pulse in order with the next
  expected output and watches the stream handshakes.
- Random choices use ``$urandom`` seeded by ``+seed=N`` (default 1), so a run
  repeats exactly.

The scan inputs are held at 0 throughout.

Resets
------

Every run starts with both resets asserted. rst_smp_n is released after four
clk_smp cycles and rst_core_n about 70 ns later, each on a falling edge of its
own clock. RESET_CORE and RESET_SMP assert their reset at the script's
position, half a cycle after the preceding WAIT_OUTPUTS count is reached, and
hold it for the number of cycles of that domain in their first argument.

RESET_SMP can also give a short pulse at a chosen point of a burst. Its second
argument is then the width in ps, at least two clk_core periods, and the pulse
ends at a moment tied to neither clock. A third argument E moves the fall to
the clk_core falling edge from which the next output is due on the E-th rising
edge. The bench takes that output to come 12 cycles after the last one, as in
a burst with no empty slot, and fails the run when the edge has already
passed.

``reset_smp`` gives a pulse of 19,150 ps (2.25 periods) with E = 4. The
sequencer takes the ring reset as a halt cause from the second edge after the
fall, so the slicer step on the fourth edge is already held back by the halt,
and the output reset only has to clear out_valid at the fall. An output reset
released one edge early therefore no longer lets an output through within the
reset rules, and the mutant that does so (``u_output_reset.stage1_q`` stuck at
1) survives. It changes the outputs only for a pulse shorter than two clk_core
periods, which the interface forbids, so no port-level case can catch it.

Each release is followed by a first-cycle probe. After a core reset, the
header, a reference and a STATUS read request are all presented in the first
clk_core cycle. The header and reference stay valid until the read completes,
and the read must show HALTED and CORE_RESET. After a sample reset, a random
pair is presented in the first clk_smp cycle. A STATUS read then follows that
must show HALTED and SMP_RESET, and the pair must not reach the ring, which the
exact outputs of the next burst show. FIRST_CYCLE records fail when the probe
they name was not made. The drivers are held off from the reset until the probe
ends, and FLUSH drops whatever the aborted burst left queued.

Checks
======

A run fails on the first of the following, and prints ``BENCH FAIL`` with the
record, the output number, the expected and seen values and the clk_core cycle
(counted from time zero).

============================ ===================================================
check                        failure
============================ ===================================================
outputs                      out_sym and out_dec differ from the next EXPECT
                             (out_dec only after CHECK_MODE 1)
unexpected output            out_valid with no output expected, outside a burst
                             or while halted
output after a reset         out_valid from the fall of rst_core_n or rst_smp_n
                             until the next header is taken
output spacing               two outputs of one burst less than 12 cycles apart
output hold                  out_sym or out_dec change without out_valid,
                             except in the 16 cycles after a reset
register reads               (rdata & mask) differs from (expected & mask)
register port                no reg_ack, reg_ack stuck high, or reg_ack high
                             before a request
hdr_ready                    high while halted, or during a burst before its
                             last output
ref_ready                    high while halted, between bursts, or after the
                             L + 31 references of the burst have been taken
first-cycle probes           as above
unknown control outputs      out_valid, ref_ready, hdr_ready or reg_ack X or Z
                             after the first core reset release
idle polling                 STATUS still BUSY or INIT_BUSY after 10000 polls
============================ ===================================================

The bench takes the block to be halted from every reset until an ARM write is
requested. A sample reset reaches the core side through a synchronizer, so the
halted checks start 8 clk_core cycles after rst_smp_n falls. The check of an
output after a reset has no such grace, and it does not depend on the expected
outputs still queued. A burst runs, as
the bench sees it, from the accepted header to the L-th output, with L taken
from the HEADER record. Monitoring starts at the first core reset release, so a
gate netlist with random flop and SRAM contents is not judged before the reset
has acted. The bench assumes no register or bank value that the case did not
write, apart from the STATUS bits that the reset itself sets.

At END the bench waits until every queue is sent and every expected output is
received, then idles 256 cycles so that a stray output is caught, and prints
``BENCH PASS``.

Runs
====

The sign-off runs the bench once per case, from the project root, each time
with ``+period_ns=8.5106``.

============== ================================================================
run            what it covers
============== ================================================================
workload       back-to-back 8PSK bursts on two remotes, register writes during a
               burst, and the throughput figure
qpsk           QPSK bursts of several lengths on alternating remotes
training       long 8PSK bursts with long preambles on one remote, then
               faded remotes that drive feedforward and replica taps into
               saturation in both signs
edges          burst lengths 1, 2, 3 and 17, length 0 read back, preamble
               longer than the burst, and an overloaded burst that saturates y
gaps           held-back references (GAP) with EMPTY_SLOTS counted exactly, then
               uncushioned pacing checked by decision only
back_to_back   consecutive bursts on the same and on different remotes, and
               INIT written during a burst
reset_core     a core reset in mid-burst, register reset values, INIT of the cut
               set, re-arm and exact bursts; then INIT while halted and ARM
               with the header of that remote already offered, INIT during the
               burst ahead of a waiting header, and the same after a second
               core reset
reset_smp      a sample reset in mid-burst, registers kept, re-arm and exact
               bursts; then a pulse of 2.25 clk_core periods placed just ahead
               of an output, re-arm and an exact burst of the other remote
overflow       a ring overflow by BLAST, OVERFLOW and HALTED, re-arm and an
               exact burst
idle           INIT and register writes while idle, and an idle gap between
               bursts
registers      reset values, read-back widths, unlisted addresses, W1C and the
               counters
burst_rules    a remote with b1 of about 0.5 under an outbound carrier its
               replica set has not met, so that many preamble decisions differ
               from the preamble symbols that enter the decision line; QPSK
               bursts under an outbound carrier of 0.7 whose references use
               all eight codes, with the decisions checked; every captured
               setting written at output 150 of a 200-symbol burst, the next
               burst of 120 with the new settings, and two bursts after it
               that must stay aligned; a MU_FF, CONTROL or INIT write placed
               so that it acts on the edge that accepts a header, or one edge
               before it, with the bench failing if reg_ack or the header
               lands on another edge
============== ================================================================

The workload run also prints ``FIGURE cycles_per_symbol X``. For the burst with
the most outputs, X is the number of cycles from its first to its last
out_valid divided by its output count less one, so a burst with no empty slot
gives 12.00.

Watchdog
========

Every run fails with ``BENCH FAIL watchdog`` when 100 us of simulated time pass
with no progress (a record done, a register access acknowledged, a stream
transfer, a pair sent or an output), or when the run passes 2 ms. The longest
run (training) ends at 0.69 ms. The message names the record the script is on
and what is still queued.

Build and run
=============

Verilator cannot read the kit's standard-cell library, so the clock gate
``sg13g2_slgcp_1`` is given to it as a behavioural model (a latch open while
CLK is low and an AND gate). The kit's SRAM model
needs ``FUNCTIONAL`` defined, and it draws a WIDTHTRUNC warning that must be
waived for that file only (here through a Verilator configuration file,
``kit.vlt``).

.. code-block:: sh

   K=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -j 4 --timescale 1ns/1ps +define+FUNCTIONAL \
       --top-module kowari_dfe_tb -Mdir build/bench/obj -o sim \
       kit.vlt tb/kowari_dfe_tb.sv rtl/*.v sg13g2_slgcp_1.v \
       $K/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
       $K/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
       $K/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
   build/bench/obj/sim +test=workload +period_ns=8.5106

``+seed=N`` changes the random choices and ``+case_dir=DIR`` reads the case
files from another folder. The build takes about 15 s on four threads. The
twelve runs take about 1.9 s of wall time together:

============== =============== ==========
run            simulated time  wall time
============== =============== ==========
workload       322 us          0.2 s
qpsk           107 us          0.08 s
training       686 us          0.5 s
edges          30 us           0.04 s
gaps           107 us          0.09 s
back_to_back   146 us          0.12 s
reset_core     165 us          0.15 s
reset_smp      62 us           0.06 s
overflow       41 us           0.03 s
idle           44 us           0.03 s
registers      24 us           0.02 s
burst_rules    266 us          0.21 s
============== =============== ==========

Formal proofs
=============

A mutant that changes no output cannot fail the bench, so it is answered by a
proof in ``tests/formal`` instead. Each proof reads the RTL as it stands, for
the six-lane parameters, and compares the built logic with the mutant only in
the cycles that can reach an output. Its cover task shows that those cycles are
reached from reset.

============== ================================================================
proof          what it shows
============== ================================================================
preamble_tag   the combiner's preamble flag and symbol, loaded on sum_load and
               on its inverse, agree in every slicer step
symbol_sum     the sum of symbol lane 0 with product_valid stuck at 1 equals
               the built sum in every cycle with sum_load
============== ================================================================

In the lane, product_valid enables the accumulator and nothing else. Only the
lane sums present with sum_load reach a slicer step, so symbol_sum covers every
output.

The symbol_sum proof holds the sequencer and the lane, with the bank cut out so
that its read data is free. The sequencer's inputs, the combiner's inputs to
the lane, scan_en and both resets after the first step are free as well. It
runs with multiclock, because the lane clock is gated, and the clock gate cell
is given as a latch model. The checker holds the mutant's accumulator, and the
script connects it to the lane's product stage and gated clock after
flattening. Induction at 48 steps (24 cycles) spans the 19 cycles from the
phase that reads tap 0 to the taken sum.

.. code-block:: sh

   cd tests/formal
   sby -f symbol_sum.sby -d ../../build/formal/symbol_sum_prove prove
   sby -f symbol_sum.sby -d ../../build/formal/symbol_sum_cover cover

The prove task takes about 40 s and the cover task about 5 minutes.

Nine lanes
----------

The derivative's copy of the proofs takes ``formal.patch``, which sets the
nine-lane parameters of the sequencer and the lane (eight taps, an 8-bit bank
address and the two-slot delay). At nine lanes the combiner registers the
preamble flag and symbol once more before the partial sum, so preamble_tag
carries both through that stage and compares them at the slicer step, two
cycles after sum_load. symbol_sum runs induction at 40 steps (20 cycles),
which spans the 15 cycles from the read of tap 0 at phase 6 of the slot before
to the taken sum, with the released margin of five cycles. It needs 32 steps,
and 30 leave it undecided. preamble_tag needs 4 steps and keeps 20, and both
cover tasks keep their depths. ``make dfe9-checks`` runs all four tasks.

============ ====== ===== ============================== =========
proof        task   depth result                         wall time
============ ====== ===== ============================== =========
preamble_tag prove  20    pass                           1 s
preamble_tag cover  80    both reached at step 55        5 s
symbol_sum   prove  40    pass                           5 s
symbol_sum   cover  160   reached at steps 105 and 121   2 min
============ ====== ===== ============================== =========

A fault was planted in a scratch copy of the RTL for each proof (sum_load
taken at phase 1, and product_valid low for tap 3). Each prove task then gave
no verdict, and a bounded check from reset found the failure at step 52 and
at step 105. An induction depth below the minimum also left each proof
undecided, and a cover depth below the last reached step (50 and 110) failed
each cover task. Note that a real fault shows as no verdict rather than a
counterexample, because the first slicer step after reset lies beyond the
induction depth. The same holds at six lanes.

Equivalence of the netlists
===========================

The sign-off command's rtl check compares the final netlist of each
revision with the RTL, with scan_en and scan_mode held at 0. It is not a full
proof in either revision. In runs 17 and 18 it proved every output, clock,
reset and macro input, but the next states of the combiner's widest sum and
scaled error bits stayed undecided and rest on 20,000 random cycles (64 runs)
with no difference:

========== ====== =========================================================
revision   points registers resting on random cycles
========== ====== =========================================================
A          12     u_combine.scaled_ff_i[18], u_combine.sum_i[17] to [22],
                  u_combine.sum_q[17], u_combine.sum_q[19] to [22]
B          10     u_combine.scaled_ff_i[18], u_combine.sum_i[19] to [22],
                  u_combine.sum_q[17], u_combine.sum_q[19] to [22]
========== ====== =========================================================

Both are out of 18,520 compare points. Run 15 left 10 (revision A) and 7
(revision B) of the same registers undecided.

Layout checks of the project's own
==================================

The sign-off command judges the layout. Beside it, ``make final-checks`` runs
the project's scripts on the final netlist and database: the scan shift
through all seven chains (``scripts/scan_shift.sh``), the four-state reset
simulation (``scripts/four_state.sh``) and the floorplan check
(``scripts/check_floorplan.tcl``: utilization over the L-shaped core, keep-outs,
pin sides, macro orientation, chains and routing layers). On runs 15, 17 and 18
all three passed for both revisions. Flat timing across a hierarchy does not apply,
because the block is one flat level.

Two more scripts cover the revisions and the hand-off:

- ``scripts/compare_revisions.tcl`` (``make compare-revisions``) holds
  revision B's database to revision A's. On the placed databases of run 11
  and the final databases of runs 14, 15 and 17 it passes. It fails on a copy of
  revision B with smp_valid moved up
  one track and one bank moved up one row (``FAIL pins ... differing:
  smp_valid`` and ``FAIL SRAM placement``), and on revision A compared with
  itself (``FAIL die``, the notch floor not lower).
- ``scripts/check_views.py`` (``make check-views``) reads the hand-off views
  back: the LEF's pins, the netlists' ports and each Liberty view's pins agree
  in name and direction, each mode's SDC reads without a warning, the pin
  order file matches the database and the LEF's size equals the die's
  bounding box. It passes (19 items) on the views of both revisions of runs
  14, 15 and 17, and fails on a LEF with one pin renamed (``FAIL lef pins missing from
  the LEF: ref_valid``).

Halt crossings
==============

``tb/kowari_dfe_halt_tb.sv`` is a directed bench of its own for the handovers
between clk_core and clk_smp at a halt. It drives only the ports, chooses its
case with ``+case=NAME`` and ends with ``RESULT PASS NAME`` or ``RESULT FAIL
NAME``. ``scripts/halt_crossings.sh [RTL_DIR] [PERIOD_NS]`` builds it with
Verilator, with random initial flop and SRAM values, runs the three cases and
prints one line per case. A build error, a crash, a time-out after 90 s or a
case without a result is a failure. ``make ci`` runs it on the six-lane RTL
and, in ``make dfe9-ci``, on the nine-lane copy at 7.2727 ns. Each lane count
takes about 25 s.

===================== =========================================================
case                  what it checks
===================== =========================================================
overflow_arm          261 pairs overflow the armed ring, and an ARM is
                      requested at 1 ns steps from before the halt to well
                      after it, a fresh reset for each trial, so that every
                      acknowledge edge from six edges before the halt to 36
                      after it is hit (358 trials at six lanes, 306 at nine).
                      An ARM on the halt edge or later must arm the block on
                      the third clk_core edge after the third clk_smp edge
                      after the halt, or on its own edge when that is later.
                      Then exactly 260 pairs must give no halt and the 261st
                      must halt with OVERFLOW, which also shows that the pairs
                      sent during the halt were dropped
first_cycle_arm       rst_smp_n held 2.5 to 8.5 periods with the block armed,
                      and an ARM requested 1 to 3.5 ns after the rise (64
                      trials), 0.4 to 4.4 periods after the fall (8), or
                      acknowledged on the first or second edge after the fall
                      (2). An ARM acknowledged before the halt must have no
                      effect, and a second ARM must then arm the block. Any
                      other must arm it on the third clk_core edge after the
                      rise, or one edge after its acknowledge when that is
                      later (STATUS 0x0008, hdr_ready high), and the ring must
                      take 260 pairs from the fourth clk_smp edge after the
                      acknowledge, with the 261st overflowing. hdr_ready and
                      ref_ready must drop at once when the reset falls
first_cycle_transfer  rst_smp_n held 2 to 3 periods, with a header offered to
                      an idle block or a reference offered in a prologue, from
                      the first core cycle after the rise and at times between
                      the fall and the halt. Nothing may be taken before the
                      re-arm (header) or before the next header (reference)
===================== =========================================================

On the RTL of release 1.3 (126f00b) every case failed at both lane counts:
``overflow_arm`` in 68 of 358 trials (six lanes) and 71 of 306 (nine), with
the second overflow lost in 1 and 7 of them (STATUS 0x0000 after the 261st
pair), ``first_cycle_arm`` in 74 of 74 (STATUS 0x0009 after the ARM) and
``first_cycle_transfer`` in 200 of 200 (the header taken on the first edge
after the fall). On the RTL of release 1.4 all three pass. Scratch copies of
the RTL each fail the case that covers them: the sequencer ignoring the armed
echo fails ``overflow_arm``, the readies gated by the core reset alone fail
the other two, an ARM that never waits fails ``overflow_arm`` and
``first_cycle_arm``, a waiting ARM not dropped by a new halt cause fails both,
and a ring not flushed while halted fails the capacity check of
``overflow_arm``.

The figures measured by the bench are given in the interface (Samples, and
Outcomes where requests meet). After an overflow, a waiting ARM took effect
8 to 11 clk_core edges after the halt at six lanes and 10 to 11 at nine. An
ARM in the cycle of the rise of rst_smp_n armed the block one edge after its
acknowledge, and the eight ARMs acknowledged while the reset was low or on the
first edge after the rise armed it on the third edge after the rise, at both
lane counts (``scripts/halt_crossings.sh`` on the RTL of release 1.4).

Nine-lane derivative (kowari_dfe9)
==================================

The derivative runs the released bench on the nine-lane RTL (``LANES`` = 9,
8-cycle slots, update delayed by two slots, clk_core at 7.2727 ns). The
bench is the released one with three constants changed by
``kowari_dfe9/tb.patch``:

================== ========= ========== =========================================
constant           six lanes nine lanes reason
================== ========= ========== =========================================
SLOT_CYCLES        12        8          slot length
DEFAULT_PERIOD_NS  8.5106    7.2727     clk_core period of the derivative
UNCUSHIONED_PAIRS  2         3          an output trails its pair by about two
                                        slots, so a limit of 2 empties every
                                        other slot
================== ========= ========== =========================================

With a limit of 2, every symbol of the three uncushioned ``gaps`` bursts
after the first met exactly one empty slot (381 empty slots among 384
outputs, seeds 1 to 5), a single fixed pattern. With 3 they meet 170 to 173
empty slots among 384, which varies with the seed, close to the mix of the
six-lane runs. Both counts come from a scratch copy of the bench that counts
the gaps between outputs, outside the repository.

The cases are written by ``python3 model/make_cases.py --lanes 9``, into
``tests/cases/kowari_dfe9``. The option gives the model the nine-lane
arrangement (eight taps a lane, b1 at tap 0 of symbol lane 4, two drain
slots) and the nine-lane values below. The six-lane cases come out byte for
byte as released, and so does the generator's printout for them.

Values that follow the slot length
----------------------------------

We went through every place where a case depends on the bench's timing:

- ``reset_smp``: the pulse is 16,364 ps at nine lanes, 2.25 periods of
  7.2727 ns, where the released 19,150 ps is 2.63 periods. At 2.63 the
  output reset is released on the fifth edge after the fall, so an output
  reset that lets go one edge early still holds the output back, and the
  case missed that fault (mutant 7 of run ``dfe9-function1``). With the new
  width and E = 4, as at six lanes, a scratch copy of the RTL with that fault
  fails at cycle 4335, and run ``dfe9-v-9`` catches mutant 7.
- ``gaps``: a reference named by GAP n k waits 8k + 2 cycles. Every wait from
  8k - 2 to 8k + 5 gives the same outputs and EMPTY_SLOTS on the RTL, and
  8k - 3 and 8k + 6 fail, so the bench sits four cycles from the early end.
  Note that with a two-slot delay a gap of one slot and a gap of two or more
  leave different coefficients, so the outputs show more than the presence of
  a gap.
- ``burst_rules`` (late_settings): the seven writes start after output 150
  and are all acknowledged before output 157, one output a write, inside the
  window of symbols 150 to 165 that the generator checks.
- ``burst_rules`` (header_edge): the reg_ack and header edges are the same as
  at six lanes, and the bench checks them.
- Register waits (ARM settle 40 cycles, blast settle 64 cycles, 16 outputs
  held ahead of an offered header) leave room at 7.2727 ns, and their checks
  in the bench pass.

Runs
----

The sign-off runs the bench once per nine-lane case with
``+case_dir=tests/cases/kowari_dfe9 +period_ns=7.2727``.

============== ======= ======= =================================================
run            symbols records what it covers at nine lanes
============== ======= ======= =================================================
workload       3072    9496    six 512-symbol 8PSK bursts of two remotes back to
                               back, register writes during a burst, and
                               ``FIGURE cycles_per_symbol`` (8.00)
qpsk           954     3200    QPSK bursts of 7 to 333 symbols on alternating
                               remotes
training       6544    20417   five 1024-symbol bursts of one remote, then four
                               faded remotes driven into saturation in both signs
edges          4378    13675   lengths 1, 2, 3 and 17 (each with two drain slots),
                               preamble longer than the burst, the slicer
                               boundaries, an overloaded burst, and a burst with
                               BURST_LENGTH 0 run in full (4096 symbols and 4127
                               references)
gaps           736     2516    GAP k = 1, 2 and 3 with EMPTY_SLOTS exact, then
                               uncushioned pacing checked by decision
back_to_back   1616    5372    consecutive bursts on one and on several remotes,
                               INIT during a burst, and the tap 7 write-back part
                               below
reset_core     1416    5134    a core reset after 40 outputs of 192 with the
                               first-cycle probe, INIT while halted, re-arm and
                               exact bursts, and the init_rearm part
reset_smp      493     2086    a sample reset after 25 outputs of 128 with the
                               first-cycle probe, then a 16,364 ps pulse ahead of
                               output 21 of 64, re-arm and exact bursts
overflow       277     2295    ring overflows by BLAST at read pointers in every
                               quarter, re-arm and an exact burst, then a burst
                               of 85 and a fifth fill, so that every Gray bit of
                               the read pointer takes both values at a full test
idle           352     1163    a burst, an idle gap, and a burst that shows the
                               last drain slot's write-backs
registers      72      542     reset values, field widths, W1C, counters, ID
                               0xDF09, then INIT of all 32 remotes and a wait for
                               idle
burst_rules    2400    8022    known_preamble, outbound_8psk, late_settings and
                               header_edge, as at six lanes
============== ======= ======= =================================================

The twelve cases hold 22,310 burst symbols. The model's decisions after the
preambles are all right except one in ``edges`` (the 17-symbol burst with
no preamble straight after INIT, as at six lanes) and one of the 401 in
``outbound_8psk``, within its limit of 2.

Tap 7 write-back across back-to-back bursts
-------------------------------------------

At nine lanes tap k of slot n is read at T + k (T = 8n), read again by slot
n + 2 at T + 16 + k, and written back with e[n] at T + 22 + k. The next read
of the tap comes at T + 24 + k, so the write-back leads it by two cycles.
One more stage in the update path would write at T + 23 + k, one cycle
ahead of the read. Tap 7 is the last tap of every lane, so its write-back is
the last of each slot, and the last one of a burst comes 13 cycles after
the second drain slot starts (14 with the extra stage), which must still
fall inside the lane clock gates' hold.

The part at the end of ``back_to_back`` (nine lanes only) runs remote 2 three
times back to back: after its 192-symbol burst, a 96-symbol burst, then
another 96-symbol burst with an INIT of remote 31 run between the two, so that
the initialization takes the port A cycles right after the drain. A burst of
remote 31 then shows that its INIT landed. For each of the two 96-symbol
bursts the generator checks that the burst starts from the set the burst
ahead left, with no empty slot, and reruns it twice:

- from that set with the last write-back of tap 7 in every lane lost (the
  tap keeps the value that the last drain slot read);
- with a variant of the arithmetic (``LateLastTap``) in which each lane's tap
  7 write-back lands after its next read, so the next slot reads the old
  value and its own write-back overwrites the late one.

================================================== =========== ===========
rerun                                              first burst second burst
================================================== =========== ===========
last tap 7 write-back of the burst ahead lost      70 of 96    73 of 96
tap 7 written back after its next read             90 of 96    88 of 96
INIT of remote 31 missing (its old set)            96 of 96
================================================== =========== ===========

The counts are those the generator prints for the cases of run
``dfe9-v-9``. We also edited a scratch copy of the nine-lane RTL, outside the
repository, and ran the twelve cases on it:

============================================= ===============================
RTL edit                                      result
============================================= ===============================
bank port A delayed by one cycle (write-back  all twelve runs pass
at T + 23 + k, the extra stage)
port A delayed by two cycles (T + 24 + k, the all twelve fail, eleven of them
same cycle as the next read)                  at symbol 2 or 3 of the first
                                              burst
port A delayed by three cycles                as for two
last drain write-back of tap 7 dropped        11 runs fail (``back_to_back``
                                              at output 192, cycle 1914);
                                              ``overflow`` passes
============================================= ===============================

So the extra stage, as modelled there, still leaves the tap 7 write-back
ahead of its next read and inside the gate hold, and a write-back one cycle
later fails every run.

Coverage and mutants
--------------------

The figures below are from run ``dfe9-v-9`` (``signoff run
signoff/kowari_dfe9.toml --only lock,design,bench,coverage,mutants``), on the
final cases and bench:

================================= ==================================
item                              result
================================= ==================================
lines                             726 of 726 (100 %)
branches                          309 of 310 (99.68 %)
mutants, all                      30 of 30
mutants, control                  20 of 20 (1 more proved equivalent)
``FIGURE cycles_per_symbol``      8.00
================================= ==================================

The uncovered branch is the scan_mode arm of ``dfe_reset_sync``, as at six
lanes. Before the pulse was corrected, run ``dfe9-function1`` caught 29 of 30,
and the survivor was the output reset released one edge early
(``u_output_reset.stage1_q`` stuck at 1).

We also drew other mutants with ``--seed``, to look for weak places that the
default draw misses. Each survivor that a port-level test can reach got one:

======= ================= =============== =============== ================================
draw    runs              caught before   caught after    survivor answered
                          (all, control)  (all, control)
======= ================= =============== =============== ================================
seed 2  dfe9-v-2, v-8     29/30, 19/20    29/30, 20/20    bit 11 of the reference count
                                                          stuck at 0: the 4096-symbol
                                                          burst in ``edges``
seed 5  dfe9-v-s5, v-7    26/30, 18/20    28/30, 18/20    read_gray[6] of the full test
                                                          stuck at 0: the fifth fill in
                                                          ``overflow``; the INIT target
                                                          of one remote off by one: INIT
                                                          of every remote in
                                                          ``registers``
seed 4  dfe9-v-s4, v-6    26/30, 18/20    26/30, 18/20    none reachable, see below
seed 3  dfe9-v-s3         29/30, 20/20    not rerun       clock gate test enable only
======= ================= =============== =============== ================================

A scratch copy of the RTL with each answered fault (the INIT target tried for
remote 10) fails the new case (``edges`` at symbol 2015 of the long
burst, ``overflow`` on the STATUS read after the fifth fill, ``registers``
after 10,000 STATUS polls) and passes the cases before the change.

The survivors left in these draws are out of reach of a port-level bench, or
of this one. All twelve runs pass with the error_load, Booth digit, port A
clock, bank_hold read and both halt gate faults, each edited in turn into a
scratch copy of the RTL:

- equivalent in function: ``error_load`` raised on every cycle of a slot
  with an update (the lanes reload the same scaled error until the next
  symbol's error arrives, after the last update product has taken the old
  one), a Booth digit of -0 coded as negative, a bank's port A clock
  inverted (the write lands half a cycle earlier, still ahead of the next
  read, in a simulation without delays), a bank read enabled during
  ``bank_hold``, and ``burst_done`` and ``read_pending_q`` without reset
  (both cleared on the first edge in reset, not simulated);
- power only: ``lane_clock_enable`` stuck at 1 and a clock gate's test
  enable stuck at 1 or inverted;
- a long counter: BURST_COUNT bit 14;
- the gating of the slicer step by ``halted`` and of ``sum_load`` by
  ``halt_request``, which matter only for a ring overflow in mid-burst. The
  bench does not know that moment, as at six lanes, and every reset is also
  held off the outputs by the output reset.

Released sources
----------------

``release/check.sh``, the first step of ``make ci``, holds the released
block's sources to the SHA-256 list of release 1.4 in ``release/1.4.sha256``:
the RTL, the bench, the halt crossings bench and the formal, scan and four-state benches, the six-lane
cases, the constraints, the flow and the project's scripts, ``design.json``
and ``signoff/kowari_dfe.toml``. It fails on a changed or missing file and on
a file added beside them. ``make check-released`` runs ``make model`` first and
then asks git for any change under ``tests/cases``, so the model must still
write every committed case of both lane counts. The check failed on a copy with
``LANES`` set to 9 in ``rtl/kowari_dfe.v`` and an empty ``flow/extra.tcl``
added (``rtl/kowari_dfe.v: FAILED`` and ``not in release 1.1:
flow/extra.tcl``, when it held release 1.1), and passed again once both were
undone.

CLIPPED status bit (kowari_dfe9)
================================

The derivative's ECO adds STATUS bit 6, CLIPPED. It is set when an output
given with out_valid had x >>> 2 or q >>> 2 outside [-512, 511] before the
saturation, and it is sticky like bits 1 to 3. Writing 1 to bit 6 clears it,
and a set on the edge of the clearing write wins. It reads 0 after either
reset, although a sample-domain reset keeps every other register. It halts
nothing, and STATUS still resets to 0x0005. The released block and the
derivative without the ECO read 0 in bit 6.

Model and cases
---------------

``KowariDfe(clipped_status=True)`` models the bit, and it is off by default,
so every earlier case is written as committed. With it, a burst sets the bit
when any output it gives clips (for a cut burst, only the outputs before the
cut), either reset clears it, and a STATUS write clears it with bit 6. The
``ClippedStatus`` unit tests cover the option, and each of the four failed
once on a scratch copy of the model with that behaviour broken.

``python3 model/make_cases.py --lanes 9 --clipped`` writes the three cases
into ``tests/cases/kowari_dfe9_clipped``, and ``make model`` now runs it as a
third step. With ``--clipped`` and ``--out``, the twelve nine-lane cases can
be written under the CLIPPED model too. They come out byte for byte as
committed, because no locked case reads STATUS after a clip: ``training``
(245 clipped outputs in 12 bursts) and ``edges`` (26 in one burst) read it
only in their first record, at power-on.

Scene bursts clip only by chance, so the cases place every symbol. A shaping
remote first adapts its replica class alone (MU_REPLICA 128, the other step
sizes 0, 96 symbols) on an unshaped inbound of gain 1.0 under an unshaped
outbound carrier of 0.9, which leaves a lead tap a10 near 0.75. All step sizes
are then 0. With the initial feedforward set the cursor sample moves x and q
in steps of 16 and touches no other symbol, and the replica terms give the
low bits. The generator chooses each reference for its own symbol through a0
and for the symbol that a10 puts it under, goes back one reference when no
code fits, and stops unless exactly the planned symbols clip. Each symbol
gets a range of x >>> 2 and one of q >>> 2:

============ ==================================
range        x >>> 2 or q >>> 2
============ ==================================
quiet        -320 to 320
close        448 to 511, or -512 to -448
top, bottom  511, -512 (on the bound, kept)
just past    512, -513
outside      512 to 620, or -620 to -513
============ ==================================

================ ======= ======= ===============================================
case             records symbols checks
================ ======= ======= ===============================================
clip_status      1853    292     the bit stays 0 over 8 symbols on the bounds
                                 (511 and -512 in I and in Q) among close ones;
                                 it sets on one component just past one bound
                                 (I at 512 on the first output, I at -513 on
                                 the last, Q at 512 mid-burst, Q at -513 on the
                                 last) and on both components of one symbol,
                                 each time read as 0x0040 and cleared; it holds
                                 over 300 cycles, a burst with no clip, STATUS
                                 writes of 0x0000, 0x000E and 0xFFBF, ARM and a
                                 MU_FF write; it is kept through a ring overflow
                                 (0x0043) and cleared apart from OVERFLOW
                                 (0x0003); a clearing write on the edge that
                                 gives output 7 of 12 leaves it set when that
                                 output clips, clears it when only output 6
                                 clipped, and leaves it set when both did
clip_reset_core  1556    360     a core reset while idle with the bit set
                                 (0x0005 after it), the bit set again after the
                                 re-arm, then core resets in a burst in which
                                 every output clips, falling right after output
                                 12 and 5 cycles later, so that the logic enters
                                 reset on the next output's edge; a final set
clip_reset_smp   3816    900     a sample reset while idle (0x0009 after it,
                                 the remote's set kept), the bit set again, then
                                 sample resets in bursts in which every output
                                 clips, with the next output due on edge 1 to 5
                                 after the fall (held for six clk_smp cycles)
                                 and the 16,364 ps pulse at 3 and 4; a final set
================ ======= ======= ===============================================

Every reset is followed by the bench's first-cycle probe, and the case's own
STATUS read comes next. After a cut burst the remote is initialized and
shaped again, because the model takes its set as unknown.

The clearing write of ``clip_status`` must land on an out_valid edge. The
monitor counts an output one edge after out_valid rises, the register host
raises reg_req two falling edges after the script moves on, and reg_ack
rises three edges after that, so a write started as WAIT_OUTPUTS returns acts
six edges after the out_valid edge. The script waits 2 more cycles (the slot
of 8 less 6) to reach the next output's edge. This holds only with no empty
slot between the two outputs, so the case ends with EMPTY_SLOTS read as 0.

The E of RESET_SMP counts to the edge on which the monitor sees the output,
so the slicer step falls one edge earlier. On the ECO RTL, with E = 4, the
last step that runs is on the third edge after the fall, and the sample
reset's halt event reaches the register block two edges later.

Runs and results
----------------

``kowari_dfe9/eco/design.json`` points at the patched copy in
``build/kowari_dfe9_eco`` and keeps the twelve locked runs of the derivative.
The sign-off command takes no more than twelve runs in a design file, so the
three new ones stand in ``signoff/kowari_dfe9_eco.toml`` as an extra bench,
with ``+case_dir=tests/cases/kowari_dfe9_clipped``. They count for coverage
and mutants, but the command's bench check and gate simulation leave them
out. One new run alone is run with

.. code-block:: sh

   build/bench/obj/sim +test=clip_status +case_dir=tests/cases/kowari_dfe9_clipped +period_ns=7.2727

after the bench is built on the files of ``build/kowari_dfe9_eco`` as in
Build and run above. Results of ``signoff run --only
lock,design,bench,coverage,mutants`` on the ECO design file:

================================= ==========================================
item                              result
================================= ==========================================
bench                             12 of 12 runs pass, and the three new ones
                                  pass in coverage and mutants (45 us, 34 us
                                  and 80 us of simulated time)
lines                             733 of 733 (100 %)
branches                          313 of 314 (99.68 %), the scan_mode arm of
                                  ``dfe_reset_sync`` as before
mutants, default draw             30 of 30, control 20 of 20 (1 more proved
                                  equivalent)
mutants, seeds 2 to 7             26 to 29 of 30, control 18 to 20 of 20;
                                  no survivor in the new logic, and
                                  ``clipped_sticky`` stuck at 1 (seed 6) is
                                  caught by ``registers``
================================= ==========================================

On the derivative without the ECO, each new case fails on its first read of
0x0040 (``clip_status`` at record 534, the other two at record 440). We also
edited scratch copies of the ECO RTL, outside the repository, and ran the
three cases on each:

=============================================== ==============================
RTL edit                                        first failure
=============================================== ==============================
clip taken from I alone                         clip_status, record 726
clip taken from Q alone, or needing both        clip_status, record 534
positive bound alone, negative bound alone      clip_status, records 630, 534
bounds one step too tight (511 or -512 clips)   clip_status, record 440
bounds one step too loose at the top, bottom    clip_status, records 534, 630
bounds at +-1024 or +-256                       records 534, 343
clip not gated by the slicer step               clip_status, record 343
clearing write wins over a set                  clip_status, record 1674
cleared by any STATUS write, or by bit 1        clip_status, records 1208, 536
never cleared, or not held                      clip_status, records 536, 534
reset value 1, or no core reset                 record 0, clip_reset_core 444
no clear by the sample reset                    clip_reset_smp, record 444
set three edges late                            clip_reset_smp, record 2013
                                                (E = 4)
read back as bit 7                              clip_status, record 534
sample reset clear below the set in priority    all three pass
=============================================== ==============================

The last edit passes because no slicer step can fall on the edge of the
sample reset's clear in this RTL, so the order of the two is not seen at the
ports.

Gate netlists
-------------

``kowari_dfe9/eco/clip_netlist.sh NETLIST`` stands in for the sign-off's gate
simulation of the three new runs, which the command leaves out because it
takes at most twelve runs. It builds the derivative's bench with Verilator on
the netlist, the kit's standard-cell models (prepared as for the scan shift
check) and the SRAM's model, and passes only when each run ends with
``BENCH PASS`` from a random start of the flops and SRAMs.
``make dfe9-eco-clip-synth`` runs it on the resynthesized netlist, and
``make dfe9-eco-clip-a`` and ``dfe9-eco-clip-b`` on the final netlists.

=================================== ===========================================
netlist                             result
=================================== ===========================================
ECO, resynthesized                  all three pass
no ECO, synthesized                 each fails on its first read of 0x0040, at
                                    the records of the RTL (534, 440 and 440)
no ECO, revision A's final          the same
ECO, revision A's and B's final     all three pass (runs 35 and 36)
=================================== ===========================================

The build takes about 5 to 10 minutes on four threads and the three runs
about 1 minute.

Not checked
===========

- Scan shift and scan mode, which are held at 0.
- The cycle at which hdr_ready rises after a drain or an INIT, and the cycle at
  which ref_ready rises within a slot (only where each must be low is checked).
- The halted checks after a ring overflow, whose moment the bench does not know.
- out_sym of decision-only bursts, and EMPTY_SLOTS unless the case reads it.
- Data outputs (out_sym, reg_rdata) for X, and scan_out.
- out_sym and out_dec in the 16 cycles after a sample reset. A slicer step
  already under way when rst_smp_n falls may still update them while the
  output reset holds out_valid low, which the interface allows. The pulse of
  ``reset_smp`` shows it on the RTL.
- Timing of the gate netlist: the bench drives and samples half a cycle apart
  and is meant for zero-delay simulation.
- Register handshakes with reg_req timing unrelated to clk_core.
- The edge on which an ARM arms the block after a core reset. The runs wait
  40 cycles after each ARM before they go on.
- Nine lanes: the tap 7 reruns and the scratch RTL edits move the write-back
  of the last tap in every lane together, as a stage in the common schedule
  would. A fault in one lane alone was not modelled.
- Nine lanes: the extra stage was modelled as a delay of the whole port A
  request in the bank wrapper, not as a change to the update path itself.
- Nine lanes: gate simulation, which needs the derivative's final netlist.
- CLIPPED in the first-cycle probe. The bench's own STATUS read after each
  reset checks HALTED and the reset bit alone, so bit 6 is first compared by
  the case's read a few cycles later. The bit is sticky and nothing clears it
  in between, so a 1 at the probe would still show there.
- CLIPPED and a clearing write on one edge are told apart only because the
  ECO RTL sets the bit on the edge that raises out_valid. A design that set it
  one edge later would pass the race part whichever of the two won.
- CLIPPED after a ring overflow in mid-burst, which the bench cannot cause
  (the slicer step's gating by ``halted`` stays a survivor, as before).
- CLIPPED on the ECO's final netlists, until they are built and
  ``make dfe9-eco-clip-a`` and ``dfe9-eco-clip-b`` are run. Unknown values in
  the three new runs on a netlist are not seen either, because Verilator
  simulates two states.
