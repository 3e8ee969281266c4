// Stream buffer port arbiter for clear, replace read, write queue, mapper and host.
module rnc_route_sb_port (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_chip_n,
  input  logic        rst_dp_n,
  input  logic        init_clear,
  input  logic [7:0]  init_addr,
  input  logic        init_done,
  input  logic        read_req,
  input  logic [7:0]  read_addr,
  input  logic        write_stage,   // stream write at stage 2 blocks a retire
  input  logic        wq_valid,
  input  logic [7:0]  wq_addr,
  input  logic [31:0] wq_data,
  input  logic [3:0]  wq_mask,
  output logic        wq_retire,
  output logic [31:0] replace_word,
  input  logic        map_req,
  input  logic        map_we,
  input  logic [7:0]  map_addr,
  input  logic [31:0] map_wdata,
  input  logic [31:0] map_wmask,
  output logic        map_gnt,
  output logic        map_rvalid,
  output logic [31:0] map_rdata,
  input  logic        hs_req,
  input  logic        hs_we,
  input  logic [7:0]  hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic        hs_ok,
  output logic [31:0] hs_rdata,
  output logic        sb_en,
  output logic        sb_we,
  output logic [7:0]  sb_addr,
  output logic [31:0] sb_wdata,
  output logic [31:0] sb_wmask,
  input  logic [31:0] sb_rdata
);

  localparam logic [11:0] WAIT_LIMIT = 12'd4095;

  logic        host_busy;
  logic        host_wait;
  logic [11:0] host_count;
  logic        grant_clear;
  logic        grant_read;
  logic        grant_retire;
  logic        grant_map;
  logic        grant_host;
  logic        taken;

  // PRIORITY
  assign grant_clear = init_clear;
  assign grant_read = read_req && !grant_clear;
  assign grant_retire = wq_valid && !write_stage && !grant_clear && !read_req;
  assign taken = grant_clear || grant_read || grant_retire;
  assign grant_map = map_req && !taken;
  assign grant_host = host_wait && hs_req && !taken && !map_req;

  assign wq_retire = grant_retire;
  assign map_gnt = grant_map;

  // PORT REGISTERS
  logic [31:0] retire_mask;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      retire_mask[8*l +: 8] = {8{wq_mask[l]}};
    end
  end

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      sb_en <= 1'b0;
      sb_we <= 1'b0;
      sb_addr <= '0;
    end else begin
      sb_en <= taken || grant_map || grant_host;
      sb_we <= grant_clear || grant_retire || (grant_map && map_we) || (grant_host && hs_we);
      if (grant_clear) begin
        sb_addr <= init_addr;
      end else if (grant_read) begin
        sb_addr <= read_addr;
      end else if (grant_retire) begin
        sb_addr <= wq_addr;
      end else if (grant_map) begin
        sb_addr <= map_addr;
      end else begin
        sb_addr <= hs_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_clear) begin
      sb_wdata <= 32'd0;
      sb_wmask <= '1;
    end else if (grant_retire) begin
      sb_wdata <= wq_data;
      sb_wmask <= retire_mask;
    end else if (grant_map) begin
      sb_wdata <= map_wdata;
      sb_wmask <= map_wmask;
    end else begin
      sb_wdata <= hs_wdata;
      sb_wmask <= '1;
    end
  end

  // ONE ACCESS PER CLOCK
  logic [4:0] grants;

  assign grants = {grant_clear, grant_read, grant_retire, grant_map, grant_host};

  always_ff @(posedge clk) begin
    assert ((grants & (grants - 5'd1)) == 5'd0);
  end

  // REPLACE AND MAPPER READ DATA
  logic [2:0] read_flight;
  logic [1:0] map_flight;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      read_flight <= '0;
      map_flight <= '0;
      map_rvalid <= 1'b0;
    end else begin
      read_flight <= {read_flight[1:0], grant_read};
      map_flight <= {map_flight[0], grant_map && !map_we};
      map_rvalid <= map_flight[1];
    end
  end

  logic replace_load;
  logic replace_clk;

  assign replace_load = read_flight[2];

  rnc_clock_gate u_replace_gate (
    .clk     (clk),
    .en      (replace_load),
    .test_en (scan_en),
    .gclk    (replace_clk)
  );

  always_ff @(posedge replace_clk) begin
    replace_word <= sb_rdata;
  end

  assign map_rdata = sb_rdata;

  // HOST ACCESS
  // A granted host access finishes even across a datapath reset, because
  // the host bridge waits for its acknowledge.
  logic       host_accept;
  logic       host_refuse;
  logic [2:0] host_flight;

  assign host_accept = hs_req && !host_busy;
  assign host_refuse = (host_accept && !init_done) || (host_wait && !grant_host && (host_count == WAIT_LIMIT));

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      host_busy <= 1'b0;
      host_wait <= 1'b0;
      host_flight <= '0;
      hs_ack <= 1'b0;
      hs_ok <= 1'b0;
    end else begin
      if (host_accept) begin
        host_busy <= 1'b1;
      end else if (hs_ack) begin
        host_busy <= 1'b0;
      end
      if (host_accept && init_done) begin
        host_wait <= 1'b1;
      end else if (grant_host || host_refuse) begin
        host_wait <= 1'b0;
      end
      host_flight <= {host_flight[1:0], grant_host};
      hs_ack <= host_flight[2] || host_refuse;
      hs_ok <= host_flight[2];
    end
  end

  // WAIT COUNTER
  logic host_count_load;
  logic host_count_clk;

  assign host_count_load = host_accept || host_wait;

  rnc_clock_gate u_host_count_gate (
    .clk     (clk),
    .en      (host_count_load),
    .test_en (scan_en),
    .gclk    (host_count_clk)
  );

  always_ff @(posedge host_count_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      host_count <= '0;
    end else if (host_accept) begin
      host_count <= '0;
    end else begin
      host_count <= host_count + 12'd1;
    end
  end

  // HOST READ DATA
  logic host_data_load;
  logic host_data_clk;

  assign host_data_load = host_flight[2];

  rnc_clock_gate u_host_data_gate (
    .clk     (clk),
    .en      (host_data_load),
    .test_en (scan_en),
    .gclk    (host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    hs_rdata <= sb_rdata;
  end

endmodule
