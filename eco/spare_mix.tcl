# Spare groups

# Mix of one group: kind, master and count
#
# The diode's pin stays open, since it only serves a long net of a later change.
set spare_mix {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_2 2
  mux2 sg13g2_mux2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf sg13g2_buf_2 3
  flop sg13g2_sdfrbpq_1 2
  diode sg13g2_antennanp 1
}
set spare_ties 5

# Places: density groups, then groups added for reach
set group_count 28
set group_reach_um 200
set control_modules {u_register_file u_sequencer u_ingress u_line_assembler}
set control_weight 3

# Largest distance of a group's cells from its centre, in x plus y, so that every pin stays within a tie's 50 um
set group_spread_um 30

# Largest distance from a logic cell to its nearest group on the final database, with room for legalization
set spare_reach_um 240
