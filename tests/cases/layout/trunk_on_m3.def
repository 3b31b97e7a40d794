VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kofu_tme ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
NETS 2 ;
    - clk_trunk ( clk_root_buffer Y ) ( clkbuf_0_clk A )
      + ROUTED M1 ( 1000 1000 ) ( 1400 * ) V1
      NEW M6 ( 1400 1000 ) ( 1400 200000 ) V6
      NEW M7 ( 1400 200000 ) ( 60000 * ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_0_clk A )
      + ROUTED M3 ( 60000 200000 ) ( 60000 100000 )
      NEW M6 ( 60000 100000 ) ( 90000 * ) ;
END NETS
END DESIGN
