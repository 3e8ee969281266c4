module gated_branch (clk, rst_n, spi_cs_n, d, scan_in, scan_en, test_mode, q, shift);
 input clk;
 input rst_n;
 input spi_cs_n;
 input d;
 input scan_in;
 input scan_en;
 input test_mode;
 output q;
 output shift;
 wire rst_c;
 wire cs_c;
 wire cs_late;
 wire cs_held;
 wire xfer_n;
 wire xfer_rst_n;
 wire test_c;
 wire test_b;

 sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_c));
 sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(cs_c));
 sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_c));
 sg13g2_buf_2 test_buffer (.A(test_c), .X(test_b));

 // A transfer reset from two pads: the chip select pad and the filter reach
 // only A0, and the rst_n pad stays observed through its other loads.
 sg13g2_dlygate4sd3_1 cs_delay (.A(cs_c), .X(cs_late));
 sg13g2_or2_1 cs_filter (.A(cs_c), .B(cs_late), .X(cs_held));
 sg13g2_nor2b_1 xfer_gate (.A(cs_held), .B_N(rst_c), .Y(xfer_n));
 sg13g2_mux2_2 \u_xfer_rst_mux.u_cell  (.A0(xfer_n), .A1(rst_c), .S(test_b), .X(xfer_rst_n));
 sg13g2_sdfrbpq_1 \shift$_DFF_PN0_  (.Q(shift), .CLK(clk), .RESET_B(xfer_rst_n), .SCD(scan_in), .D(d), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \q$_DFF_PN0_  (.Q(q), .CLK(clk), .RESET_B(rst_c), .SCD(shift), .D(d), .SCE(scan_en));
endmodule
