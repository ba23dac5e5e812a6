========================
kowari-dfe specification
========================

kowari-dfe is the interference canceller and decision-feedback equalizer of the
hub's burst demodulator. The hub's own outbound carrier returns from the
satellite underneath every inbound burst. The block subtracts a replica of that
carrier, built from the outbound symbols that the aligner has delayed and
Doppler-corrected, and equalizes the inbound burst with a feedforward and a
feedback filter. All 72 taps adapt by LMS once per symbol, and each of 32
remote terminals has its own coefficient set, chosen by the burst header.

The block is built with six lanes: two sample lanes and four symbol lanes of
12 taps each. It runs at 117.5 MHz and gives one symbol every 12 cycles (9.79
Msym/s). It is built in IHP SG13G2 as one flat level, ``kowari_dfe``.

Lane count
----------

The lane count sets the size. The first synthesis of the RTL, which takes
either count, gave 71,201 logic cells at nine lanes (the planned 137.5 MHz,
8-cycle arrangement) and about 55,000 at six, against an estimate of 31,000.
Six lanes is the nearer, so it is built, with 512-word banks and the clock and
I/O delays scaled to 117.5 MHz. The symbol rate is the core clock times the
lane count divided by 72.

The released block is built with six lanes. The planned nine-lane
arrangement is built as a derivative, ``kowari_dfe9``, from the same RTL (see
Nine-lane derivative below). Every figure of the released block is for six
lanes.

RTL freeze
----------

