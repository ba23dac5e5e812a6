=========
Interface
=========

This page gives what is seen at the ports and registers of ``kowari_dfe``,
fully enough to verify the block from. The arithmetic and the schedule are in
the specification.

Ports
=====

================== ===== ===== ========== ====================================
port               dir   width clock      function
================== ===== ===== ========== ====================================
clk_core           in    1                core clock, 117.5 MHz
clk_smp            in    1                sample clock, 40 MHz
rst_core_n         in    1     async      core reset, active low
rst_smp_n          in    1     async      sample-domain reset, active low
smp_valid          in    1     clk_smp    a sample pair is on smp_data
smp_data           in    32    clk_smp    {Q1, I1, Q0, I0}, 8 bits each; 0 is
                                          the earlier sample
ref_valid          in    1     clk_core   a reference symbol is on ref_sym
ref_sym            in    3     clk_core   reference symbol code
ref_ready          out   1     clk_core   the block takes a reference
hdr_valid          in    1     clk_core   a burst header is on hdr_remote
hdr_remote         in    5     clk_core   remote number of the burst
hdr_ready          out   1     clk_core   the block takes a header
out_valid          out   1     clk_core   one cycle per equalized symbol
out_sym            out   20    clk_core   y: I in [9:0], Q in [19:10]
out_dec            out   3     clk_core   decision d[n]
reg_req            in    1     async      register request
reg_we             in    1     async      1 for a write; held with reg_req
reg_addr           in    6     async      register address; held with reg_req
reg_wdata          in    16    async      write data; held with reg_req
reg_ack            out   1     clk_core   register acknowledge
reg_rdata          out   16    clk_core   read data, valid while reg_ack is 1
scan_en            in    1                scan shift enable
scan_mode          in    1                scan mode (reset bypass)
scan_in            in    7                chain inputs
scan_out           out   7                chain outputs
================== ===== ===== ========== ====================================

Streams
=======

Samples
-------

A pair is taken at each rising clk_smp edge with smp_valid high, with no
back-pressure. Armed, it is written to the ring. Halted, it is dropped.

Armed, the ring holds 260 pairs, 256 in the SRAM and four in the read side's
prefetch, and the 261st overflows it. A pair that arrives at a full ring is
dropped and halts the block with ``STATUS.OVERFLOW``. The halt is registered
5 or 6 clk_core edges after the clk_smp edge that takes that pair (6 or 7 in
``kowari_dfe9``), where hdr_ready falls and HALTED is set, and OVERFLOW is set
on the next edge.
The front end must keep the average rate at or below one pair per symbol.

References and headers
----------------------

Both use valid and ready on clk_core, and a transfer happens on a rising edge
where both are high. ref_ready and hdr_ready come from registers. The source
may raise valid at any time and must hold its data until the transfer.

- hdr_ready is high when the block is armed, no burst is in flight and no
  initialization is pending. The header starts a burst.
- ref_ready is high during a burst while the block needs a reference: through
  the prologue until r[-1] is taken, and then whenever the one-symbol holding
  register is empty, until all L + 31 references of the burst are taken. It is
  low between bursts, so a reference sent early waits.
- The holding register is emptied in cycle 0 of each live slot, and ref_ready
  rises in the next cycle.

Outputs
-------

out_valid is high for one cycle for each symbol, with out_sym and out_dec.
Successive outputs of one burst are at least 12 cycles apart, and exactly 12
apart when no slot is empty. out_sym and out_dec hold their last values between
pulses, except across a reset: a core reset clears them, and a slicer step
under way when a sample-domain reset falls may still change them without a
pulse.

Register port
=============

The port is an asynchronous four-phase handshake:

1. The host sets reg_we, reg_addr and reg_wdata, then raises reg_req.
2. The block synchronizes reg_req, performs the access, and raises reg_ack.
   For a read, reg_rdata is valid while reg_ack is high.
3. The host drops reg_req and may change the other inputs only once reg_ack is
   high.
