module otx_top (clk, rst_n, slot_free, lane_idle);
  input clk;
  input rst_n;
  output slot_free;
  output lane_idle;
  wire clamp_open_n;
  wire clamp_open;
  wire next_open;
  wire \g_lane[2].u_lane.slot_free_n ;
  wire \g_lane[2].u_lane.idle_n ;
  wire \g_lane[2].u_lane._0001_ ;
  wire net17;
  wire slot_free_seen;
  wire idle_seen;
  wire idle_held_n;
  wire idle_held;

  INVx2_ASAP7_75t_L _0101_ (.A(rst_n), .Y(next_open));
  DFFHQNx1_ASAP7_75t_L \u_control.u_power.clamp_open$_DFF_P_  (.CLK(clk), .D(next_open), .QN(clamp_open_n));
  INVx2_ASAP7_75t_L rebuffer3 (.A(clamp_open_n), .Y(clamp_open));

  DFFHQNx1_ASAP7_75t_L \g_lane[2].u_lane.slot_free_q$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(\g_lane[2].u_lane.slot_free_n ));
  INVx2_ASAP7_75t_L \g_lane[2].u_lane._0002_  (.A(\g_lane[2].u_lane.slot_free_n ), .Y(\g_lane[2].u_lane._0001_ ));
  AND2x2_ASAP7_75t_L \g_upper[2].u_clamp_west_slot_free.g_bit[0].g_low.u_clamp  (.A(\g_lane[2].u_lane._0001_ ), .B(clamp_open), .Y(slot_free_seen));

  DFFHQNx1_ASAP7_75t_L \g_lane[2].u_lane.idle_q$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(\g_lane[2].u_lane.idle_n ));
  BUFx2_ASAP7_75t_SL rebuffer9 (.A(\g_lane[2].u_lane.idle_n ), .Y(net17));
  AND2x2_ASAP7_75t_L \g_upper[2].u_clamp_east_status.g_bit[0].g_low.u_clamp  (.A(net17), .B(clamp_open), .Y(idle_seen));

  BUFx2_ASAP7_75t_SL output1 (.A(slot_free_seen), .Y(slot_free));
  DFFHQNx1_ASAP7_75t_L \u_merge.lane_idle_q$_DFF_P_  (.CLK(clk), .D(idle_seen), .QN(idle_held_n));
  INVx2_ASAP7_75t_L _0103_ (.A(idle_held_n), .Y(idle_held));
  BUFx2_ASAP7_75t_SL output2 (.A(idle_held), .Y(lane_idle));
endmodule
