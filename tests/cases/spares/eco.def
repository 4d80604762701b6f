# two spare groups, cells of group 01 taken by an ECO
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 32 ;
    - logic_and sg13g2_and2_1 + PLACED ( 10000 20000 ) N ;
    - logic_buf sg13g2_buf_1 + PLACED ( 11920 23780 ) N ;
    - spare_00_a21oi sg13g2_a21oi_1 + PLACED ( 13840 20000 ) N ;
    - spare_00_dfrbp sg13g2_dfrbp_1 + PLACED ( 15760 23780 ) N ;
    - spare_00_diode_0 sg13g2_antennanp + PLACED ( 17680 20000 ) N ;
    - spare_00_diode_1 sg13g2_antennanp + PLACED ( 19600 23780 ) N ;
    - spare_00_inv_0 sg13g2_inv_1 + PLACED ( 21520 20000 ) N ;
    - spare_00_inv_1 sg13g2_inv_1 + PLACED ( 23440 23780 ) N ;
    - spare_00_mux2 sg13g2_mux2_1 + PLACED ( 25360 20000 ) N ;
    - spare_00_nand2_0 sg13g2_nand2_1 + PLACED ( 27280 23780 ) N ;
    - spare_00_nand2_1 sg13g2_nand2_1 + PLACED ( 29200 20000 ) N ;
    - spare_00_nor2_0 sg13g2_nor2_1 + PLACED ( 31120 23780 ) N ;
    - spare_00_nor2_1 sg13g2_nor2_1 + PLACED ( 33040 20000 ) N ;
    - spare_00_tiehi sg13g2_tiehi + PLACED ( 34960 23780 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + PLACED ( 36880 20000 ) N ;
    - spare_00_tielo_1 sg13g2_tielo + PLACED ( 38800 23780 ) N ;
    - spare_00_xor2 sg13g2_xor2_1 + PLACED ( 40720 20000 ) N ;
    - spare_01_a21oi sg13g2_a21oi_1 + PLACED ( 100000 23780 ) N ;
    - spare_01_dfrbp sg13g2_dfrbp_1 + PLACED ( 101920 20000 ) N ;
    - spare_01_diode_0 sg13g2_antennanp + PLACED ( 103840 23780 ) N ;
    - spare_01_diode_1 sg13g2_antennanp + PLACED ( 105760 20000 ) N ;
    - spare_01_inv_0 sg13g2_inv_1 + PLACED ( 107680 23780 ) N ;
    - spare_01_inv_1 sg13g2_inv_1 + PLACED ( 109600 20000 ) N ;
    - spare_01_mux2 sg13g2_mux2_1 + PLACED ( 111520 23780 ) N ;
    - spare_01_nand2_0 sg13g2_nand2_1 + PLACED ( 113440 20000 ) N ;
    - spare_01_nand2_1 sg13g2_nand2_1 + PLACED ( 115360 23780 ) N ;
    - spare_01_nor2_0 sg13g2_nor2_1 + PLACED ( 117280 20000 ) N ;
    - spare_01_nor2_1 sg13g2_nor2_1 + PLACED ( 119200 23780 ) N ;
    - spare_01_tiehi sg13g2_tiehi + PLACED ( 121120 20000 ) N ;
    - spare_01_tielo_0 sg13g2_tielo + PLACED ( 123040 23780 ) N ;
    - spare_01_tielo_1 sg13g2_tielo + PLACED ( 124960 20000 ) N ;
    - spare_01_xor2 sg13g2_xor2_1 + PLACED ( 126880 23780 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - a ( PIN a ) ( logic_and A ) + USE SIGNAL ;
    - b ( PIN b ) ( logic_and B ) + USE SIGNAL ;
    - n_and ( logic_and X ) ( logic_buf A ) ( spare_01_dfrbp D ) ( spare_01_nor2_0 A ) ( spare_01_diode_0 A ) + USE SIGNAL ;
    - y ( PIN y ) ( logic_buf X ) + USE SIGNAL ;
    - spare_00_tiehi_net ( spare_00_a21oi A1 ) ( spare_00_a21oi A2 ) ( spare_00_a21oi B1 ) ( spare_00_dfrbp RESET_B ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B ) ( spare_00_tiehi L_HI ) + USE SIGNAL ;
    - spare_00_tielo_0_net ( spare_00_dfrbp D ) ( spare_00_dfrbp CLK ) ( spare_00_inv_0 A ) ( spare_00_inv_1 A ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B ) ( spare_00_tielo_0 L_LO ) + USE SIGNAL ;
    - spare_00_tielo_1_net ( spare_00_mux2 A0 ) ( spare_00_mux2 A1 ) ( spare_00_mux2 S ) ( spare_00_tielo_1 L_LO ) ( spare_00_xor2 B ) ( spare_00_xor2 A ) + USE SIGNAL ;
    - spare_01_tiehi_net ( spare_01_a21oi A1 ) ( spare_01_a21oi A2 ) ( spare_01_a21oi B1 ) ( spare_01_dfrbp RESET_B ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) ( spare_01_tiehi L_HI ) + USE SIGNAL ;
    - spare_01_tielo_0_net ( spare_01_dfrbp CLK ) ( spare_01_inv_0 A ) ( spare_01_inv_1 A ) ( spare_01_nor2_0 B ) ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B ) ( spare_01_tielo_0 L_LO ) + USE SIGNAL ;
    - spare_01_tielo_1_net ( spare_01_mux2 A0 ) ( spare_01_mux2 A1 ) ( spare_01_mux2 S ) ( spare_01_tielo_1 L_LO ) ( spare_01_xor2 B ) ( spare_01_xor2 A ) + USE SIGNAL ;
END NETS
END DESIGN
