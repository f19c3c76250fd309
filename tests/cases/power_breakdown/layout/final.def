VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxport ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - g_lane\[0\].u_align.u_bank_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - g_lane\[0\].u_align.g_candidate\[0\].u_candidate.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - g_lane\[0\].u_align.g_candidate\[0\].u_candidate.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - g_lane\[0\].u_check.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - lane_valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - spare_g00_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - _0001_ AND2x2_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - _0002_ INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - _0003_ BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - _0004_ BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
    - g_lane\[0\].u_deskew.u_ram.u_macro fakeregfile_32x46 + FIXED ( 8000 8000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 5400 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - lane_valid\[0\] + NET lane_valid\[0\] + DIRECTION OUTPUT + USE SIGNAL ;
    - rx_valid\[0\] + NET rx_valid\[0\] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( g_lane\[0\].u_align.u_bank_gate.u_icg CLK ) ( g_lane\[0\].u_check.count\[0\]$_DFF_P_ CLK )
      ( lane_valid\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_deskew.u_ram.u_macro wclk ) ( g_lane\[0\].u_deskew.u_ram.u_macro rclk ) + USE CLOCK
      + ROUTED M2 ( 1200 1200 ) ( 9000 * ) ;
    - gclk ( g_lane\[0\].u_align.u_bank_gate.u_icg GCLK ) ( g_lane\[0\].u_align.g_candidate\[0\].u_candidate.count\[0\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_align.g_candidate\[0\].u_candidate.count\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - check_q ( g_lane\[0\].u_check.count\[0\]$_DFF_P_ QN ) ( _0004_ A ) ( _0002_ A ) ( lane_valid\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - enable ( _0004_ Y ) ( g_lane\[0\].u_align.u_bank_gate.u_icg ENA ) + USE SIGNAL ;
    - rx_valid\[0\] ( PIN rx_valid\[0\] ) ( _0001_ A ) + USE SIGNAL ;
    - candidate_q ( g_lane\[0\].u_align.g_candidate\[0\].u_candidate.count\[0\]$_DFF_P_ QN ) ( _0001_ B ) + USE SIGNAL ;
    - next ( _0001_ Y ) ( g_lane\[0\].u_align.g_candidate\[0\].u_candidate.count\[0\]$_DFF_P_ D )
      ( g_lane\[0\].u_align.g_candidate\[0\].u_candidate.count\[1\]$_DFF_P_ D ) ( g_lane\[0\].u_check.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - write_data ( _0002_ Y ) ( g_lane\[0\].u_deskew.u_ram.u_macro wdata_in[0] ) + USE SIGNAL ;
    - lane_valid_q ( lane_valid\[0\]$_DFF_P_ QN ) ( _0003_ A ) + USE SIGNAL ;
    - lane_valid\[0\] ( _0003_ Y ) ( PIN lane_valid\[0\] ) + USE SIGNAL ;
END NETS
END DESIGN
