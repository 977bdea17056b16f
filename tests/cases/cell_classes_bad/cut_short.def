VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 829440 138240 ) ;
COMPONENTS 4 ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 409860 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 430110 5130 ) FS ;
    - load_slew1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 409968 5130 ) FS ;
END COMPONENTS
END DESIGN
