module retimed_clear (clk, rst_n, clear, cs_n, d, scan_en, test_mode, q, shift);
 input clk;
 input rst_n;
 input clear;
 input cs_n;
 input d;
 input scan_en;
 input test_mode;
 output q;
 output shift;
 wire clear_q;
 wire clear_branch;
 wire out_rst_n;
 wire xfer_n;
 wire xfer_rst_n;

 // A retimed clear: the flop's branch to A0 is never observed in test mode.
 sg13g2_sdfrbpq_1 \clear_q$_DFF_PN0_  (.Q(clear_q), .CLK(clk), .RESET_B(rst_n), .SCD(d), .D(clear), .SCE(scan_en));
 sg13g2_buf_1 repair_buffer (.A(clear_q), .X(clear_branch));
 sg13g2_mux2_1 \u_clear_mux.u_cell  (.A0(clear_branch), .A1(rst_n), .S(test_mode), .X(out_rst_n));
 sg13g2_sdfrbpq_1 \q$_DFF_PN0_  (.Q(q), .CLK(clk), .RESET_B(out_rst_n), .SCD(clear_q), .D(d), .SCE(scan_en));

 // A reset from pins alone: the gate reaches only A0.
 sg13g2_nor2b_1 xfer_gate (.A(cs_n), .B_N(rst_n), .Y(xfer_n));
 sg13g2_mux2_1 \u_xfer_rst_mux.u_cell  (.A0(xfer_n), .A1(rst_n), .S(test_mode), .X(xfer_rst_n));
 sg13g2_sdfrbpq_1 \shift$_DFF_PN0_  (.Q(shift), .CLK(clk), .RESET_B(xfer_rst_n), .SCD(q), .D(d), .SCE(scan_en));
endmodule
