VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasai_msg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 32000 ) ;

COMPONENTS 6 ;
- launch DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 8100 ) N ;
- hold_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 6480 10800 ) N ;
- hold_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 8640 10800 ) N ;
- hold_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;
- hold_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 12960 10800 ) N ;
- memory fakeram7_128x64 + PLACED ( 24000 5000 ) N ;
END COMPONENTS

PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 6000 32000 ) S ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 8000 ) E ;
- desc_ready + NET launch_qn + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 9000 ) E ;
END PINS

NETS 7 ;
- core_clk ( PIN core_clk ) ( launch CLK ) ( memory clk ) + USE CLOCK ;
- desc_valid ( PIN desc_valid ) ( launch D ) ;
- launch_qn ( launch QN ) ( hold_delay_0 A ) ( PIN desc_ready ) ;
- data_delayed_0 ( hold_delay_0 Y ) ( hold_delay_1 A ) ;
- data_delayed_1 ( hold_delay_1 Y ) ( hold_delay_2 A ) ;
- data_delayed_2 ( hold_delay_2 Y ) ( hold_delay_3 A ) ;
- memory_enable ( hold_delay_3 Y ) ( memory ce_in ) ;
END NETS

END DESIGN