The RTL is ready to freeze at commit 00b4f67. Its last changes came from the
second review of the plan (R20, the clocked core reset), from a short
sample-domain reset in mid-burst that gave an output after the halt cause
(now in the bench run ``reset_smp``), from the first whole
sign-off (run 06, the port reset's registered output in scan mode) and from a
report of faults at the halt crossings (the armed echo, and a reset of their
own for hdr_ready and ref_ready). A later RTL change needs a reason from a
report, a review or a failing test.

Equalizer
=========

For symbol *n* of a burst the block forms

.. code-block:: text

   y[n] = sum(j=0..23) c[j] s[2n+12-j]
        - sum(j=0..31) a[j] p(r[n-j])
        - sum(j=1..16) b[j] p(dh[n-j])

with 24 half-symbol-spaced feedforward taps *c* on the samples *s* (cursor at
tap 12), 32 replica taps *a* on the reference symbols *r*, and 16 feedback taps
*b* on past decisions. The slicer gives the decision d[n]. During the first
``PREAMBLE_LENGTH`` symbols of a burst the known preamble symbol replaces the
decision, so dh[n] is the preamble symbol there and d[n] afterwards. The error
is e[n] = p(dh[n]) - y[n], and the taps adapt as

.. code-block:: text

   c[j] += mu_ff e conj(s)       a[j] -= mu_replica e conj(p(r))       b[j] -= mu_feedback e conj(p(dh))

where each product uses the regressor that multiplied that tap. All replica and
feedback terms carry the same sign, and their classes update with the negated
scaled error.

Symbol points
-------------

A 3-bit symbol code *k* stands for the point exp(j k pi/4) in both modulations.
QPSK uses the odd codes 1, 3, 5 and 7. The modulation setting belongs to the
inbound burst. It selects the slicer and the preamble symbols, and never the
mapping of a reference symbol, so the outbound carrier may use any code in
either mode. The table gives
p(k) at the output scale (unity 256).

==== ========== ==========
code I          Q
==== ========== ==========
0    256        0
1    181        181
2    0          256
3    -181       181
4    -256       0
5    -181       -181
6    0          -256
7    181        -181
==== ========== ==========

Number formats
--------------

Every value is a two's complement integer. The formats below define the
arithmetic bit for bit, and the reference model follows them exactly.

================ ======= ============ =============================================
value            bits    unity        notes
================ ======= ============ =============================================
sample s         8 + 8   64           I and Q of one half-symbol sample
coefficient      16 + 16 16384        c, a and b alike, saturating
lane sum         full    see below    exact, no rounding inside a lane
partial sum S    23 + 23 1024         after alignment and the six-input sum
x + jq           23 + 23 1024         S minus the b1 term
y (out_sym)      10 + 10 256          (x, q) >>> 2, saturated to [-512, 511]
error e          11 + 11 256          p(dh) - y
scaled error     19 + 19              e times an 8-bit unsigned step size
================ ======= ============ =============================================

``>>>`` is an arithmetic shift right (floor). Saturation clips to the format's
range.

Clipped outputs
---------------

``kowari_dfe9`` records saturated outputs in bit 6 of ``STATUS`` (CLIPPED).
The released block reads 0 there.

- CLIPPED is set on the edge that raises out_valid for a symbol whose
  x >>> 2 or q >>> 2 lies outside [-512, 511] before the saturation, that is,
  whose x or q lies outside [-2048, 2047].
- It stays set until a write of 1 to bit 6 of ``STATUS``, which clears it on
  the edge that raises reg_ack. When a clipped symbol is loaded on that same
  edge, the bit stays set. A write of 0 to bit 6 leaves it.
- A core reset clears it, with every other register.
- A sample-domain reset clears it on the edge that sets SMP_RESET, one edge
  after the block halts (the fourth clk_core edge after rst_smp_n falls). A
  slicer step already under way when rst_smp_n falls can still set it before
  that edge, although out_valid stays low for that step.

CLIPPED halts nothing. Apart from the ``STATUS`` read data, no output and no
other register depends on it.

Rotation
--------

The symbol lanes multiply by a PSK point as a rotation. rot(v, k) rotates the
complex value v by k times 45 degrees:

- For odd k, first h = ((vI - vQ) * 181) >>> 8 and g = ((vI + vQ) * 181) >>> 8
  give v rotated by 45 degrees as h + jg, and the remaining (k - 1) / 2 quarter
  turns are applied to that.
- A quarter turn maps (I, Q) to (-Q, I).

Rotations are exact apart from the 45-degree step. rot(v, -k) is rot(v, (8 - k)
mod 8).

Filter arithmetic
-----------------

- Feedforward product: c s = (cI sI - cQ sQ) + j(cI sQ + cQ sI), exact.
- Replica and feedback products: rot(a, r) and rot(b, dh). An empty decision
  entry (the decision line starts each burst empty) contributes zero.
- Each lane sums its twelve products exactly. A sample lane's sum is divided by
  1024 (``>>> 10``) and a symbol lane's by 16 (``>>> 4``) as it enters the
  combiner, which brings both to unity 1024.
- S is the sum of the two sample lane terms less the four symbol lane terms.
  Symbol lane 2 leaves out its tap 8, which is b1.
- The b1 term is B = rot(b1, dh[n-1]) >>> 4, zero when dh[n-1] is empty, and
  x + jq = S - B.

The taps are spread over the lanes in order:

============= ===================== =====================
lane          taps 0 to 7           taps 8 to 11
============= ===================== =====================
sample 0      c0 to c7              c8 to c11
sample 1      c12 to c19            c20 to c23
symbol 0      a0 to a7              a8 to a11
symbol 1      a12 to a19            a20 to a23
symbol 2      a24 to a31            b1 to b4
symbol 3      b5 to b12             b13 to b16
============= ===================== =====================

Slicer
------

QPSK gives code 1, 3, 5 or 7 by quadrant: 1 for x >= 0 and q >= 0, 3 for x < 0
and q >= 0, 5 for x < 0 and q < 0, 7 for x >= 0 and q < 0.

8PSK uses four boundary tests, with 106/256 standing for tan 22.5 degrees:

.. code-block:: text

   t0 = 256 q - 106 x >= 0        t2 = -106 q - 256 x >= 0
   t1 = 106 q - 256 x >= 0        t3 = -256 q - 106 x >= 0

With n1 the number of tests that hold, the decision is n1 when t0 holds and
(8 - n1) mod 8 otherwise.

Adaptation
----------

- Scaled errors: eps_ff = e * MU_FF, eps_replica = -(e * MU_REPLICA) and
  eps_feedback = -(e * MU_FEEDBACK), each 19 bits.
- Feedforward update: (eps_ff * conj(s) + 2^12) >>> 13, where eps conj(s) =
  (eI sI + eQ sQ) + j(eQ sI - eI sQ).
- Replica and feedback update: (rot(eps, -k) + 2^6) >>> 7 for the tap's symbol
  code k. An empty decision entry gives no update.
- The new coefficient is the read value plus the update, each component
  saturated to 16 bits.

With these shifts a step-size register of 255 is an LMS step of about 0.031 in
each class, for samples at unity 64.

Preamble symbols
----------------

The preamble symbols come from a 15-bit shift register with the feedback
polynomial x^15 + x^14 + 1. It is loaded from ``PREAMBLE_SEED`` at each header.
Symbol *n* of the preamble is state[2:0] in 8PSK and {state[1:0], 1} in QPSK,
and the register then advances three steps. One step shifts left, with
state[14] XOR state[13] entering at bit 0.

Bursts
======

Software sets the burst length L (``BURST_LENGTH``) and the preamble length. A
header carries only the remote number. A burst then takes L + 12 sample pairs
and L + 31 reference symbols and gives exactly L outputs.

- Sample pair P[m] holds s[2m] and s[2m+1]. Burst symbol 0 has its cursor on
  s[0], so the burst's pairs are P[-6] to P[L+5]: six before its first symbol
  and six after its last.
- The references are r[-31] to r[L-1]: the 31 that precede the first symbol,
  which the aligner holds, and one per symbol.
- A prologue loads P[-6] to P[5] and r[-31] to r[-1] at up to one each per cycle,
  with no output and no update. The prologue ends once P[6] and r[0] are
  there, so the first slot is live.
- Slots follow, one per symbol, each taking one pair and one reference. One
  drain slot ends every burst.

The sample stream itself carries no framing. The ring simply holds pairs in
arrival order, and each burst takes the next L + 12 of them. Nothing of one
burst reaches another burst's outputs: the delay lines are reloaded by the
prologue and the decision line starts empty.

The configuration registers (modulation, step sizes, lengths and seed) are
copied when a header is accepted, so a register write during a burst takes
effect from the next header.

Schedule
========

The lanes run a fixed cadence of 12-cycle slots from a burst's first slot to
the end of its drain. A slot is live when, in its cycle 0, the ring holds the
next sample pair and the reference holding register is full; otherwise it is
empty. A live slot takes the pair and the reference. An empty slot has no
output and zero error, and it shifts no delay line. Decisions, the b1 term and
the decision line advance on live slots only.

Every slot, live or empty, reads taps 0 to 11 of the current remote in cycles 0
to 11 from port B of each lane's bank. The update is delayed LMS with a delay of
one slot. The read of tap k in slot m serves twice: its value multiplies the
regressor of slot m, and the same value with the update of slot m-1 applied is
written back through port A ten cycles later. So the coefficients seen by slot
m+1 are those of slot m plus the update of slot m-1. An empty slot m-1 (or none,
in the first slot of a burst) gives no update, and the write-back is then
skipped.

Note that the outputs therefore depend on where empty slots fall. A burst with
no empty slot gives the same result however its inputs are timed.

The next read of tap k comes twelve cycles after the previous one, so every
read sees every earlier write, and no cycle reads and writes one address.
Counting from T = 12n, the first read of slot n:

========== ===================================================================
edge       event
========== ===================================================================
T+k        tap k read latched by the bank (k = 0..11)
T+12       last read data captured next to the macro pins
T+13       operand at the product
T+15       product of tap 11 (two stages)
T+16       lane sum complete, registered in the lane
T+17       final partial sum S: the six aligned lane sums added at the
           combiner in one stage
T+18       slicer step: S minus the b1 term, slice, d[n] and y[n] registered
T+19       error e[n] and its three scaled forms, registered at the combiner
T+12+k     slot n+1 reads tap k, and the value is held for the update
T+19+k     update product of tap k starts, from the combiner's scaled error
T+21+k     update product registered (two stages)
T+22+k     write-back of tap k, ten cycles after its read in slot n+1
========== ===================================================================

A coefficient is written back 22 cycles after the read whose error it applies,
against the bound of 24. The slack is one cycle on the order of a write and the
next read, and two on the bound. Against the nine-lane chain, three stages are
gone: the lane sums enter the combiner's sum without a register of their own,
the error and its scaling share a stage, and the scaled error reaches the update
products without a register at each lane. The two hops across the spine then
carry logic at both ends, which the 8.51 ns period allows.

The slicer step is one cycle, from the registered partial sum S through the b1
term and the subtraction to the registered decision, because d[n] enters the b1
term of symbol n+1. The b1 coefficient is read in cycle 8 of the slot and
dh[n-1] is ready six cycles before that, so B and its share of each 8PSK
boundary test are computed ahead. The step then adds the partial sum and the
precomputed shares as a carry-save sum with one carry chain per test.

Throughput
----------

With no empty slots a burst gives one output every 12 cycles. With every pair
and reference there, the first out_valid is registered 54 edges after the
header edge (51 in ``kowari_dfe9``). A waiting header is taken 32 cycles
after the last live slot starts (28 in ``kowari_dfe9``), one edge before that
burst's last write-back, and the next prologue (at least 31 cycles) keeps that
write-back ahead of any read.

Nine lanes
----------

The RTL also elaborates the planned nine-lane arrangement (``LANES`` = 9),
which is built as the derivative ``kowari_dfe9``. Its schedule is given under
Nine-lane derivative.

Coefficient initialization
==========================

Banks hold random data at power-up. Writing a remote number to ``INIT`` marks
that remote's set for initialization. A marked set is written through port A in
12 cycles: feedforward tap 12 (sample lane 1, tap 0) to 16384 + j0 and every
other tap to zero. Marked sets are written one after another, lowest remote
first, whenever the block is armed and no burst is in flight. A header is not
accepted while any set is marked, so an initialization requested during a burst
runs after that burst's drain and before the next burst.

Halted state
============

The block leaves reset halted, and stays halted until software writes ``ARM``.
Halted, it accepts no header and no reference (``hdr_ready`` and ``ref_ready``
low), drops incoming samples, empties the ring and writes no bank. An
initialization written while halted waits for the re-arm.

The block halts on:

- a reset of either domain, each carried into the other (power-on included);
- a ring overflow, when a pair arrives at a full ring (the pair is dropped).

A halt ends any burst at once. No further output is given, and write-backs
still pending are dropped, so the set of that remote holds part of its last
updates. Each cause sets its own sticky bit in ``STATUS``. Software re-arms once
the front end and the aligner are flushed, and the first burst after the re-arm
is exact.

The halt always reaches the sample domain before the block runs again. The
core's armed level crosses to clk_smp through a two-flop synchronizer, and an
echo flop in the clk_smp domain returns it to the core through another. The
block leaves the halted state only once that echo is low, because a halt
shorter than a clk_smp period could otherwise pass unseen by the write side,
which would keep its overflow flag and the pairs that arrived during the halt.
An ARM that comes sooner waits for the echo (Interface, Outcomes where requests
meet). Either reset clears the echo and its synchronizers, so after a reset
an ARM waits for no echo, only for the release of a sample-domain reset to
reach the core. The write side clears its overflow flag while it sees the block
disarmed, so every later overflow halts the block again.

Memories
========

Seven two-port SRAMs, each behind ``dfe_sram_2p``:

- Receive ring: ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 um x 136.97 um).
  Port A is written on clk_smp and port B read on clk_core, 256 pairs. Its Gray
  pointers cross through ``dfe_sync``.
