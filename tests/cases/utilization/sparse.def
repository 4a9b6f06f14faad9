VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - one sg13g2_buf_16 + PLACED ( 10080 3780 ) N ;
    - two sg13g2_sdfrbpq_1 + PLACED ( 20160 3780 ) N ;
    - three sg13g2_inv_1 + PLACED ( 30240 7560 ) FS ;
END COMPONENTS
END DESIGN