4. The block drops reg_ack after it sees reg_req low.

The host must hold reg_we, reg_addr and reg_wdata from before reg_req rises
until reg_ack rises. Registers that are not listed read 0 and ignore writes.

The request passes a two-flop synchronizer. reg_ack rises on the third rising
clk_core edge after reg_req rises, or on the fourth when reg_req rises too
close to an edge to be captured by it. A write to a setting takes effect on
the edge that raises reg_ack. An INIT write marks its set one edge later, so
a header accepted on that next edge still wins over it. An ARM write arms the
block one edge later, unless it waits (see Outcomes where requests meet).

Registers
=========

===== =================== ====== ======== =====================================
addr  name                access reset    fields
===== =================== ====== ======== =====================================
0x00  ID                  RO     0xDF06   0xDF00 plus the lane count
0x01  CONTROL             RW     0x0000   [0] MOD: 0 QPSK, 1 8PSK
0x02  ARM                 WO              writing 1 to [0] re-arms the block,
                                          reads 0
0x03  INIT                WO              [4:0] remote whose set is marked for
                                          initialization, reads 0
0x04  STATUS              RO/W1C 0x0005   see below
0x05  MU_FF               RW     0x0000   [7:0] feedforward step size
0x06  MU_REPLICA          RW     0x0000   [7:0] replica step size
0x07  MU_FEEDBACK         RW     0x0000   [7:0] feedback step size
0x08  BURST_LENGTH        RW     0x0040   [11:0] L in symbols; 0 means 4096
0x09  PREAMBLE_LENGTH     RW     0x0000   [7:0] preamble symbols
0x0A  PREAMBLE_SEED       RW     0x0001   [14:0] preamble register seed
0x0B  BURST_COUNT         RO     0x0000   [15:0] bursts whose drain ended,
                                          wrapping
0x0C  EMPTY_SLOTS         RO/W1C 0x0000   [15:0] empty slots from the first
                                          slot to the last live slot,
                                          saturating, cleared by any write.
                                          Drain slots are not counted.
===== =================== ====== ======== =====================================

STATUS fields:

===== ============ ========= =================================================
bit   name         kind      meaning
===== ============ ========= =================================================
0     HALTED       live      the block is halted
1     OVERFLOW     sticky    a pair arrived at a full ring
2     CORE_RESET   sticky    halted by a core reset or power-on
3     SMP_RESET    sticky    set by a sample-domain reset that falls while
                             the core is out of reset, so overlapping resets
                             leave 0x0005
4     INIT_BUSY    live      a set is marked or being written
5     BUSY         live      a burst is in flight (prologue to drain end)
6     CLIPPED      sticky    an output symbol was saturated in I or Q
===== ============ ========= =================================================

Writing 1 to a sticky bit clears it. The reset value shows HALTED and
CORE_RESET.

CLIPPED exists only in ``kowari_dfe9``. The released six-lane block reads 0
in bit 6. Unlike the other sticky bits, CLIPPED is also cleared by a
sample-domain reset. The specification gives its exact rule under Clipped
outputs.

Outcomes where requests meet
============================

================================== ==========================================
case                               outcome
================================== ==========================================
header during a burst              waits, and is taken 32 cycles after the
                                   last live slot starts (28 in
                                   ``kowari_dfe9``), one edge before that
                                   burst's last write-back. The next prologue
                                   keeps that write-back ahead of any read
same remote back to back           the second burst's first read sees every
                                   write-back of the first
register write during a burst      takes effect from the next header
INIT during a burst                runs after that burst's drain, and each
                                   marked set delays the next header by 13
                                   cycles (9 in ``kowari_dfe9``)
INIT of the remote in flight       the same: runs after the drain, so the
                                   burst completes with its old set
INIT of the set being written      may write it once more, and the set ends
                                   initialized either way
