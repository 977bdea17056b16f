VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184320 108000 ) ;
COMPONENTS 5 ;
    - u_tag_cache.g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_tag_cache.g_bank\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 60480 40000 ) W ;
    - u_counter_table.u_memory.u_macro fakeram_256x64 + FIXED ( 30240 50000 ) FN ;
    - u_tag_cache.g_tag\[0\].u_tag.u_macro fakeram7_64x28 + PLACED ( 90000 20000 ) N ;
    - u_req_port.ready_q INVx1_ASAP7_75t_R + PLACED ( 19500 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - l2_req_valid + NET l2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 60012 250 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -250 ) ( 12 250 )
        + FIXED ( 90012 250 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 80012 250 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK
      + ROUTED M7 ( 90012 250 ) ( 90012 5000 ) ;
END NETS
END DESIGN
