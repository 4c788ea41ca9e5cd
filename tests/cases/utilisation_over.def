VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilisation_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 10260 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 8910 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_pdc.u_macro fakeram7_64x28 + FIXED ( 1080 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 17000 8910 ) FS ;
END COMPONENTS
END DESIGN
