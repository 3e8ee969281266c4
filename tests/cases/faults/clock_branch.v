module clock_branch (ring_clk, spi_sck, rst_n, d, scan_in, scan_en, test_mode, q, shift);
 input ring_clk;
 input spi_sck;
 input rst_n;
 input d;
 input scan_in;
 input scan_en;
 input test_mode;
 output q;
 output shift;
 wire clk_c;
 wire sck_c;
 wire sck_tree;
 wire spi_clk;
 wire spi_leaf;

 sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(clk_c));
 sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(sck_c));

 // The SPI clock in test mode: the pad and its tree buffer reach only A0.
 sg13g2_buf_16 clkbuf_0_sck (.A(sck_c), .X(sck_tree));
 sg13g2_mux2_2 \u_spi_clk_mux.u_cell  (.A0(sck_tree), .A1(clk_c), .S(test_mode), .X(spi_clk));
 sg13g2_buf_8 clkbuf_leaf_spi (.A(spi_clk), .X(spi_leaf));
 sg13g2_sdfrbpq_1 \shift$_DFF_PN0_  (.Q(shift), .CLK(spi_leaf), .RESET_B(rst_n), .SCD(scan_in), .D(d), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \q$_DFF_PN0_  (.Q(q), .CLK(spi_leaf), .RESET_B(rst_n), .SCD(shift), .D(shift), .SCE(scan_en));
endmodule
