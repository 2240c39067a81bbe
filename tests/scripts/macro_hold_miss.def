VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasai_msg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 32000 ) ;

COMPONENTS 6 ;
- launch DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 8100 ) N ;
- clock_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 6480 10800 ) N ;
- clock_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 8640 10800 ) N ;
- clock_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;
- clock_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 12960 10800 ) N ;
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
- core_clk ( PIN core_clk ) ( launch CLK ) ( clock_delay_0 A ) + USE CLOCK ;
- clock_delayed_0 ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE CLOCK ;
- clock_delayed_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE CLOCK ;
- clock_delayed_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE CLOCK ;
- memory_clk ( clock_delay_3 Y ) ( memory clk ) + USE CLOCK ;
- desc_valid ( PIN desc_valid ) ( launch D ) ;
- launch_qn ( launch QN ) ( memory ce_in ) ( PIN desc_ready ) ;
END NETS

END DESIGN
