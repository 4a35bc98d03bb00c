# Spare-cell settings, shared by the flow and the own checks

# Contents of a group
# Two drives of inverter and buffer, the gates that the netlist uses most,
# and the scan flip-flop with reset of the registers. Ties are added to hold
# every input low, as many as the Liberty fanout limit needs.
SPARE_PREFIX = spare_
SPARE_CELLS = sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 \
              sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 \
              sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_mux2_1 \
              sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_sdfrbpq_1
SPARE_TIE = sg13g2_tielo

# Reach and exclusions
# Every logic cell lies within the reach of a complete group's centre
# (Manhattan). The grid keeps 5 um of it for placing a group in the free
# sites around its point. Groups keep 20 um from every gcell where the
# layout's own global route overfilled Metal2, and out of the channel east of
# the stage banks, whose Metal2 is the fullest of the block.
SPARE_REACH_UM = 150
SPARE_ALLOWANCE_UM = 5
SPARE_CONGESTION_LAYER = Metal2
SPARE_CONGESTION_MARGIN_UM = 20
SPARE_EAST_OF = u_stage_ram*.u_macro
SPARE_WIRE_RC = 2.07259E-03 1.73072E-04

