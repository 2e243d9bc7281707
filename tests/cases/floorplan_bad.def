VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN periconia_sfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 5184 6480 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5184 6750 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 5184 90000 N DO 1700 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2083 STEP 48 LAYER M4 ;
COMPONENTS 5 ;
    - g_bank\[0\].u_buffer_bank.g_half\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 20000 40000 ) N ;
    - g_bank\[0\].u_buffer_bank.g_half\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 45000 40000 ) N ;
    - g_bank\[0\].u_buffer_bank.data_q\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 37000 41000 ) N ;
    - _000001_ INVx1_ASAP7_75t_SL + PLACED ( 10000 6480 ) N ;
    - g_port\[0\].u_record_queue.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 70000 20000 ) E ;
END COMPONENTS
PINS 4 ;
    - ingress0_valid + NET ingress0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 80000 ) N ;
    - drain0_valid + NET drain0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99988 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( _000001_ A ) + USE SIGNAL
      + ROUTED M8 ( 30000 100 ) ( 30000 6480 ) ;
    - clk ( PIN clk ) ( g_bank\[0\].u_buffer_bank.data_q\[0\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
