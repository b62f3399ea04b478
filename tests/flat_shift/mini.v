// Test netlist of the shift-mode case analysis: one scan flop on the free
// clock, one behind a clock gate whose SE pin scan_en drives, and a scan
// enable tree with a buffer and an inverter pair. Written by hand for
// make check-flat-shift-selftest.
module mini (clk, en, scan_en, scan_in, d0, d1, q0, q1, se_out);
  input clk, en, scan_en, scan_in, d0, d1;
  output q0, q1, se_out;
  wire gclk, se_b, se_n, se_p, qn_f, qn_g;
  BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en), .Y(se_b));
  INVx1_ASAP7_75t_R u_se_inv0 (.A(scan_en), .Y(se_n));
  INVx1_ASAP7_75t_R u_se_inv1 (.A(se_n), .Y(se_p));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(se_b), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_ff_free (.CLK(clk), .D(d0), .SE(se_b), .SI(scan_in), .QN(qn_f));
  SDFHx1_ASAP7_75t_R u_ff_gated (.CLK(gclk), .D(d1), .SE(se_p), .SI(qn_f), .QN(qn_g));
  AND2x2_ASAP7_75t_R u_se_and (.A(se_n), .B(d0), .Y(se_out));
  assign q0 = qn_f;
  assign q1 = qn_g;
endmodule