- One coefficient bank per lane: ``RM_IHPSG13_2P_512x32_c2_bm_bist``
  (685.49 um x 219.77 um), address {remote[4:0], tap[3:0]} with taps 12 to 15
  unused, word {Q[15:0], I[15:0]}. Port B reads and port A writes, both on
  clk_core.

Both have their signal pins on the bottom edge and supply pins on Metal4.
A_DLY and B_DLY are tied to 1 and the BIST pins are tied off. Read data goes
straight into a register next to the pins (access 6.6 ns for a bank and 5.3 ns
for the ring at the slow corner, so nothing else is on that path).

Every flop whose output reaches an SRAM's enable, address or data pin, or the
enable of a lane clock gate, takes a reset that asserts on a clock edge (or no
reset). A reset therefore never changes an SRAM request between edges, and
never cuts an access in half. The lane clock gates are held open during reset.
The bank port flops next to the macros have no reset and are cleared through
``bank_hold``, a registered copy of the core reset. ``scripts/reset_cone.sh``
checks the rule on the elaborated RTL by walking back from every SRAM input and
gate enable through logic and flops of the same clock.

Units
=====

===================== ======================================================== =========
unit                  contents                                                 clock
===================== ======================================================== =========
``dfe_ring_wr``       sample input registers, write pointer, Gray pointer,     clk_smp
                      overflow flag, armed echo
