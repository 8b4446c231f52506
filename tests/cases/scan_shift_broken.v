// ----------------------------------------------------------------------------
// tests/cases/scan_shift_broken.v            Partition stand-in, one bad flop
// ----------------------------------------------------------------------------
// Four short chains with a buffer, an inverter, a clock gate and a lockup
// latch on the way. The last flop of chain 3 has its scan enable tied low,
// so it takes D in shift mode. Every chain traces, and the shift of chain 3
// must fail in scripts/check_scan_shift.py.
module sfl_port (fclk, lclk, scan_clk, fab_rst_n, link_rst_n, scan_in, scan_out, scan_en, scan_mode);
 input fclk;
 input lclk;
 input scan_clk;
 input fab_rst_n;
 input link_rst_n;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input scan_en;
 input scan_mode;
 wire clock;
 wire gated_clock;
 wire in0;
 wire q0a;
 wire q0b;
 wire q1a;
 wire q1a_n;
 wire q1b;
 wire q1c;
 wire q2a;
 wire q2a_held;
 wire q2b;
 wire q3a;
 wire q3b;

 BUFx4_ASAP7_75t_R clock_buffer (.A(scan_clk),
    .Y(clock));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clock),
    .ENA(1'b0),
    .GCLK(gated_clock),
    .SE(scan_en));

 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(in0));
 SDFHx1_ASAP7_75t_R \chain0/first  (.CLK(clock),
    .D(fab_rst_n),
    .QN(q0a),
    .SE(scan_en),
    .SI(in0));
 SDFHx1_ASAP7_75t_R \chain0/second  (.CLK(clock),
    .D(link_rst_n),
    .QN(q0b),
    .SE(scan_en),
    .SI(q0a));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q0b),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \chain1/first  (.CLK(clock),
    .D(fclk),
    .QN(q1a),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R chain1_inverter (.A(q1a),
    .Y(q1a_n));
 SDFHx1_ASAP7_75t_L \chain1/second  (.CLK(clock),
    .D(lclk),
    .QN(q1b),
    .SE(scan_en),
    .SI(q1a_n));
 SDFHx1_ASAP7_75t_SL \chain1/third  (.CLK(clock),
    .D(scan_mode),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(q1b));

 SDFHx1_ASAP7_75t_R \chain2/gated  (.CLK(gated_clock),
    .D(fclk),
    .QN(q2a),
    .SE(scan_en),
    .SI(scan_in[2]));
 DLLx1_ASAP7_75t_R scan_lockup_2_0 (.CLK(gated_clock),
    .D(q2a),
    .Q(q2a_held));
 SDFHx1_ASAP7_75t_R \chain2/free  (.CLK(clock),
    .D(lclk),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(q2a_held));

 SDFHx1_ASAP7_75t_R \chain3/first  (.CLK(clock),
    .D(fclk),
    .QN(q3a),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3/second  (.CLK(clock),
    .D(fclk),
    .QN(scan_out[3]),
    .SE(1'b0),
    .SI(q3a));
endmodule
