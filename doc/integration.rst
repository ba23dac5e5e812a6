=================
Integration notes
=================

kowari-dfe cancels the hub's own outbound carrier under every inbound burst
and equalizes the burst, adapting its taps by LMS every symbol for each of 32
remote terminals. It is one flat block in IHP SG13G2 with an L-shaped outline,
two asynchronous clocks and seven two-port SRAMs, placed at the top level as a
hard macro.

Views
=====

``make views REV=a`` (or ``REV=b``) writes the views of a revision from its
final database and extracted SPEF into ``build/flow/a/views/`` (or ``b``).

======================== =====================================================
file                     contents
======================== =====================================================
kowari_dfe.gds           layout, a copy of the flow's final GDS
kowari_dfe.lef           abstract with outline, pins, straps and obstructions
kowari_dfe_C.lib         timing model of corner C (slow, typ, fast)
kowari_dfe.v             netlist without supply pins
kowari_dfe_pwr.v         netlist with VDD and VSS
kowari_dfe_C.spef        parasitics of corner C (slow, typ, fast)
kowari_dfe_M.sdc         constraints of mode M (func, shift)
kowari_dfe_pins.txt      each signal pin with its edge, order, layer and centre
======================== =====================================================

- The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
  standard cells at -40 C and SRAMs at -55 C).
- The Liberty views model the func mode with the clock tree propagated. They
  leave out the input driving cells, which the top level supplies, and give
  VDD and VSS as pg_pins at the corner's nominal voltage.
- Each SDC is written by the timer from the mode's constraints, needs none of
  the project's scripts and names the register that each budget counts from.
- Both netlists leave out the physical-only cells.

``make check-views REV=a`` reads every view back against the final database,
the netlist and the flow's GDS, and fails on a missing one. The views of
release 1.1 read back clean for both revisions, 19 items each, in runs 18 and
19. Both revisions are signed off, so their views carry no open miss.

Outline
=======

The die is an L, its bounding box less a notch at the northeast corner for the
aligner. Coordinates are in micrometres from the die's southwest corner.

======================== ===================== =====================
item                     revision A            revision B
======================== ===================== =====================
die bounding box         1,794.72 x 1,810.62   1,794.72 x 1,810.62
notch wall (die x)       1,154.40              1,154.40
notch floor (die y)      1,349.46              1,084.86
notch                    640.32 x 461.16       640.32 x 725.76
core bounding box        1,775.52 x 1,787.94   1,775.52 x 1,787.94
======================== ===================== =====================

Revision B lowers the notch floor by the aligner's strip of 70 rows and keeps
the bounding box and every SRAM where they are. The core is inset from the die
by 9.60 um on the west and east sides and 11.34 um at the bottom and top, and
along both edges of the notch. The LEF's SIZE is the bounding box. Its
obstructions cover the L on every routing layer from Metal1 to TopMetal1 and
the notch on every routing layer, so TopMetal2, which belongs to the top
level, is obstructed only over the notch in both revisions.

Note that the LEF describes a rectangle. The aligner stands in the notch, so
the top level must place it there by hand and let its router use the notch's
layers, which the block leaves free of metal, to reach the notch-floor pins
from the north.

Pins
====

Every signal pin is one rectangle of 0.20 x 0.72 um, drawn inside the die from
its edge on a routing track. The west groups lie from south to north in the
order of the table, and each group runs from its south or west end.

================ ====== ======= ==============================================
edge, group      layer  pitch   pins in order
================ ====== ======= ==============================================
west, samples    Metal3 1.68 um smp_valid, smp_data[0] to smp_data[31],
                                clk_smp, rst_smp_n
west, scan       Metal3 1.68 um scan_en, scan_mode, scan_in[0] to scan_in[6],
                                scan_out[0] to scan_out[6]
west, registers  Metal3 1.68 um reg_req, reg_we, reg_addr[0] to reg_addr[5],
                                reg_wdata[0] to reg_wdata[15], reg_ack,
                                reg_rdata[0] to reg_rdata[15]
south            Metal2 1.92 um out_sym[0] to out_sym[19], out_dec[0] to
                                out_dec[2], out_valid, rst_core_n, clk_core
notch floor      Metal2 1.92 um ref_valid, ref_sym[0] to ref_sym[2], ref_ready,
                                hdr_valid, hdr_remote[0] to hdr_remote[4],
                                hdr_ready
