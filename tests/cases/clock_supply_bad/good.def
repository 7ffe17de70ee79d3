VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
REGIONS 1 ;
    - VDD_SW ( 8000 8000 ) ( 20000 20000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 10 ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1000 1000 ) N ;
    - clkbuf_1_0__f_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 1000 ) N ;
    - u_control.u_power.clamp_open$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - u_region_clock_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - clkbuf_0_u_region_clock_gate.gclk BUFx8_ASAP7_75t_L
      + SOURCE TIMING + PLACED ( 9000 9000 ) N ;
    - g_lane\[2\].u_lane.slot_free_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 9000 ) N ;
    - g_lane\[2\].u_lane._0002_ INVx2_ASAP7_75t_L + PLACED ( 11000 9000 ) N ;
    - clkbuf_0_hclk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5000 1000 ) N ;
    - clkbuf_1_0__f_hclk INVx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6000 1000 ) N ;
    - u_bus.u_slave.ack_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + PLACED ( 5000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( clkbuf_0_clk VDD ) ( clkbuf_1_0__f_clk VDD ) ( u_control.u_power.clamp_open$_DFF_P_ VDD )
      ( u_region_clock_gate.u_icg VDD ) ( clkbuf_0_hclk VDD ) ( clkbuf_1_0__f_hclk VDD ) ( u_bus.u_slave.ack_q$_DFF_P_ VDD )
      + USE POWER ;
    - VDD_SW ( PIN VDD_SW ) ( clkbuf_0_u_region_clock_gate.gclk VDD ) ( g_lane\[2\].u_lane.slot_free_q$_DFF_P_ VDD )
      ( g_lane\[2\].u_lane._0002_ VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 8000 9000 ) ( 20000 9000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 1000 0 ) ( * 1000 )
      NEW M4 ( 1000 1000 ) VIA34 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) + USE CLOCK ;
    - clknet_1_0__leaf_clk ( clkbuf_1_0__f_clk Y ) ( u_control.u_power.clamp_open$_DFF_P_ CLK )
      ( u_region_clock_gate.u_icg CLK ) + USE CLOCK ;
    - u_control.u_power.region_clock_en ( u_control.u_power.clamp_open$_DFF_P_ QN ) ( u_region_clock_gate.u_icg ENA ) + USE SIGNAL ;
    - u_region_clock_gate.gclk ( u_region_clock_gate.u_icg GCLK ) ( clkbuf_0_u_region_clock_gate.gclk A ) + USE CLOCK ;
    - clknet_0_u_region_clock_gate.gclk ( clkbuf_0_u_region_clock_gate.gclk Y ) ( g_lane\[2\].u_lane.slot_free_q$_DFF_P_ CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( clkbuf_0_hclk A ) + USE CLOCK ;
    - clknet_0_hclk ( clkbuf_0_hclk Y ) ( clkbuf_1_0__f_hclk A ) + USE CLOCK ;
    - clknet_1_0__leaf_hclk ( clkbuf_1_0__f_hclk Y ) ( u_bus.u_slave.ack_q$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
GROUPS 1 ;
    - VDD_SW clkbuf_0_u_region_clock_gate.gclk g_lane\[2\].u_lane.slot_free_q$_DFF_P_
      g_lane\[2\].u_lane._0002_ + REGION VDD_SW ;
END GROUPS
END DESIGN