``dfe_ring_rd``       read pointer, occupancy, pair pops                       clk_core
``dfe_sample_lane``   bank, sample delay segment, complex 16x8 product,        clk_core
                      accumulator, update product, saturating adder (x2)
``dfe_symbol_lane``   bank, symbol delay segment with valid bits, rotation     clk_core
                      product, accumulator, update, saturation (x4)
``dfe_combine``       six-input sum, b1 term, slicer, error, step sizes,       clk_core
                      error distribution
``dfe_sequencer``     header, prologue, preamble, slot cadence, reference      clk_core
                      intake, drain, halt and re-arm, initialization
``dfe_regs``          register port and its synchronizer, registers, status    clk_core
``dfe_sram_2p``       the kit SRAM
``dfe_clock_gate``    ``sg13g2_slgcp_1``, test enable on scan_en
``dfe_sync``          two-flop synchronizer
``dfe_reset_sync``    two-flop reset synchronizer, released on a clock edge
                      and asserted either at once or on a clock edge
                      (``SYNC_ASSERT``), follows the reset port in scan mode
===================== ======================================================== =========

Symbol lanes 0 and 1 hold replica taps, lane 3 feedback taps, and lane 2 both,
so each tap slot of a symbol lane names its source (reference or decision line)
and its error class.

