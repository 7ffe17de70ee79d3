VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 1000 ) ;
COMPONENTS 1 ;
    - u_inverter INVx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
