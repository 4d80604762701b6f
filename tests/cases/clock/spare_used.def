VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1400000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 14 ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 460000 0 ) N ;
    - u_pad_adc_clk sg13g2_IOPadIn + FIXED ( 100000 0 ) N ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 800000 0 ) N ;
    - clock_trunk sg13g2_buf_16 + FIXED ( 495000 1000000 ) N ;
    - tree_buffer sg13g2_buf_2 + PLACED ( 520000 1200000 ) N ;
    - ff_near sg13g2_dfrbpq_1 + PLACED ( 480000 1010000 ) N ;
    - ff_far sg13g2_dfrbpq_1 + PLACED ( 520000 1300000 ) N ;
    - ff_adc sg13g2_dfrbpq_1 + PLACED ( 150000 500000 ) N ;
    - ff_spi sg13g2_dfrbpq_1 + PLACED ( 800000 500000 ) N ;
    - leaf_delay sg13g2_dlygate4sd3_1 + PLACED ( 520000 1210000 ) N ;
    - scan_lockup_0_0 sg13g2_dllrq_1 + PLACED ( 470000 1030000 ) N ;
    - spare_00_dfrbp sg13g2_dfrbp_1 + PLACED ( 900000 100000 ) N ;
    - spare_00_tiehi sg13g2_tiehi + PLACED ( 905760 100000 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + PLACED ( 907680 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL ;
    - spi_sclk + NET spi_sclk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE CLOCK ;
    - adc_clk ( PIN adc_clk ) ( u_pad_adc_clk pad ) + USE CLOCK ;
    - spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk pad ) + USE CLOCK ;
    - clock_pad ( u_pad_clk p2c ) ( clock_trunk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 499975 179855 ) ( * 180500 ) Via3_XX
      NEW Metal4 ( 499975 180500 ) ( * 1001685 ) Via4_XX
      NEW Metal5 ( 499975 1001685 ) ( 505850 * ) Via4_XX
      NEW Metal4 ( 505850 1001685 ) Via3_XX
      NEW Metal3 ( 505850 1001685 ) Via2_XX
      NEW Metal2 ( 505850 1001685 ) Via1_XX ;
    - clock_root ( clock_trunk X ) ( tree_buffer A ) ( scan_lockup_0_0 GATE_N ) + USE CLOCK ;
    - clock_branch ( tree_buffer X ) ( leaf_delay A ) + USE CLOCK ;
    - clock_leaf ( leaf_delay X ) ( ff_near CLK ) ( ff_far CLK ) + USE CLOCK ;
    - adc_pad ( u_pad_adc_clk p2c ) ( ff_adc CLK ) + USE CLOCK ;
    - spi_pad ( u_pad_spi_sclk p2c ) ( ff_spi CLK ) + USE CLOCK ;
    - spare_00_tiehi_net ( spare_00_tiehi L_HI ) ( spare_00_dfrbp RESET_B ) + USE SIGNAL ;
    - spare_00_tielo_0_net ( spare_00_tielo_0 L_LO ) ( spare_00_dfrbp CLK ) + USE SIGNAL ;
    - spare_data ( ff_adc Q ) ( spare_00_dfrbp D ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal4 200 + SHAPE STRIPE ( 500720 400000 ) ( 500720 600000 ) ;
END SPECIALNETS
END DESIGN