================ ====== ======= ==============================================

The south group is centred under the spine and the notch-floor group starts
20 um east of the notch wall (Floorplan and clocking, Pins). The pin order file
gives every centre exactly. Revision B keeps every west and south pin, and its
notch-floor pins move down to the new floor in the same order and at the same
x, which ``make compare-revisions`` checks with the die and the SRAMs.

Clocks
======

========= ======================= ======== ========== =========================
clock     func                    shift    pin        domain
========= ======================= ======== ========== =========================
clk_core  117.5 MHz (8.5106 ns)   40 ns    south edge core logic
clk_smp   40 MHz (25 ns)          40 ns    west edge  ring write side
========= ======================= ======== ========== =========================

The two clocks are asynchronous. The clock tree is inside the block, and its
insertion delay and the timing of every port are taken from the Liberty views.

Port budgets
============

A budget is the share of the period that the top level may use ahead of an
input pin or after an output pin. It counts from the clock edge as it arrives
at the block's registers (at the register nearest the mean arrival), not from
the clock pin. Minimum delays are zero. Every input is driven by sg13g2_buf_4,
and every output drives 10 fF unless listed otherwise.

========================= ======== ====== ===================================
budget (func)             clock    load   ports
========================= ======== ====== ===================================
35.75% (3.04 ns) in       clk_core        ref_valid, ref_sym, hdr_valid,
                                          hdr_remote
35.75% (3.04 ns) out      clk_core 10 fF  ref_ready, hdr_ready
49.5% (4.21 ns) out       clk_core 30 fF  out_valid, out_sym, out_dec
11 ns in                  clk_smp         smp_valid, smp_data
25% (2.13 ns) out         clk_core 10 fF  reg_ack, reg_rdata
25% (2.13 ns) in and out  clk_core 10 fF  scan_in[0..5], scan_out[0..5]
25% (6.25 ns) in and out  clk_smp  10 fF  scan_in[6], scan_out[6]
========================= ======== ====== ===================================

In shift mode every budget is 25% of the 40 ns period. reg_req, reg_we,
reg_addr, reg_wdata and both resets are asynchronous. Inside the block their
paths are bounded at 7.0 ns without clock latency and have no hold check.
scan_en and scan_mode are constant in each mode and are not timed.

Resets
======

rst_core_n and rst_smp_n are asynchronous and active low. Each enters its
domains through a two-flop synchronizer, which releases it on the second edge
of that domain's clock after the port rises. Each reset must be held low for
at least two clk_core periods (17 ns) with clk_core running.

=================== ==========================================================
event               at the ports
=================== ==========================================================
rst_core_n falls    hdr_ready, ref_ready, reg_ack and out_valid drop at once,
                    and the core logic enters reset on the second clk_core edge
rst_smp_n falls     hdr_ready, ref_ready and out_valid drop at once, and the
                    block halts on the third clk_core edge
core reset alone    registers to their reset values, ring emptied, halted with
                    STATUS.CORE_RESET, banks keep their contents
sample reset alone  ring emptied, halted with STATUS.SMP_RESET, registers kept
=================== ==========================================================

A core reset clears out_sym and out_dec. A slicer step under way when
rst_smp_n falls may still change them without an out_valid pulse. The block
leaves every reset, power-on included, halted. It then takes no header and no
reference and drops every sample pair until software writes ARM. After a
reset, an ARM arms the block one edge after its acknowledge. After a sample
reset it arms the block no sooner than the third clk_core edge after
rst_smp_n rises, and an ARM acknowledged before the halt has no effect.
After a halt by a ring overflow, the block arms only once the halt has
reached the sample domain and its echo has come back, 8 to 11 clk_core edges
after the halt, so an ARM written sooner waits and then takes effect
(Interface, Outcomes where requests meet). The ring takes pairs from the
fourth clk_smp edge after the block arms.

Register port
=============

The register port is an asynchronous four-phase handshake. The host sets
reg_we, reg_addr and reg_wdata, then raises reg_req, and must hold all three
from before reg_req rises until reg_ack rises. reg_req passes a two-flop
synchronizer, and reg_ack rises on the third rising clk_core edge after
reg_req rises, or on the fourth when reg_req rises too close to an edge. For a
read, reg_rdata is valid while reg_ack is high. The host then drops reg_req,
and the block drops reg_ack once it sees reg_req low. No register reads
reg_wdata[15] (Interface, Registers).

