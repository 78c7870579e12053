// Deliberately bad netlist for hold_buffer_loads.py: hold buffer hold1 drives
// the clock pin of a flop and hold2 the clock pin of a bank, loads that no
// class of the count takes, so the script must refuse it.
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

 wire late_clock;
 wire bank_clock;
 wire held_valid;
 wire \u_ingress.valid_q ;

 BUFx2_ASAP7_75t_R hold1 (.A(core_clk),
    .Y(late_clock));
 BUFx2_ASAP7_75t_R hold2 (.A(core_clk),
    .Y(bank_clock));
 BUFx4_ASAP7_75t_R hold3 (.A(s_axis_tvalid),
    .Y(held_valid));
 SDFHx1_ASAP7_75t_R \u_ingress.valid_reg$_DFF_P_  (.CLK(late_clock),
    .QN(\u_ingress.valid_q ),
    .D(held_valid),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R scan_out_driver (.A(\u_ingress.valid_q ),
    .Y(scan_out[0]));
 fakeram_256x128 \u_store.g_bank[0].u_sram.u_macro  (.clk(bank_clock));
endmodule
