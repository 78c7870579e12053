// Deliberately bad netlist for hold_buffer_loads.py: hold1 is a hold cell
// (HB1xp67) on a flop's D, which the count takes, but hold2 is an inverter
// named as a hold buffer, so the script must refuse it as not a buffer.
module rlnc_decoder (core_clk,
    scan_en,
    s_axis_tvalid,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input s_axis_tvalid;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire held_valid;
 wire inverted_valid;
 wire \u_ingress.valid_q ;

 HB1xp67_ASAP7_75t_R hold1 (.A(s_axis_tvalid),
    .Y(held_valid));
 INVx1_ASAP7_75t_R hold2 (.A(held_valid),
    .Y(inverted_valid));
 SDFHx1_ASAP7_75t_R \u_ingress.valid_reg$_DFF_P_  (.CLK(core_clk),
    .QN(\u_ingress.valid_q ),
    .D(inverted_valid),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R scan_out_driver (.A(\u_ingress.valid_q ),
    .Y(scan_out[0]));
endmodule
