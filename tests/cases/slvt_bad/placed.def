VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - \g_lane[0].u_lane.u_ingress_sram.u_mem fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - _0001_ INVx2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - _0002_ NAND2xp5_ASAP7_75t_L + PLACED ( 1500 0 ) N ;
    - _0003_ AND2x2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - \u_merge.valid_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - _0004_ BUFx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - _0005_ INVx3_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - _0006_ NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - _0007_ XOR2xp5_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - rebuffer1 BUFx4f_ASAP7_75t_SL
      + SOURCE TIMING + PLACED ( 8000 0 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
