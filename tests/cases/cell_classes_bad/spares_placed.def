VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 829440 138240 ) ;
COMPONENTS 5 ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 409860 2160 ) N ;
    - spare_walker_tielo TIELOx1_ASAP7_75t_R + PLACED ( 428058 12690 ) N ;
    - spare_walker_inv_0 INVx1_ASAP7_75t_R + PLACED ( 428220 12690 ) N ;
    - spare_walker_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 428382 12690 ) N ;
    - spare_walker_dffhqn_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 428706 12690 ) N ;
END COMPONENTS
END DESIGN
