===================================================
Run 28: kowari_dfe9, registers at their logic's end
===================================================

Run 25's worst endpoints were registers that global placement had drawn
toward their loads, away from the logic that feeds them. The feedback lanes'
error register ``u_combine.feedback_g[10]`` stood at (272, 287) um, and its
181/256 scaling logic ended at (523, 295) um, so its last net ran 250 um
through a buf_4 that placement had added:

.. code-block:: text

   _165725_/Y    5.806 -> 6.430  (523,295) sg13g2_xnor2_1
   place21639/X  6.445 -> 6.820  (273,291) sg13g2_buf_4
   u_combine.feedback_g[10]$_DFF_P_/D  6.820  (272,287)   slack -0.104

Sample lane 2's update product register ``update_i_low_part[18]`` stood
110 um from its last gate in the same way. On the output side both have more
than 5 ns to spare: the error broadcast is a register-to-register hop, and
its branches met by +5.1 ns or more in run 25.

Fix
===

``flow/register_moves.tcl``, called from the setup repair on the legal
placement, reads the slow corner with placement wires and ideal clocks. Each
register whose input misses by less than 0.5 ns and whose output has at
least 1.5 ns more slack is moved onto the last gate of its input logic,
together with the buffers that placement put on that net, and the placement
is legalized before the repair. Registers with an SRAM pin on either net stay
where they are. The move keeps the logic in place and lengthens only the
output wire, where the time is.

.. code-block:: text

   Registers moved onto their input logic: 148
        11 u_combine.feedback_g
        10 u_combine.replica_g
         5 u_combine.feedback_h
        30 symbol_lane\[3\].u_lane.word_register.word
         7 sample_lane\[1\].u_lane.update_i_low_part
         5 sample_lane\[2\].u_lane.update_i_low_part
         ...

The first version read the output's slack with ``get_property slack_max``
and crashed the timer (signal 11). The second read a path's slack after a
later search had freed it, and crashed the same way. The script now reads
every figure first and moves the cells afterwards.

Everything else was run 25's. Global placement was run 25's database, since
the change acts after it. Setup repair, the tree and the global route ran on
four threads and the rest on six.

Results
=======

========================================= ================== ==================
figure                                    run 25 and 27      run 28
========================================= ================== ==================
setup at placement, WNS (ns)              -0.104             +0.065
hold at placement, ideal clocks (ns)      -0.599             -0.599
global route, before its repair           -0.703, 330 ends   -0.489, 325 ends
global route, WNS / TNS (ns)              -0.166 / -0.852    -0.136 / -0.412
global route, hold (ns)                   +0.010             -0.005
detailed route, violations                0                  0
detailed route, time                      26 min 44 s        34 min 13 s
extracted, setup / hold (ns)              +0.046 / -0.004    +0.276 / +0.023
after the ECO, setup / hold (ns)          +0.046 / +0.030    +0.276 / +0.030
                                          (first round)      (three rounds)
========================================= ================== ==================

The global routes still read the combiner's sum (``u_combine.sum_q[16]``)
as the worst endpoint, at -0.097 ns in the repair's own count. Extracted, the
routed database meets setup by 0.276 ns. The first ECO round inserted one
clock buffer and four hold buffers and routed 70 nets again; the second and
third found nothing to do.

Sign-off
========

``signoff run signoff/kowari_dfe9.toml`` on this run's database, without
``--record``: 30 checks passed and only ``record`` failed, since
``runs/signoff.csv`` had no row for ``kowari_dfe9-a`` yet.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 114 s
   PASS  drc          3 of 3 items passed, 1554 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kowari_dfe9-a (not signed off): 30 passed; failed: record;
   not applicable: rebuilt, levels, faults

============================= ===========================================
figure                        run 28
============================= ===========================================
setup at slow (func)          +0.2757 ns
hold at fast (func)           +0.0300 ns
shift, setup / hold           +2.473 / +0.0301 ns
clock slew at typical         85.7 ps
port register skew, clk_core  0.123 ns at slow (bar 0.5 ns)
worst slew                    0.323 ns at the ring's A_WEN (limit 0.595)
power                         199.2 mW: SRAMs 69.2, sequential 51.8,
                              clock 44.7, combinational 33.5
static IR drop                0.185% on VDD, 0.082% on VSS
cells                         1,222,632 um2, 49.9% of the free area
wire                          3,213,474 um, 505,862 vias
============================= ===========================================

The project's checks on the final database and netlist passed: scan shift
through all seven chains (six of 1,112 to 1,113 flops, one of 73, no wrong
bit), four-state simulation, the floorplan check (49.9%) and the bank port
and broadcast report (SRAM pin slew at most 0.323 ns).

The routed database:

.. image:: images/routed_dfe9_a.png

Not checked here: the run came from a build copy whose global placement was
run 25's, so the clean-checkout run (run 29) is the one recorded.