Clocks and resets
=================

========= =================== ==========================================
clock     period              domain
========= =================== ==========================================
clk_core  8.5106 ns           lanes, combiner, sequencer, registers, ring read
clk_smp   25 ns               ring write side; asynchronous to clk_core
========= =================== ==========================================

rst_core_n and rst_smp_n are asynchronous and active low. A core reset returns
every register to its reset value. A sample-domain reset clears the ring write
side. Each is carried into the other domain, where it clears the ring pointers
and halts the block. The registers keep their contents through a sample-domain
reset.

Six ``dfe_reset_sync`` instances take the ports into the domains. Each one
releases its reset on the second edge of its clock after the port rises. The
logic also enters reset on a clock edge. Only the handshake outputs and
out_valid see a reset at once:

====================== ============= ==================== ========================================
instance               reset from    asserted on          acts on
====================== ============= ==================== ========================================
``u_core_reset``       rst_core_n    second clk_core edge sequencer, combiner, registers
``u_ring_core_reset``  either port   second clk_core edge ring read side, halt cause in the
                                                          sequencer
``u_ring_smp_reset``   either port   the falling port     ring write side
``u_port_reset``       rst_core_n    the falling port     reg_ack, held low by an AND after its
                                                          register
``u_ready_reset``      either port   the falling port     hdr_ready and ref_ready, held low by an
                                                          AND after their registers
``u_output_reset``     either port   the falling port     out_valid
====================== ============= ==================== ========================================

