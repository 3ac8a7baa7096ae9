VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcpnorm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 129060 98280 ) ;
COMPONENTS 12 ;
    - sram_0 fakeregfile_128x64 + FIXED ( 1080 63600 ) N ;
    - sram_1 fakeregfile_128x64 + FIXED ( 9440 63600 ) N ;
    - sram_2 fakeregfile_128x64 + FIXED ( 33000 63600 ) N ;
    - sram_3 fakeregfile_128x64 + FIXED ( 41360 63600 ) N ;
    - sram_4 fakeregfile_128x64 + FIXED ( 64000 63600 ) N ;
    - sram_5 fakeregfile_128x64 + FIXED ( 72360 63600 ) N ;
    - sram_6 fakeregfile_128x64 + FIXED ( 96000 63600 ) N ;
    - sram_7 fakeregfile_128x64 + FIXED ( 104360 63600 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 70000 ) N ;
    - spare_c0_r0_SDFHx1_01 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 60000 100 ) N ;
    - hdr_in_valid + NET hdr_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -100 ) ( 12 100 ) + FIXED ( 10000 98180 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 5000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 5100 100 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( 0 0 ) ( 288 98280 ) + FIXED ( 5000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M7 ( 0 0 ) ( 288 98280 ) + FIXED ( 6000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 5144 0 ) ( 5144 98280 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 288 + SHAPE STRIPE ( 6144 0 ) ( 6144 98280 ) ;
END SPECIALNETS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( flop_0 CLK ) ( spare_c0_r0_SDFHx1_01 CLK ) ( flop_2 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_1 ( flop_0 QN ) ( spare_c0_r0_SDFHx1_01 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