INIT while halted                  held until ARM, then runs before any header
INIT on the edge that takes a      the header wins: the burst runs on the old
header                             set, and the set is written after its drain
setting written on the edge that   takes effect from the next header
takes a header
two INIT writes                    both sets are written, lowest remote first;
                                   a repeated remote is written once
halt during an initialization      unless the halt is a core reset, every
                                   mark is kept, and a set whose write the
                                   halt cut is written whole after the re-arm
ARM while armed                    no effect
ARM while halted by an overflow    the block arms once the sample domain has
                                   been seen disarmed, on the third clk_core
                                   edge after the third clk_smp edge after
                                   the halt (8 to 11 clk_core edges after
                                   it). An ARM acknowledged before that
                                   waits, with HALTED still 1
ARM after a reset                  arms the block one edge after its
                                   acknowledge, or as the row for rst_smp_n
                                   gives. A reset clears the armed echo in
                                   both domains, so no echo is waited for
ARM and a new halt cause           an overflow or a falling reset in the
                                   ARM's cycle, or while it waits, drops the
                                   ARM, and the block stays halted
ARM while rst_smp_n is low         an ARM acknowledged before the halt (the
                                   third clk_core edge after the fall) has
                                   no effect. From the halt on it waits, and
                                   the block arms on the third clk_core edge
                                   after rst_smp_n rises, or one edge after
                                   the acknowledge if that is later
ARM while rst_core_n is low        the register port is in reset and serves
                                   no request
ring overflow                      pair dropped, block halted, OVERFLOW set
overflow and rst_smp_n together    an overflow still crossing when rst_smp_n
                                   falls may go unrecorded in OVERFLOW, and
                                   SMP_RESET is set
ring empty at a slot               the slot is empty; counted in EMPTY_SLOTS
reference missing at a slot        the slot is empty; counted in EMPTY_SLOTS
core reset alone                   all registers to reset values, block halted
                                   with CORE_RESET, ring emptied, INIT marks
                                   cleared, banks keep their contents, and a
                                   set whose write the reset cuts is left
                                   partly written
sample-domain reset alone          ring emptied, block halted with SMP_RESET,
                                   registers kept, except that CLIPPED is
                                   cleared
================================== ==========================================

hdr_ready, ref_ready and out_valid drop as soon as either reset falls, and no
header or reference is taken from then until the block has been re-armed.
reg_ack drops at once with rst_core_n only, so a sample-domain reset leaves the
register port open. The core logic itself enters reset on the second clk_core
edge after rst_core_n falls. After rst_smp_n falls, the block halts on the
third clk_core edge. Each reset must be held low for at least two clk_core
periods (17 ns) with clk_core running.

After each reset ends:

- A register request in the first core cycle is served, after the
  synchronizer. An ARM in the first core cycle after a sample-domain reset
  re-arms the block.
- A header or a reference in the first core cycle waits, because the block is
  halted.
- A sample pair in the first clk_smp cycle is dropped, because the block is
  halted.

Once the block arms, the ring accepts pairs from the fourth clk_smp edge on.
The front end must start the next burst's samples later than that.

Nine-lane derivative
====================

``kowari_dfe9`` has the same ports, registers, handshakes and outcomes. What
differs at the ports follows from its 137.5 MHz clock and its 8-cycle slots:

================================== ==========================================
item                               ``kowari_dfe9``
================================== ==========================================
clk_core                           137.5 MHz (7.2727 ns)
outputs of one burst               at least 8 cycles apart, exactly 8 with no
                                   empty slot
next header after a burst          taken 28 cycles after the last live slot
                                   starts, one edge before that burst's last
                                   write-back, and 9 cycles later for each
                                   set marked for initialization
ID                                 0xDF09
sample pairs                       at most one per symbol on average, 17.19
                                   million a second
reset pulse                        at least two clk_core periods (15 ns)
STATUS bit 6                       CLIPPED
================================== ==========================================

The port budgets are the requirements' at 137.5 MHz: 2.6 ns in and out for
the reference and header ports, 3.6 ns for the outputs and 11 ns for the
samples in clk_smp.