Scan
====

The scan is full, in seven chains, and chain k runs from scan_in[k] to
scan_out[k]. Chains 0 to 5 split the 5,281 clk_core flops evenly (880 or 881
each, run 37), and chain 6 holds the 74 clk_smp flops. scan_en and scan_mode
are 1 in shift and must be held at 0 in func. scan_en is the test enable of
the six lane clock gates. In scan_mode every reset synchronizer that clears
flops passes its reset port straight through, so the tester drives those
resets from rst_core_n and rst_smp_n directly. Two synchronizers only hold port
outputs low: ``u_port_reset`` (reg_ack) and ``u_ready_reset`` (hdr_ready and
ref_ready). They clear no flop and keep their registered outputs.

Supply
======

The supply pins VDD and VSS are the block's TopMetal1 straps. They are 4 um
wide, with VDD and VSS 6 um apart and a pair every 60 um, offset 20 um from
the core's west edge, and they run over the whole core and stop at the notch.
The SRAMs' VDD! and VDDARRAY! join VDD and their VSS! joins VSS inside the
block. Signals use Metal2 to Metal5 only. TopMetal2 is left to the top level,
which joins the straps from TopMetal2.

The free space in the rows is filled with the kit's decap cells
(sg13g2_decap_8 and sg13g2_decap_4), and the gaps narrower than a decap cell
with fillers. Run 16 showed DRC and LVS clean with this fill, and release
1.1 (runs 18 and 19) has it in both revisions. Releases up to 1.0 had
fillers alone, and so no decap cells.

The requirement allows a static IR drop of 3% per rail for the whole chip. In
a hierarchy the drops of the levels add, so the top level must keep its own
share, from its supply to the block's TopMetal1 straps, below 3% less the
block's own measured drop. The block's drop is measured at the workload's
power with the supply fed at the TopMetal1 pins, and the figure is recorded in
the project overview (Targets and results, static IR drop) and in the run
record (Run 18: ECO clock pins and nets with partial parasitics, section
Sign-off).

SRAMs
=====

The block contains seven two-port SRAMs: the receive ring
(RM_IHPSG13_2P_256x32_c2_bm_bist) and one coefficient bank per lane
(RM_IHPSG13_2P_512x32_c2_bm_bist). Port A only writes and port B only reads.
The pins that they leave unused are tied inside the block, and no BIST pin
reaches the block's ports, so the SRAMs have no BIST access from the top level.

=========== ==================================================================
tied to     pins
=========== ==================================================================
1           A_DLY and B_DLY, as the kit requires
all ones    A_BM
0           A_REN, B_WEN, B_DIN, B_BM, and every BIST pin of both ports
            (A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
            A_BIST_ADDR, A_BIST_DIN, A_BIST_BM and the same B_BIST pins)
open        A_DOUT
=========== ==================================================================

Figures that rest on estimates
==============================

- The SRAMs' timing comes from the kit's Liberty views. The kit gives them at
  all three corners, and each corner of the block's views uses its own.
- The slow and fast SPEFs are the nominal extraction with its capacitance
  unit scaled by 1.12 and 0.88, not extractions at corner rules.
- The static IR drop rests on the power of the workload's activity (bench
  run ``workload``).

Nine-lane derivative
====================

``kowari_dfe9`` is the same block at nine lanes (Specification, Nine-lane
derivative). Its top module and views keep the name ``kowari_dfe``, so a chip
takes one of the two blocks, never both. ``make dfe9-signoff`` builds both of
its revisions from a clean checkout in ``build/kowari_dfe9`` and writes each
revision's views into ``build/kowari_dfe9/build/flow/REV/views/``, with the
same 13 files and the same read-back check as the released block.

What differs from the released block
------------------------------------

======================== ========================= ============================
item                     released block            derivative
======================== ========================= ============================
lanes                    6 (2 sample, 4 symbol)    9 (3 sample, 6 symbol)
clk_core                 117.5 MHz (8.5106 ns)     137.5 MHz (7.2727 ns)
cycles a symbol          12                        8
SRAMs                    ring 256x32, six banks    ring and nine banks, all
                         512x32                    256x32
die bounding box         1,794.72 x 1,810.62       1,989.12 x 1,931.58
lane clock gates         6                         9
scan chains              6 of 880 or 881, 1 of 74  6 of 1,143 or 1,144, 1 of 74
power at the workload    about 140 mW              204.6 mW (revision B, run 37)
======================== ========================= ============================

