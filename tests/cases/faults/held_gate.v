module held_gate (clk, load, d, scan_en, test_mode, held, loaded);
 input clk;
 input load;
 input d;
 input scan_en;
 input test_mode;
 output held;
 output loaded;
 wire held_clk;
 wire held_leaf;
 wire held_next;
 wire loaded_clk;
 wire high;

 sg13g2_tiehi u_tie (.L_HI(high));

 // The flop keeps its own load mux behind the gate.
 sg13g2_slgcp_1 \u_held_gate.u_cell  (.GATE(load), .SCE(scan_en), .CLK(clk), .GCLK(held_clk));
 sg13g2_buf_4 clkbuf_0_held_clk (.A(held_clk), .X(held_leaf));
 sg13g2_mux2_1 hold_mux (.A0(held), .A1(d), .S(load), .X(held_next));
 sg13g2_sdfrbpq_1 \held$_DFFE_PP_  (.Q(held), .CLK(held_leaf), .RESET_B(high), .SCD(d), .D(held_next), .SCE(scan_en));

 // The flop loads at every edge of its gate.
 sg13g2_slgcp_1 \u_loaded_gate.u_cell  (.GATE(load), .SCE(scan_en), .CLK(clk), .GCLK(loaded_clk));
 sg13g2_sdfrbpq_1 \loaded$_DFF_P_  (.Q(loaded), .CLK(loaded_clk), .RESET_B(high), .SCD(held), .D(d), .SCE(scan_en));
endmodule
