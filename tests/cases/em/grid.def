VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 2 ;
    - via5_6_6000_3000_3_6_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 450 690 420  + ROWCOL 3 6  ;
    - via6_7_6000_3330_1_3_1960_1960 + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 590 1215 500 1215  + ROWCOL 1 3  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 3000 + SHAPE STRIPE ( 10000 50000 ) ( 110000 50000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 60000 10000 ) ( 60000 120000 )
      NEW TopMetal2 20000 + SHAPE RING ( 0 120000 ) ( 130000 120000 )
      NEW Metal5 0 + SHAPE STRIPE ( 60000 50000 ) via5_6_6000_3000_3_6_840_840
      NEW TopMetal1 0 + SHAPE STRIPE ( 60000 120000 ) via6_7_6000_3330_1_3_1960_1960 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 3000 + SHAPE STRIPE ( 10000 70000 ) ( 110000 70000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 80000 10000 ) ( 80000 150000 )
      NEW TopMetal2 20000 + SHAPE RING ( 0 150000 ) ( 130000 150000 )
      NEW Metal5 0 + SHAPE STRIPE ( 80000 70000 ) via5_6_6000_3000_3_6_840_840
      NEW TopMetal1 0 + SHAPE STRIPE ( 80000 150000 ) via6_7_6000_3330_1_3_1960_1960 ;
END SPECIALNETS
END DESIGN