The ports, their names and order, the clocks' pins, the modes, the register
map and the reset behaviour are the released block's, except that the
derivative adds STATUS bit 6, CLIPPED (Interface, Registers). It is sticky,
cleared by writing 1 and by either reset, and reads 0 in the released block.
Software that writes 0xFFFF to STATUS to clear every sticky bit also clears
it.

Release 1.4 hands over both revisions of the derivative from ``make
dfe9-signoff``, with their views in ``build/kowari_dfe9/build/flow/REV/views/``.

Outline
-------

======================== ===================== =====================
item                     revision A            revision B
======================== ===================== =====================
die bounding box         1,989.12 x 1,931.58   1,989.12 x 1,931.58
notch wall (die x)       1,348.80              1,348.80
notch floor (die y)      1,470.42              1,115.10
notch                    640.32 x 461.16       640.32 x 816.48
core bounding box        1,969.92 x 1,908.90   1,969.92 x 1,908.90
======================== ===================== =====================

Revision B lowers the notch floor by the aligner's strip of 94 rows and keeps
the bounding box, every SRAM and every other pin where they are. The LEF
obstructs the notch on every routing layer, as for the released block.

Since release 1.2 the base holds 92 clusters of spare cells (Floorplan and
clocking, Spare cells), and the outline is 27.36 um wider to hold them, with
revision B's strip two rows deeper. The west column and the west pins keep
their places. The east column moves 27.36 um east, to x 1,276.69, and its
banks stand at y 11.34, 286.94, 562.54 and 838.14 (symbol lanes 3 to 0).
The south pins move 13.44 um east with the spine's centre, and the
notch-floor pins 27.36 um east with the notch wall.

Pins
----

The layers, pitches and order of every group are the released block's. Only
the positions differ:

================ ====================================================
group            first and last pin centre (die um)
================ ====================================================
west, samples    smp_valid at y 842.52 to rst_smp_n at y 899.64
west, scan       scan_en at y 952.98 to scan_out[6] at y 978.18
west, registers  reg_req at y 1,575.00 to reg_rdata[15] at y 1,642.20
south            out_sym[0] at x 970.56 to clk_core at x 1,018.56
notch floor      ref_valid at x 1,368.96 to hdr_ready at x 1,390.08,
                 at y 1,470.06 in revision A and y 1,114.74 in revision B
================ ====================================================

Port budgets
------------

The shares of the period are the released block's, so at 7.2727 ns the
budgets are as follows. Every input is driven by sg13g2_buf_4.

========================= ======== ====== ===================================
budget (func)             clock    load   ports
========================= ======== ====== ===================================
35.75% (2.60 ns) in       clk_core        ref_valid, ref_sym, hdr_valid,
                                          hdr_remote
35.75% (2.60 ns) out      clk_core 10 fF  ref_ready, hdr_ready
49.5% (3.60 ns) out       clk_core 30 fF  out_valid, out_sym, out_dec
11 ns in                  clk_smp         smp_valid, smp_data
25% (1.82 ns) out         clk_core 10 fF  reg_ack, reg_rdata
25% (1.82 ns) in and out  clk_core 10 fF  scan_in[0..5], scan_out[0..5]
25% (6.25 ns) in and out  clk_smp  10 fF  scan_in[6], scan_out[6]
========================= ======== ====== ===================================

In shift mode every budget is 25% of the 40 ns period, and the asynchronous
inputs are bounded inside the block as in the released block.

Power and IR drop
-----------------

The supply straps are the released block's in pitch, width and layer, over
the larger outline. At the workload's activity the block draws the
following power in mW, with the supply at the TopMetal1 pins (run 32). The
top level keeps its own share below 3% less the block's static drop.

========== ========= ====== ========== ===== ============= ========= =========
revision   total     SRAMs  sequential clock combinational drop VDD  drop VSS
========== ========= ====== ========== ===== ============= ========= =========
A          199.2     69.2   51.8       44.7  33.5          0.185%    0.082%
B          200.2     69.2   51.8       45.6  33.6          0.220%    0.111%
========== ========= ====== ========== ===== ============= ========= =========

Status
------

Both revisions are signed off from one clean checkout and pass the release
bars (run 32), and release 1.2 delivers them. Their views read back, 19
items each.
