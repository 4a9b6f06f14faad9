VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via6_7_4000_6000_3_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 570 500 500 590  + ROWCOL 3 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 100000 0 ) ( 100000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 100000 ) via6_7_4000_6000_3_2_1960_1960 ;
END SPECIALNETS
END DESIGN
