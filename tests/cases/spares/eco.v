// two spare groups, cells of group 01 taken by an ECO
module spare_case (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n_and;
 wire spare_00_tiehi_net;
 wire spare_00_tielo_0_net;
 wire spare_00_tielo_1_net;
 wire spare_01_tiehi_net;
 wire spare_01_tielo_0_net;
 wire spare_01_tielo_1_net;

 sg13g2_and2_1 logic_and (.A(a),
    .B(b),
    .X(n_and));
 sg13g2_buf_1 logic_buf (.A(n_and),
    .X(y));
 sg13g2_a21oi_1 spare_00_a21oi (.A1(spare_00_tiehi_net),
    .A2(spare_00_tiehi_net),
    .B1(spare_00_tiehi_net));
 sg13g2_dfrbp_1 spare_00_dfrbp (.RESET_B(spare_00_tiehi_net),
    .D(spare_00_tielo_0_net),
    .CLK(spare_00_tielo_0_net));
 sg13g2_antennanp spare_00_diode_0 ();
 sg13g2_antennanp spare_00_diode_1 ();
 sg13g2_inv_1 spare_00_inv_0 (.A(spare_00_tielo_0_net));
 sg13g2_inv_1 spare_00_inv_1 (.A(spare_00_tielo_0_net));
 sg13g2_mux2_1 spare_00_mux2 (.A0(spare_00_tielo_1_net),
    .A1(spare_00_tielo_1_net),
    .S(spare_00_tielo_1_net));
 sg13g2_nand2_1 spare_00_nand2_0 (.A(spare_00_tiehi_net),
    .B(spare_00_tiehi_net));
 sg13g2_nand2_1 spare_00_nand2_1 (.A(spare_00_tiehi_net),
    .B(spare_00_tiehi_net));
 sg13g2_nor2_1 spare_00_nor2_0 (.A(spare_00_tielo_0_net),
    .B(spare_00_tielo_0_net));
 sg13g2_nor2_1 spare_00_nor2_1 (.A(spare_00_tielo_0_net),
    .B(spare_00_tielo_0_net));
 sg13g2_tiehi spare_00_tiehi (.L_HI(spare_00_tiehi_net));
 sg13g2_tielo spare_00_tielo_0 (.L_LO(spare_00_tielo_0_net));
 sg13g2_tielo spare_00_tielo_1 (.L_LO(spare_00_tielo_1_net));
 sg13g2_xor2_1 spare_00_xor2 (.B(spare_00_tielo_1_net),
    .A(spare_00_tielo_1_net));
 sg13g2_a21oi_1 spare_01_a21oi (.A1(spare_01_tiehi_net),
    .A2(spare_01_tiehi_net),
    .B1(spare_01_tiehi_net));
 sg13g2_dfrbp_1 spare_01_dfrbp (.RESET_B(spare_01_tiehi_net),
    .D(n_and),
    .CLK(spare_01_tielo_0_net));
 sg13g2_antennanp spare_01_diode_0 (.A(n_and));
 sg13g2_antennanp spare_01_diode_1 ();
 sg13g2_inv_1 spare_01_inv_0 (.A(spare_01_tielo_0_net));
 sg13g2_inv_1 spare_01_inv_1 (.A(spare_01_tielo_0_net));
 sg13g2_mux2_1 spare_01_mux2 (.A0(spare_01_tielo_1_net),
    .A1(spare_01_tielo_1_net),
    .S(spare_01_tielo_1_net));
 sg13g2_nand2_1 spare_01_nand2_0 (.A(spare_01_tiehi_net),
    .B(spare_01_tiehi_net));
 sg13g2_nand2_1 spare_01_nand2_1 (.A(spare_01_tiehi_net),
    .B(spare_01_tiehi_net));
 sg13g2_nor2_1 spare_01_nor2_0 (.A(n_and),
    .B(spare_01_tielo_0_net));
 sg13g2_nor2_1 spare_01_nor2_1 (.A(spare_01_tielo_0_net),
    .B(spare_01_tielo_0_net));
 sg13g2_tiehi spare_01_tiehi (.L_HI(spare_01_tiehi_net));
 sg13g2_tielo spare_01_tielo_0 (.L_LO(spare_01_tielo_0_net));
 sg13g2_tielo spare_01_tielo_1 (.L_LO(spare_01_tielo_1_net));
 sg13g2_xor2_1 spare_01_xor2 (.B(spare_01_tielo_1_net),
    .A(spare_01_tielo_1_net));
endmodule
