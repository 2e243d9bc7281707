VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN periconia_sfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 12960 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -6000 ) ( 800 6000 )
        + FIXED ( 7200 6480 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -6000 ) ( 800 6000 )
        + FIXED ( 14400 6480 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10812 42 ) N ;
    - drain0_ready + NET drain0_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 21558 8400 ) N ;
    - drain0_valid + NET drain0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 21558 9360 ) N ;
    - ingress0_valid + NET ingress0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 9360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - drain0_ready ( PIN drain0_ready ) + USE SIGNAL ;
    - drain0_valid ( PIN drain0_valid ) + USE SIGNAL ;
    - ingress0_valid ( PIN ingress0_valid ) + USE SIGNAL ;
END NETS
END DESIGN