The handshake gating keeps the ports refusing every transfer from the moment a
reset falls, while the logic behind them runs on for two edges.
``u_ready_reset`` releases no sooner than the second edge after the reset
ends, by which time the block has halted. A header or reference that the
sequencer counts in the edges before its halt, while the port already refuses
it, is discarded by the halt. The valids are not masked on their way in,
because that would put an asynchronously asserted reset in the cone of the
bank requests (Memories). A register access in the two edges after rst_core_n
falls is lost with the rest of the core's state. ``u_port_reset`` and
``u_ready_reset`` clear no flop, so they alone keep their registered outputs
in scan mode, and no path runs from a reset port to an output through logic
alone.

The ring's read side takes the clocked reset too, although it never writes.
The sequencer samples its head entry, and on a sample-domain reset the core
keeps running. An asynchronous clear of that entry would land between edges in
the sequencer's state and phase registers, and a mixed capture of the step from
the prologue to the slots can decode as the initialization state, which writes
words into the set of another remote. With the clocked reset, the ring empties
on the second clk_core edge after the reset falls. The sequencer takes the
same reset as a halt cause, already on its own clock, and registers the halt on
the next edge.

The ring's write side clears at once. A write that the clear cuts short can
only land at a wrong ring address, and the ring is emptied at every reset.

Note that a clocked synchronizer can miss a short pulse, so the interface asks
for each reset to be held for at least two clk_core periods.

Crossings:

- Gray write pointer to clk_core and Gray read pointer to clk_smp, through
  ``dfe_sync``;
- each reset into the other domain (reset scheme);
- the armed state to clk_smp, its echo back to clk_core and the overflow flag
  to clk_core, through ``dfe_sync``;
- reg_req through ``dfe_sync``; reg_we, reg_addr and reg_wdata are held by the
  host and sampled once the synchronized request is seen.

Modes and scan
==============

The modes are ``func`` and ``shift``. In shift both clocks run at 40 ns and
scan_en and scan_mode are 1. The scan is full, in seven chains. Chain 6 holds
every clk_smp flop and chains 0 to 5 split the clk_core flops evenly. The lane
clocks are gated by ``dfe_clock_gate``, whose test enable is scan_en. In
scan_mode each reset synchronizer output follows its reset port, except those
of ``u_port_reset`` and ``u_ready_reset``. No chain ends on a synchronizer's
first stage.

Nine-lane derivative
====================

``kowari_dfe9`` is the requirements' planned arrangement: nine lanes of eight
taps, ten 256x32 SRAMs and clk_core at 137.5 MHz (7.2727 ns), with one symbol
every 8 cycles, 17.19 Msym/s. It is the released RTL with ``LANES`` = 9, built
in the revision A outline as a level of its own. The equalizer, the bursts,
the ports, the registers and the halt and reset rules are those of the
released block. The differences are listed below.

============================== ============================ ==============================
item                           released block               ``kowari_dfe9``
============================== ============================ ==============================
lanes                          2 sample, 4 symbol, 12 taps  3 sample, 6 symbol, 8 taps
                               each                         each
clk_core                       117.5 MHz (8.5106 ns)        137.5 MHz (7.2727 ns)
slot                           12 cycles                    8 cycles
banks                          512x32, tap[3:0] in the      256x32, tap[2:0] in the
                               address                      address
SRAMs                          7                            10
update delay                   one slot                     two slots
drain slots                    1                            2
spine hops                     registered at one end        registered at both ends
lane clock gates held after    22 cycles                    14 cycles
the last drain slot starts
initialization of one set      12 cycles                    8 cycles
ID register                    0xDF06                       0xDF09
STATUS bit 6                   0                            CLIPPED
throughput                     9.79 Msym/s                  17.19 Msym/s
============================== ============================ ==============================

Lane map
--------

============= =====================
lane          taps 0 to 7
============= =====================
sample 0      c0 to c7
sample 1      c8 to c15
sample 2      c16 to c23
symbol 0      a0 to a7
symbol 1      a8 to a15
symbol 2      a16 to a23
symbol 3      a24 to a31
symbol 4      b1 to b8
symbol 5      b9 to b16
============= =====================

