# Slice table

# Share of a column's rows that carry registers
# A stage takes a second column before it fills more than half the rows of the first, so the
# logic of the stage has room beside its registers. A slot too narrow for two columns fills
# its one column further.
set row_share 0.5

# Units west to east
# Each unit has an x band as a share of the core length and its stages in data-flow order, one
# column slot per stage. A stage is a list of patterns, each matched against register names
# without the bit index. The power band starts east of the power-term macro and its pin channel,
# ends at the symbol-delay macro, and the derotation band starts east of that macro.
#
# The netlist does not always keep the RTL register name. A register that drives a module port
# takes the port's name (sym_data, dr_data, out_re and out_im of each power square), and the low
# operand bits of a power square take the names of the wires that split them off (difference_low,
# im_low), so those patterns are listed with their stage.
set slice_table {
  farrow 0.23 0.45 {
    u_farrow/window_q
    u_farrow/coefficient_q
    u_farrow/product1_q
    u_farrow/sum1_q
    u_farrow/product2_q
    u_farrow/sum2_q
    u_farrow/product3_q
    u_farrow/sym_data
  }
  power 0.51 0.60 {
    u_phase/symbols_q
    {u_phase/u_square2_*/operand_q u_phase/u_square2_*/difference_low u_phase/u_square2_*/im_low}
    u_phase/u_square2_*/product_q
    u_phase/u_square2_*/out_*
    {u_phase/u_square4_*/operand_q u_phase/u_square4_*/difference_low u_phase/u_square4_*/im_low}
    u_phase/u_square4_*/product_q
    u_phase/u_square4_*/out_*
    {u_phase/u_square8_*/operand_q u_phase/u_square8_*/difference_low u_phase/u_square8_*/im_low}
    u_phase/u_square8_*/product_q
    u_phase/u_square8_*/out_*
    u_phase/term_q
  }
  derotation 0.66 0.84 {
    u_derotator/in_q
    u_derotator/rotate1_q
    u_derotator/rotate2_q
    u_derotator/rotate3_q
    u_derotator/rotate4_q
    u_derotator/rotate5_q
    u_derotator/product_q
    u_derotator/round_q
    u_derotator/dr_data
  }
}
