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

# The reset event's Metal4 run of about 800 um broke the antenna rule at the
# select alone (ratio 265, limit 200, run 34). A spare NAND input beside it
# adds 0.24 um2 of gate area to the select's 0.41 and drives nothing, which
# takes the ratio to about 166.
eco_input spare_55_nand2_0/A eco_clipped_smp_reset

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
# Cluster 59 buffers the sample-domain reset event beside its flop, and
# cluster 47 lies between the STATUS write decode and the read path.
eco_output spare_59_buf_4/X eco_clipped_smp_reset
eco_input spare_59_buf_4/A {u_sequencer.smp_reset_event$_DFF_PN0_/Q}
eco_output spare_47_nor2_0/Y eco_clipped_clear
eco_input spare_47_nor2_0/A _245524_/Y                  ;# write_status, inverted
eco_input spare_47_nor2_0/B _216971_/Y                  ;# reg_wdata[6], inverted
eco_output spare_47_nor2_1/Y eco_clipped_keep
eco_input spare_47_nor2_1/A eco_clipped_clear
eco_input spare_47_nor2_1/B eco_clipped_smp_reset
eco_output spare_47_and2/X eco_clipped_hold_near
eco_input spare_47_and2/A eco_clipped
eco_input spare_47_and2/B eco_clipped_keep
eco_output spare_47_buf_4/X eco_clipped_hold
eco_input spare_47_buf_4/A eco_clipped_hold_near

# READ PATH
# Bit 6 of the STATUS read value is 0 in the base, so the decode of address
# 0x04 selects the sticky bit in place of the other registers' bit 6.
eco_output spare_47_mux2/X eco_clipped_read
eco_input spare_47_mux2/A0 _218540_/Y                   ;# bit 6 of the other registers
eco_input spare_47_mux2/A1 eco_clipped
eco_input spare_47_mux2/S _218567_/Y                    ;# reg_addr == 0x04
eco_load _218543_/A0 eco_clipped_read
