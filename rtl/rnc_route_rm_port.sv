// Routing memory port B for the clear sequencer and host accesses.
module rnc_route_rm_port (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_chip_n,
  input  logic        init_busy,
  input  logic [9:0]  init_addr,
  input  logic        init_done,
  input  logic        a_next_en,     // port A read of the next clock
  input  logic [9:0]  a_next_addr,
  input  logic        hr_req,
  input  logic        hr_we,
  input  logic [9:0]  hr_addr,
  input  logic [31:0] hr_wdata,
  output logic        hr_ack,
  output logic        hr_ok,
  output logic [31:0] hr_rdata,
  output logic        rm_b_en,
  output logic        rm_b_we,
  output logic [9:0]  rm_b_addr,
  output logic [31:0] rm_b_wdata,
  input  logic [31:0] rm_b_rdata
);

  logic        busy;
  logic        pending;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        accept;
  logic        refuse;
  logic        collide;
  logic        issue;
  logic [2:0]  flight;

  // REQUEST CAPTURE
  assign accept = hr_req && !busy;
  assign refuse = accept && !init_done;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      busy <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (hr_ack) begin
        busy <= 1'b0;
      end
      if (accept && init_done) begin
        pending <= 1'b1;
      end else if (issue) begin
        pending <= 1'b0;
      end
    end
  end

  logic request_clk;

  rnc_clock_gate u_request_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_we <= hr_we;
    req_addr <= hr_addr;
    req_wdata <= hr_wdata;
  end

  // COLLISION WITH PORT A
  // Port A and port B must not address one word in the same clock, so the
  // host access slips one clock behind the prefetch read of its entry.
  assign collide = a_next_en && (a_next_addr == req_addr);
  assign issue = pending && !collide;

  // PORT B
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      rm_b_en <= 1'b0;
      rm_b_we <= 1'b0;
      rm_b_addr <= '0;
    end else begin
      rm_b_en <= init_busy || issue;
      rm_b_we <= init_busy || (issue && req_we);
      rm_b_addr <= init_busy ? init_addr : req_addr;
    end
  end

  always_ff @(posedge clk) begin
    rm_b_wdata <= init_busy ? 32'd0 : req_wdata;
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      flight <= '0;
      hr_ack <= 1'b0;
      hr_ok <= 1'b0;
    end else begin
      flight <= {flight[1:0], issue};
      hr_ack <= flight[2] || refuse;
      hr_ok <= flight[2];
    end
  end

  logic response_load;
  logic response_clk;

  assign response_load = flight[2];

  rnc_clock_gate u_response_gate (
    .clk     (clk),
    .en      (response_load),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hr_rdata <= rm_b_rdata;
  end

endmodule
