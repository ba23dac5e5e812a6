# SET
# Cluster 39 stands beside the slicer's fit tests (x_fits and the two halves
# of q_fits) and takes them on its nearest inputs, since those nets lie on the
# slicer step. The step comes from cluster 55, beside its driver: the
# inverted step at the slicer already drives eight loads, the Liberty limit.
eco_output spare_39_and2/X eco_clipped_q_fits
eco_input spare_39_and2/A _227501_/Y
eco_input spare_39_and2/B _227455_/Y
eco_output spare_39_nand2_0/Y eco_clipped_any
eco_input spare_39_nand2_0/A _227772_/Y                 ;# x_fits
eco_input spare_39_nand2_0/B eco_clipped_q_fits
eco_output spare_55_mux2/X eco_clipped_step
eco_input spare_55_mux2/A0 _220871_/Y                   ;# step; A1 stays tied low
eco_input spare_55_mux2/S eco_clipped_smp_reset

# STICKY FLOP
eco_output spare_39_or2/X eco_clipped_step_hold
eco_input spare_39_or2/A eco_clipped_step
eco_input spare_39_or2/B eco_clipped_hold
eco_output spare_39_mux2/X eco_clipped_next
eco_input spare_39_mux2/A0 eco_clipped_hold
eco_input spare_39_mux2/A1 eco_clipped_step_hold
eco_input spare_39_mux2/S eco_clipped_any
eco_input spare_39_flop_0/D eco_clipped_next
eco_output spare_39_buf_4/X eco_clipped
eco_input spare_39_buf_4/A spare_39_flop_0/Q

# CLEAR
# Cluster 23 buffers the sample-domain reset event beside its flop. In this
# revision reference_ready runs from its register beside cluster 47 down to
# the lower notch floor, across the ends of the long nets into that cluster.
# With the whole patch there, the router moved it past the antenna limit
# (run 34), so the clear and hold gates sit in cluster 60, 100 um south.
eco_output spare_23_buf_4/X eco_clipped_smp_reset
eco_input spare_23_buf_4/A {u_sequencer.smp_reset_event$_DFF_PN0_/Q}
eco_output spare_60_nor2_0/Y eco_clipped_clear
eco_input spare_60_nor2_0/A _245524_/Y                  ;# write_status, inverted
eco_input spare_60_nor2_0/B _216971_/Y                  ;# reg_wdata[6], inverted
eco_output spare_60_nor2_1/Y eco_clipped_keep
eco_input spare_60_nor2_1/A eco_clipped_clear
eco_input spare_60_nor2_1/B eco_clipped_smp_reset
eco_output spare_60_and2/X eco_clipped_hold_near
eco_input spare_60_and2/A eco_clipped
eco_input spare_60_and2/B eco_clipped_keep
eco_output spare_60_buf_4/X eco_clipped_hold
eco_input spare_60_buf_4/A eco_clipped_hold_near

# READ PATH
# Bit 6 of the STATUS read value is 0 in the base, so the decode of address
# 0x04 selects the sticky bit in place of the other registers' bit 6. From
# cluster 60 the read value ran 700 um on Metal3 into the port's read mux
# and met its driver only on Metal4 and Metal5, past the antenna limit (run
# 35). From cluster 47 it runs on Metal2 and Metal3 alone.
eco_output spare_47_mux2/X eco_clipped_read
eco_input spare_47_mux2/A0 _218540_/Y                   ;# bit 6 of the other registers
eco_input spare_47_mux2/A1 eco_clipped
eco_input spare_47_mux2/S _218567_/Y                    ;# reg_addr == 0x04
eco_load _218543_/A0 eco_clipped_read
