===============
Reference model
===============

The reference model is a slot-level, bit-exact description of ``kowari_dfe``
in plain Python (3.11, standard library only). It follows the equations of the
specification rather than the RTL pipeline: one function call per slot, the
six lane sums formed from a lane map, and the delayed update kept as a list of
pending errors. The testbench does not run it. We run it offline to write one
case file per bench run, and the bench compares the RTL against the outputs
recorded there.

================================ ===============================================
file                             contents
================================ ===============================================
``model/kowari_model.py``        arithmetic, burst at the slot level, registers
                                 and coefficient banks
``model/scene.py``               stimulus: inbound burst, outbound carrier,
                                 noise and int8 quantization
``model/make_cases.py``          the fifteen case scripts
``model/test_model.py``          self-check of the model
``tests/cases/*.hex``            generated case files
================================ ===============================================

The cases are written with ``python3 model/make_cases.py`` (about 16 s), which
also prints the size, the convergence figures and the saturation counts of
every case. The self-check runs with ``python3 -m unittest discover -s model``.
Every case uses a fixed seed, so the files are reproducible byte for byte.

Model
=====

``run_burst`` takes the coefficient set of the remote, the registers captured
at the header, the L + 12 pairs, the L + 31 references and the empty slots
given as a map from symbol n to the number of empty slots before its slot. It
builds the slot list (live slots, empty slots and the drain slot) and walks it.
In each slot the current set is read. A live slot forms S, the b1 term, x + jq,
y, the decision and the error from that set. Then the update of the slot
before, if that slot was live, is added to the set with 16-bit saturation, so
slot m + 1 sees the set of slot m plus the update of slot m - 1. The update
uses the error of slot m - 1 together with the samples, references and
decisions that multiplied each tap in slot m - 1.

The arithmetic of one burst is the class ``BurstArithmetic``, which
``run_burst`` takes as an argument. The generator passes subclasses of it that
get one behaviour wrong on purpose (see below). The model itself always uses
the class as it is.

The lane map follows the table in the specification. Each lane sum is formed
exactly over its own twelve taps and shifted as it enters S, so the rounding
depends on which taps share a lane. Symbol lane 2 holds a24 to a31 with the
reference line and b1 to b4 with the decision line. Its sum leaves out b1 (tap
8), which enters through the b1 term, and every tap in it adapts with the
scaled error of its own class.

``LANES`` in ``model/kowari_model.py`` selects the arrangement of the model
itself, six lanes as released. The model also holds the nine-lane one of the
derivative ``kowari_dfe9``: eight taps a lane, b1 at tap 0 of symbol lane 4, a
two-slot delay and two drain slots. ``make model`` writes both sets of cases,
the six-lane ones into ``tests/cases`` and, with ``--lanes 9``, the nine-lane
ones into ``tests/cases/kowari_dfe9``. The six-lane cases come out exactly as
released, which ``make ci`` checks.

The model checks the widths that the specification gives (x and q in 23 bits,
e in 11, scaled errors in 19) and stops with an error if a value leaves its
format, so a scene that overflows cannot produce a silent expectation. It also
counts every y component clipped to [-512, 511] and every coefficient
component clipped at write-back, by tap class, component and sign.

``KowariDfe`` holds what lives between bursts: the registers, the sticky
STATUS bits, the pending INIT marks, BURST_COUNT, EMPTY_SLOTS, one set per
remote, and the write pointer and occupancy of the receive ring. A set is
unknown after power-up and after a burst that a halt cut short, and the model
refuses to run a burst on an unknown set, so the generator must INIT it first.
Marked sets are written at once when the block is armed, and at the ARM
otherwise. Because the generator runs every burst to its end as it queues it,
an INIT written while a burst is in flight lands after that burst in the model,
as it does in the block.

Stimulus
========

Each burst is built as the hub's receiver would see it:

- The inbound symbols are the preamble from ``PREAMBLE_SEED`` followed by
  random data, raised-cosine shaped (roll-off 0.35, two symbols either side)
  at two samples per symbol, with symbol n peaking on s[2n].
- The remote's path has a gain of 0.85 to 1.0, a phase of up to 23 degrees,
  echoes at half-symbol offsets (up to 0.25, one of them a precursor) and a
  phase jitter of up to 1.7 degrees from burst to burst. Each remote keeps its path
  through a case, so its learned set stays useful.
- The outbound carrier uses random codes 0 to 7 and reaches the input 10
  symbols after its reference, through its own path with two echoes, at a
  gain of 0.3 and a phase of 63 degrees. The references given to the block are the
  31 before the first symbol and one per symbol.
- Complex Gaussian noise of 0.015 per component is added, and each component
  is rounded at unity 64 and clipped to int8.

A burst may also bring its own outbound path, and it may be unshaped, with each
symbol on its own even sample and nothing between. The saturation bursts use
both. Two of the directed parts bring their own paths:

- ``known_preamble``: a remote (gain 0.95, phase 0) with an echo of 0.5 one
  symbol after the cursor, and in its last burst an outbound carrier of 0.4
  at -57 degrees, 120 degrees away from the usual one.
- ``outbound_8psk``: the usual outbound path at a gain of 0.7, against an
  inbound gain of 0.85.

The slicer boundary burst in ``edges`` is not a scene burst. Its remote has
adapted the replica class alone, so the feedforward set is still the initial
one and the cursor sample moves x and q in steps of 16 (at unity 1024), while
the replica terms give the low bits. Symbol by symbol, the generator chooses
the reference r[n], which sets the parity of x, and the cursor sample s[2n],
which puts x + jq on a chosen 8PSK boundary. The test of that boundary then
just holds (0 <= t < 32) or just fails (-32 <= t < 0), where t is the test's
left side in the form given by the specification. The 32 symbols cover every
test, both rays of each boundary, both sides and both parities of x, at radii
of 700 to 1400. Every step size is 0 in that burst, so the set does not move
while the symbols pass.

The step sizes are 128 for the feedforward and replica classes and 64 for
feedback in most cases. The one-slot delay leaves room above them. With 255 in
the feedforward class and 128 elsewhere the workload still gives no decision
error, where the two-slot delay diverged, but 255 in every class diverges.
Outside the edge and register cases, a remote's first 8PSK burst after INIT
gets a preamble of 128 to 255 symbols and its first QPSK burst 40 to 96. The
first burst of ``outbound_8psk`` gets 255, because its replica set must learn
the loud carrier. Later bursts get a preamble of 16 to 64.

Case scripts
============

Every case starts from power-on. It reads STATUS (0x0005), clears CORE_RESET,
writes INIT for each remote it uses, writes ARM and sets the registers.
The ``init_rearm`` part of ``reset_core`` sets the registers and writes INIT
before ARM instead, and the other parts of ``burst_rules`` start their remote
with an INIT between bursts. The
generator keeps to a few rules so that the expectations do not depend on the
bench's timing:

- A write to a captured register, INIT or ARM is placed only where the bench
  has already seen an output of the last queued burst (``WAIT_OUTPUTS``) or
  after ``WAIT_IDLE``. Otherwise the header driver could take the next header
  before the write lands.
- STATUS, BURST_COUNT and EMPTY_SLOTS are read only after ``WAIT_IDLE`` or
  while the block is halted.
- After every ARM the script waits 40 clk_core cycles before it queues pairs.
  The ring takes pairs only from the fourth clk_smp edge after the block arms
  (Interface, Outcomes where requests meet).
- ``GAP`` records follow the ``HEADER`` of their burst, ahead of its pairs
  and references.
- A header may be offered, that is queued ahead of INIT or ARM writes, and the
  script then waits 4 cycles so that hdr_valid is high when the writes start.
  Those writes go while the block is halted, or after ``WAIT_OUTPUTS`` in the
  burst ahead with at least 16 of its outputs still to come, so they land
  before the header can be taken. No setting is written while a header is
  offered, because the header record carries L.
- A cut burst queues all of its pairs and references but only the outputs
  before ``WAIT_OUTPUTS``, and the reset is followed by ``FIRST_CYCLE`` and
  ``FLUSH``.
- A ``BLAST`` is sent only while no burst is in flight, and the next header
  waits until an overflow has dropped the blasted pairs. The bench holds the
  script until the last pair is sent, so the script then waits only 64
  clk_core cycles, for the overflow flag to cross, before it reads STATUS.

The generator also checks that each case really shows what it is meant to
show. A burst that should see the last write-backs of an earlier burst, or an
INIT, must give different outputs when it is rerun from the set without them.
The exact bursts with GAP records must differ from the same bursts with no
empty slot. In the decision-only part, the model runs every burst over six
random slot patterns, with up to 60 % of the symbols preceded by one to three
empty slots. Every decision must equal the transmitted symbol in all of them.
The ring fills of ``overflow`` must take the two top Gray bits of the read
pointer, the lap bits of the full test, through all four values, and every
symbol of the boundary burst must land in its window.

Four parts of cases, ``known_preamble``, ``outbound_8psk`` and
``late_settings`` in ``burst_rules`` and ``init_rearm`` at the end of
``reset_core``, are each aimed at one behaviour of the specification. The generator
reruns their bursts from the wrong set or with a subclass of the arithmetic
that gets the behaviour wrong, and it stops unless the outputs differ. It
prints the counts below.

==============  ==============================================  ===================
case            wrong run                                       outputs that differ
==============  ==============================================  ===================
known_preamble  slicer decision in the decision line, the b1    255 of 256
                term and the feedback update during the
                preamble
init_rearm      first burst from a set of random words, as a    160 of 160, each
                bank holds at power-up, then from the trained   time
                set, for the INIT during the burst ahead and
                the INIT after a core reset
outbound_8psk   QPSK forcing bit 0 of each reference code to    254 of 256,
                1, and QPSK mapping each reference code as      192 of 192,
                {code[1:0], 1}                                  256 of 256
late_settings   each captured setting, and all seven at once,   at least 23 of 200
                acting from symbol 150, 155, 160 or 165 of the
                burst in which it is written
==============  ==============================================  ===================

The other figures that these cases rest on are checked as well. In
``known_preamble`` b1 must reach 0.4 of unity before the last burst (it
reaches 0.48, trained with the feedforward class held), and at least 16 of the
224 preamble decisions of that burst must differ from the preamble symbols
(42 do). In ``outbound_8psk`` every burst's references must use all eight
codes, and at most 2 of the 401 decisions after the preambles may be wrong
(none is). In ``late_settings`` the seven writes start after output 150 and
are done before output 157 in the bench, inside the window of symbols above.
The preamble of the 200-symbol burst is 176 long and the new one 200, so that
a new seed or preamble length acting at once would change that burst's symbols
as well.

===============  ======= ======= ==========================================================
case             records symbols exercises
===============  ======= ======= ==========================================================
workload          9496    3072   six 512-symbol 8PSK bursts of two remotes back to back,
                                 preamble 192 on the first of each, then 64
qpsk              3200     954   QPSK, L = 40, 64, 100, 160, 250, 333 and 7, preamble
                                 equal to L, shorter and 0, lengths changed during bursts
training         20417    6544   one remote, 8PSK, preamble 255 in a 1024-symbol burst,
                                 then four bursts of 1024 with preamble 32, then four
                                 faded remotes driven into coefficient saturation
edges             1336     282   L = 1, 2, 3 and 17, preamble longer than L, preamble 0,
                                 BURST_LENGTH 0 and 0xFFF read back, a burst that
                                 shows the drain of the 17-symbol burst, an
                                 overloaded burst that saturates y, then 8PSK symbols
                                 on and next to every slicer boundary
gaps              2516     736   GAP k = 1, 2 and 3 at n = 1, 2, 5, consecutive symbols and
                                 the last symbol, EMPTY_SLOTS, then SMP_PACE 1 with
                                 CHECK_MODE 1 on three quiet QPSK bursts (noise 0.004)
back_to_back      4369    1328   same remote back to back, four remotes (0, 1, 2, 31),
                                 INIT of another remote and of the remote in flight
                                 during a burst, seed change during a burst
reset_core        5134    1416   core reset after 40 outputs of 192, FIRST_CYCLE 0, every
                                 register at reset, INIT while halted, exact bursts of the
                                 reinitialized remote and of a remote kept through reset,
                                 then a second core reset and the init_rearm part: INIT
                                 of remotes 4 and 5 while halted, ARM with the header of
                                 remote 5 offered, INIT of remote 5 during a burst of
                                 remote 4 with its header offered, a third core reset,
                                 INIT while halted and ARM with the header offered
reset_smp         2086     493   sample-domain reset after 25 outputs of 128,
                                 FIRST_CYCLE 1, STATUS 0x0009, registers and counters
                                 kept, W1C, re-arm, exact bursts, then a 19,150 ps pulse
                                 3.5 cycles ahead of output 21 of 64, re-arm and an
                                 exact burst of the other remote
overflow          1721     192   with no header, the ring filled to its room (STATUS
                                 0x0000), then one pair more (0x0003), FLUSH, W1C and
                                 re-arm, four times at read pointers in every quarter
                                 of the 9-bit range, an exact burst after the second
idle              1163     352   burst, WAIT_IDLE and 300 cycles, a burst of the same
                                 remote that depends on the last write-backs
registers          508      72   reset values, all ones, zeros and two patterns through
                                 the field widths, read-only and unmapped addresses
                                 (aliases of 0x01 to 0x0A included), STATUS W1C, INIT
                                 while halted, ARM of 0, ARM while armed, BURST_COUNT
                                 and EMPTY_SLOTS after three bursts, EMPTY_SLOTS clear
burst_rules       8022    2400   the known_preamble part: 8PSK remote with b1 of 0.48,
                                 then a burst with preamble 224 under an outbound carrier
                                 its set has not met; the outbound_8psk part: three QPSK
                                 bursts (preamble 255, 32 and 16) under an outbound
                                 carrier of 0.7 with references of all codes; the
                                 late_settings part: every captured setting written at
                                 output 150 of 200, then L = 120 QPSK with preamble 200
                                 and the new seed and steps, then L = 96 QPSK and L = 64
                                 8PSK; the header_edge part: seven bursts of 64 for
                                 remote 28 with a MU_FF, CONTROL or INIT write that acts
                                 one edge before, or on, the edge that takes the header
===============  ======= ======= ==========================================================

All twelve cases hold 17,841 burst symbols, against the budget of about
60,000. At 12 cycles of 8.5106 ns a symbol they take about 2.0 ms of simulated
time in all, and training, the longest run, about 0.7 ms.

Saturation
==========

Normal bursts keep y and the coefficients well inside their formats, so two
cases drive them to the limits on purpose. The generator stops if any count
below is zero. Only complete, exactly checked bursts are counted, and the
later symbols of each burst use the clipped values, so every kind reaches
out_sym.

- ``edges`` ends with a 48-symbol burst of remote 5 at three times full scale
  under an outbound carrier of 0.9, which clips 88 sample components. The step
  sizes are 0, so the set trained at the normal level meets every symbol, and
  x and q pass 2.0 in both signs.
- ``training`` ends with four faded remotes (14 to 17, inbound gain 0.15) on an
  unshaped outbound carrier, in three preamble-only stages. In each stage one
  class adapts at step size 255 while the other is held at 0, and the carrier
  level changes by a factor of 3.6 between stages, so the adapting class must pass 2.0 to
  match the held one. The replica tap a10 first learns 1.8 through the cursor.
  With the carrier at 0.5 and one symbol earlier, feedforward tap 14 then
  grows toward 3.6, and at 1.8 again a10 grows toward 3.6 through tap 14. The
  first carrier's phase (0, 90, 180 or -90 degrees) sets the direction, so
  tap 14 (sample lane 1, tap 2) and a10 (symbol lane 0, tap 10) saturate in
  both signs of I and Q. These sets are not used again.

========  ====================  ====================  ====================
case      y                     sample lanes          symbol lanes
          I+ / I- / Q+ / Q-     I+ / I- / Q+ / Q-     I+ / I- / Q+ / Q-
========  ====================  ====================  ====================
edges     7 / 6 / 7 / 8         none                  none
training  59 / 62 / 76 / 73     66 / 59 / 57 / 61     54 / 55 / 36 / 56
========  ====================  ====================  ====================

No other case saturates. Steps of 255 in every class at once saturate y but not
the taps, because the error stays bounded and the taps only wander.

Convergence
===========

Decision errors count the slicer decision against the transmitted symbol
after the preamble. The b1 peak is the largest component of b1 at the start of
any slot.

===============  =================== ==============
case             decision errors     largest abs b1
===============  =================== ==============
workload         0 of 2432           946
qpsk             0 of 770            728
training         0 of 4737           3543
edges            1 of 52             800
gaps             0 of 464            323
back_to_back     0 of 320            943
reset_core       0 of 112            931
reset_smp        0 of 128            1386
overflow         0 of 32             502
idle             0 of 112            1330
registers        0 of 36             452
known_preamble   0 of 225            6182
init_rearm       0 of 320            916
outbound_8psk    0 of 401            935
late_settings    0 of 128            1346
===============  =================== ==============

The one error in ``edges`` is in a 17-symbol burst with no preamble, straight
after INIT, which is part of the edge being tested. In ``training``, b1 stays
between 1267 and 1347 (0.08 of unity) over the five bursts of remote 11, and
ten of their samples are clipped. The faded remotes reach 3543, because their
feedback class still adapts on the large errors of the saturation stages.
``known_preamble`` keeps b1 near 0.48 of unity (6182 in its largest component)
on purpose, for its echo of 0.5.

The generator also prints the error power over the last 256 symbols of each
burst, relative to a symbol. It falls to -29.3 dB in the later ``workload``
bursts and to -31.5 dB in the last burst of remote 11 in ``training``, against
-33.5 dB of input noise. The nine-lane model gives the same figures within 1 dB.

Readings of the specification
=============================

Where the specification leaves room, the model takes the readings below. Each
one is a single place in the code.

- The update applied in slot m uses the regressors of slot m - 1, the ones
  that multiplied each tap when the error was formed, not the delay-line
  contents at slot m.
- The slicer works on x + jq at unity 1024, before the shift and saturation
  that give y. At the origin every 8PSK test holds, so the decision is 4.
- out_dec is the slicer's decision d[n] during the preamble as well, not the
  preamble symbol.
- Bits outside a field read 0, and all six address bits are decoded.

Elsewhere the model follows what the specification gives: the sum S
(Specification, Filter arithmetic), the live first slot (Specification,
Bursts), the counters, STATUS after each reset and the reads of ARM and INIT
(Interface, Registers), the INIT marks at a core reset (Interface, Outcomes
where requests meet) and the capacity of the ring (Interface, Samples).
