VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kofu_tme ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 9 ;
    - clk_root_buffer BUFx16f_ASAP7_75t_L + PLACED ( 200000 396000 ) N ;
    - clkbuf_leaf_0 BUFx12_ASAP7_75t_L + PLACED ( 100000 200000 ) N ;
    - clkbuf_leaf_1 BUFx12_ASAP7_75t_L + PLACED ( 300000 200000 ) N ;
    - gate_a ICGx8DC_ASAP7_75t_L + PLACED ( 60000 160000 ) N ;
    - gate_b ICGx8DC_ASAP7_75t_L + PLACED ( 140000 160000 ) N ;
    - clock_leaf_delay_0 BUFx12f_ASAP7_75t_L + PLACED ( 300000 160000 ) N ;
    - register_a SDFHx1_ASAP7_75t_L + PLACED ( 60000 120000 ) N ;
    - register_b SDFHx1_ASAP7_75t_L + PLACED ( 140000 120000 ) N ;
    - register_c SDFHx1_ASAP7_75t_L + PLACED ( 300000 120000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -72 0 ) ( 72 1000 )
        + PLACED ( 200000 400000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clk_root_buffer A ) + USE CLOCK
      + ROUTED M6 ( 200000 399000 ) ( 200400 * ) ;
    - clk_trunk ( clk_root_buffer Y ) ( clkbuf_leaf_0 A ) ( clkbuf_leaf_1 A ) + USE CLOCK
      + ROUTED M7 ( 200400 396000 ) ( * 240000 )
      NEW M6 ( 100000 240000 ) ( 300000 * )
      NEW M7 ( 100000 240000 ) ( * 200000 )
      NEW M7 ( 300000 240000 ) ( * 200000 ) ;
    - clknet_leaf_0 ( clkbuf_leaf_0 Y ) ( gate_a CLK ) ( gate_b CLK ) + USE CLOCK
      + ROUTED M4 ( 60000 180000 ) ( 140000 * )
      NEW M5 ( 100000 200000 ) ( * 180000 ) ;
    - clknet_leaf_1 ( clkbuf_leaf_1 Y ) ( clock_leaf_delay_0 A ) + USE CLOCK
      + ROUTED M7 ( 300000 200000 ) ( * 160000 ) ;
    - gate_a_clock ( gate_a GCLK ) ( register_a CLK ) + USE CLOCK
      + ROUTED M3 ( 60000 160000 ) ( * 120000 ) ;
    - gate_b_clock ( gate_b GCLK ) ( register_b CLK ) + USE CLOCK
      + ROUTED M3 ( 140000 160000 ) ( * 120000 ) ;
    - clock_leaf_delay_net_0 ( clock_leaf_delay_0 Y ) ( register_c CLK ) + USE CLOCK
      + ROUTED M3 ( 300000 160000 ) ( * 120000 ) ;
END NETS
END DESIGN
