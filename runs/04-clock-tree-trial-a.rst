====================================
Run 04: clock tree trial, revision A
====================================

The placed revision A of run 03 was taken through the clock tree stage
(``make cts``) with the project's hooks: the SRAM clock pins are taken off
before the tree and joined to the register tree's leaves after it, the SDC is
read again once the tree is built, and slew, load, setup and hold are repaired
at both corners before and after detailed placement. Four threads, 5 min 14 s.
Parasitics are estimated from placement; nothing is routed.

The first three tries each left a fault that the next one fixed:

- The tree builder moved each lane clock gate next to its registers, which
  left the gates' shared enable net at 0.43 pF and 2.67 ns on an ``inv_1``. A
  slew and load repair now runs ahead of timing repair.
- Detailed placement after the repair moved cells up to 281 um, and slow setup
  fell to -0.079 ns on the slicer step into ``out_dec[2]``. A repair inside the
  same session before that move found nothing. The second repair now runs
  after detailed placement, and it fixed 4 slew nets and 1 setup endpoint.

========================== ================== ==================
figure                     slow               fast
========================== ================== ==================
setup WNS / TNS (ns)       0.000 / 0.000      +2.962 / 0.000
hold WNS / TNS (ns)        +0.031 / 0.000     +0.030 / 0.000
clk_core latency (ns)      1.976 to 2.869     0.990 to 1.647
clk_smp latency (ns)       0.457 to 0.517     0.208 to 0.242
========================== ================== ==================

- The largest fanout on any clock net is 8. The tree uses ``sg13g2_buf_16``
  only, about 1,719 clock cells, and the lane clock gates were balanced with 15
  delay buffers (lane register medians 2.35 to 2.66 ns against 2.53 ns for the
  free registers).
- Hold buffers: 282 in this stage, 735 in all.
- Standard-cell area grew from 863,292 to 935,546 um2 (+8.4%), 52.5% of the
  free area against the target of 50%. The 4% allowance for the tree and its
  repair was short, so the outline is to be set again at RTL freeze.
- Early sign-off on ``4_cts.odb`` is SIGNOFF PARTIAL with the same single open
  item as at placement.

Not run: routing, extraction, and sign-off's clock rules (port-path registers
near the mean arrival, clock slew) on a routed layout. Setup has no margin
left for routing, so the next run adds a setup margin at the tree stage.
