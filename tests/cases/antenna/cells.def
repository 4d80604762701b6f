VERSION 5.8 ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - cell_a sg13g2_inv_1 + PLACED ( 11520 7560 ) N ;
    - cell_b sg13g2_inv_1 + PLACED ( 20160 7560 ) N ;
END COMPONENTS
END DESIGN