The cursor tap c12 is tap 4 of sample lane 1, and the initialization sets it
to 16384 + j0. b1 is tap 0 of symbol lane 4 and enters through the b1 term, so
symbol lane 4's sum leaves it out. Every symbol lane holds taps of one class
and one source.

Two-slot schedule
-----------------

Every slot, live or empty, reads taps 0 to 7 in cycles 0 to 7. The update is
delayed LMS with a delay of two slots. The read of tap k in slot m multiplies
the regressor of slot m, and the same value with the update of slot m-2
applied is written back through port A six cycles later. The coefficients seen
by slot m+1 are therefore those of slot m plus the update of slot m-2. The
regressor of slot m-2 is found from the live shifts since that slot, as in the
released block. Counting from T = 8n, the first read of slot n:

========== ===================================================================
edge       event
========== ===================================================================
T+k        tap k read latched by the bank (k = 0..7)
T+8        last read data captured next to the macro pins
T+11       product of tap 7 (two stages) registered in the lane
T+12       lane sum complete
T+13       lane sums registered at the combiner
T+14       final partial sum S
T+15       slicer step: S minus the b1 term, slice, d[n] and y[n] registered;
           out_valid is high in the cycle after this edge
T+16       error e[n] registered
T+17       scaled errors, one per tap class
T+18       scaled errors registered at each lane
T+16+k     slot n+2 reads tap k, and the value is held for the update
T+19+k     update product of tap k registered, with the coefficient read
T+20+k     saturated coefficient registered
T+21+k     coefficient in the bank's port register
T+22+k     write-back of tap k, six cycles after its read in slot n+2
========== ===================================================================

A coefficient is written back 22 cycles after the read whose error it
applies, against the bound of 24. Tap 7 is written at T+29 and read next at
T+31, so the slack is one cycle on the order of a write and the next read, and
two on the bound. Each hop across the spine has a register at both ends, so
each is one cycle of wire and buffers. The slicer step is one cycle, as in the
released block, with b1's share of each 8PSK boundary test computed ahead.

Two drain slots end every burst. The last live slot's write-backs end at T+29,
and the lane clock gates stay enabled up to the edge after it, 14 cycles after
the second drain slot starts. The next header is taken 28 cycles after the
last live slot starts, one edge before that last write-back, and its prologue
takes at least 31 cycles before the first read, so no write-back of one burst
meets a read of the next. Each set marked for initialization is written first
and delays the header by 9 cycles.

Build
-----

The released files stay exactly as released. The derivative's differences
are patches in ``kowari_dfe9/``, which ``make dfe9-sources`` applies to a copy
of the released sources in ``build/kowari_dfe9``. Its flow runs in that copy:

===================== ==========================================================
patch                 change
===================== ==========================================================
``rtl.patch``         ``LANES`` defaults to 9 in ``kowari_dfe``, and STATUS bit 6
                      (CLIPPED)
``tb.patch``          8-cycle slots and the 137.5 MHz default period in the
                      testbench
``constraints.patch`` clk_core at 7.2727 ns in func, and each mode's SDC
                      reads the ``common.sdc`` beside it
``flow.patch``        the ten-SRAM floorplan and the flow settings of the
                      derivative
``formal.patch``      the nine-lane parameters of the formal proofs, and the
                      combiner's extra terms stage in ``preamble_tag``
===================== ==========================================================

The derivative's cases are in ``tests/cases/kowari_dfe9``, written by the same
generator with the lane count set to nine, and those of CLIPPED are in
``tests/cases/kowari_dfe9_clipped``. Its design file is
``kowari_dfe9/design.json``.

CLIPPED (Clipped outputs) adds one flop (``clipped_sticky`` in ``dfe_regs``,
on the core reset and clk_core like the other sticky bits), one wire from the
combiner (``clip_event``) and bit 6 of the ``STATUS`` read path.
