// Hold buffers of every class
module hold_small (clk,
    rst_n,
    scan_en,
    scan_in,
    wb_data,
    disp_a,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 input [1:0] wb_data;
 output [0:0] disp_a;
 output [1:0] scan_out;

 wire net_in0;
 wire net_in1;
 wire net_si0;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire n_and;
 wire n_inv;
 wire rd0;
 wire h1;
 wire h2;
 wire h3;
 wire h4;
 wire h5;
 wire h6;
 wire h7;
 wire h8;
 wire h9;
 wire h10;
 wire h11;
 wire h12;
 wire h13;

 assign scan_out[1] = scan_in[1];

 // port buffers
 BUFx3_ASAP7_75t_L input1 (.A(wb_data[0]),
    .Y(net_in0));
 BUFx3_ASAP7_75t_L input2 (.A(wb_data[1]),
    .Y(net_in1));
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(net_si0));
 BUFx3_ASAP7_75t_L output3 (.A(h10),
    .Y(disp_a[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q5),
    .Y(scan_out[0]));

 // registers and macro
 SDFHx1_ASAP7_75t_R \r[0]  (.CLK(clk), .D(q5), .SE(scan_en), .SI(h3), .QN(q0));
 SDFHx1_ASAP7_75t_R \r[1]  (.CLK(clk), .D(h13), .SE(scan_en), .SI(h2), .QN(q1));
 SDFHx1_ASAP7_75t_R \r[2]  (.CLK(clk), .D(h6), .SE(scan_en), .SI(h4), .QN(q2));
 SDFHx1_ASAP7_75t_R \r[3]  (.CLK(clk), .D(h4), .SE(scan_en), .SI(q2), .QN(q3));
 SDFHx1_ASAP7_75t_R \r[4]  (.CLK(clk), .D(h9), .SE(scan_en), .SI(q3), .QN(q4));
 SDFHx1_ASAP7_75t_R \r[5]  (.CLK(clk), .D(h11), .SE(scan_en), .SI(q4), .QN(q5));
 fakeregfile_32x46 \u_macro  (.rdata_out({rd0}),
    .wclk(clk),
    .rclk(clk),
    .wen_in(h5),
    .ren_in(h7),
    .raddr_in({1'b0, 1'b0, 1'b0, 1'b0, 1'b0}));
 AND2x2_ASAP7_75t_R logic_and (.A(h12), .B(q4), .Y(n_and));
 INVx1_ASAP7_75t_R logic_inv (.A(n_and), .Y(n_inv));

 // scan shift: a two-buffer link, the scan input, and a branch to SI and D
 BUFx2_ASAP7_75t_R hold1 (.A(q0), .Y(h1));
 BUFx2_ASAP7_75t_R hold2 (.A(h1), .Y(h2));
 BUFx2_ASAP7_75t_R hold3 (.A(net_si0), .Y(h3));
 BUFx4_ASAP7_75t_R hold4 (.A(q1), .Y(h4));

 // macro pins: into the macro, out of it, and a port into the macro
 BUFx2_ASAP7_75t_R hold5 (.A(n_and), .Y(h5));
 BUFx2_ASAP7_75t_R hold6 (.A(rd0), .Y(h6));
 BUFx2_ASAP7_75t_R hold7 (.A(net_in1), .Y(h7));

 // port registers: through a port buffer, to an output port, and straight from a port
 BUFx4_ASAP7_75t_R hold8 (.A(net_in0), .Y(h8));
 BUFx4_ASAP7_75t_R hold9 (.A(h8), .Y(h9));
 BUFx2_ASAP7_75t_R hold10 (.A(q2), .Y(h10));
 BUFx2_ASAP7_75t_R hold11 (.A(rst_n), .Y(h11));

 // other: register into logic, logic into a register
 BUFx2_ASAP7_75t_R hold12 (.A(q3), .Y(h12));
 BUFx2_ASAP7_75t_R hold13 (.A(n_inv), .Y(h13));
endmodule
