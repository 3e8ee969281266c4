// Routing engine of one ring direction: stage 3 relay, replace and drop.
module rnc_route_engine #(
  parameter int CHANNELS = 48
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_chip_n,
  input  logic        rst_dp_n,
  input  logic [7:0]  s2_byte,
  input  logic [9:0]  s2_pos,
  input  logic        s2_locked,
  input  logic        active,
  input  logic [1:0]  tdm_fidx,
  output logic        rm_a_en,
  output logic [9:0]  rm_a_addr,
  input  logic [31:0] rm_a_rdata,
  output logic        rm_b_en,
  output logic        rm_b_we,
  output logic [9:0]  rm_b_addr,
  output logic [31:0] rm_b_wdata,
  input  logic [31:0] rm_b_rdata,
  output logic        sb_en,
  output logic        sb_we,
  output logic [7:0]  sb_addr,
  output logic [31:0] sb_wdata,
  output logic [31:0] sb_wmask,
  input  logic [31:0] sb_rdata,
  input  logic        map_req,
  input  logic        map_we,
  input  logic [7:0]  map_addr,
  input  logic [31:0] map_wdata,
  input  logic [31:0] map_wmask,
  output logic        map_gnt,
  output logic        map_rvalid,
  output logic [31:0] map_rdata,
  input  logic        hr_req,
  input  logic        hr_we,
  input  logic [9:0]  hr_addr,
  input  logic [31:0] hr_wdata,
  output logic        hr_ack,
  output logic        hr_ok,
  output logic [31:0] hr_rdata,
  input  logic        hs_req,
  input  logic        hs_we,
  input  logic [7:0]  hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic        hs_ok,
  output logic [31:0] hs_rdata,
  output logic        pkt_tx_req,
  input  logic [7:0]  pkt_tx_byte,
  output logic        pkt_rx_valid,
  output logic [7:0]  pkt_rx_byte,
  output logic        ctl_tx_req,
  input  logic [7:0]  ctl_tx_byte,
  output logic        ctl_rx_valid,
  output logic [7:0]  ctl_rx_byte,
  output logic [7:0]  s3_byte,
  output logic [9:0]  s3_pos,
  output logic        s3_valid,
  output logic        init_done,
  output logic        ev_sb_lost
);

  // INITIALISATION
  logic       init_busy;
  logic       init_clear;
  logic [9:0] init_addr;

  rnc_route_init u_init (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_chip_n (rst_chip_n),
    .init_busy  (init_busy),
    .init_clear (init_clear),
    .init_addr  (init_addr),
    .init_done  (init_done)
  );

  // PREFETCH
  logic       a_next_en;
  logic [9:0] a_next_addr;
  logic       read_req;
  logic [7:0] read_addr;
  logic       use_stream;
  logic       use_packet;
  logic       use_control;
  logic       use_idle;
  logic       write_stream;
  logic       write_packet;
  logic       write_control;
  logic [1:0] lane;
  logic [7:0] word;

  rnc_route_prefetch #(
    .CHANNELS (CHANNELS)
  ) u_prefetch (
    .clk           (clk),
    .rst_n         (rst_dp_n),
    .s2_pos        (s2_pos),
    .s2_locked     (s2_locked),
    .active        (active),
    .tdm_fidx      (tdm_fidx),
    .init_done     (init_done),
    .rm_a_en       (rm_a_en),
    .rm_a_addr     (rm_a_addr),
    .rm_a_rdata    (rm_a_rdata),
    .a_next_en     (a_next_en),
    .a_next_addr   (a_next_addr),
    .read_req      (read_req),
    .read_addr     (read_addr),
    .pkt_tx_req    (pkt_tx_req),
    .ctl_tx_req    (ctl_tx_req),
    .use_stream    (use_stream),
    .use_packet    (use_packet),
    .use_control   (use_control),
    .use_idle      (use_idle),
    .write_stream  (write_stream),
    .write_packet  (write_packet),
    .write_control (write_control),
    .lane          (lane),
    .word          (word)
  );

  // ROUTING MEMORY PORT B
  rnc_route_rm_port u_rm_port (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_chip_n  (rst_chip_n),
    .init_busy   (init_busy),
    .init_addr   (init_addr),
    .init_done   (init_done),
    .a_next_en   (a_next_en),
    .a_next_addr (a_next_addr),
    .hr_req      (hr_req),
    .hr_we       (hr_we),
    .hr_addr     (hr_addr),
    .hr_wdata    (hr_wdata),
    .hr_ack      (hr_ack),
    .hr_ok       (hr_ok),
    .hr_rdata    (hr_rdata),
    .rm_b_en     (rm_b_en),
    .rm_b_we     (rm_b_we),
    .rm_b_addr   (rm_b_addr),
    .rm_b_wdata  (rm_b_wdata),
    .rm_b_rdata  (rm_b_rdata)
  );

  // WRITE QUEUE
  logic        writing;
  logic        wq_push;
  logic        wq_retire;
  logic        wq_valid;
  logic [7:0]  wq_addr;
  logic [31:0] wq_data;
  logic [3:0]  wq_mask;
  logic        wq_lost;

  assign writing = active && s2_locked;
  assign wq_push = writing && write_stream;

  rnc_route_write_queue u_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_dp_n),
    .push       (wq_push),
    .push_addr  (word),
    .push_lane  (lane),
    .push_byte  (s2_byte),
    .retire     (wq_retire),
    .head_valid (wq_valid),
    .head_addr  (wq_addr),
    .head_data  (wq_data),
    .head_mask  (wq_mask),
    .lost       (wq_lost)
  );

  // STREAM BUFFER PORT
  logic [31:0] replace_word;

  rnc_route_sb_port u_sb_port (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_chip_n   (rst_chip_n),
    .rst_dp_n     (rst_dp_n),
    .init_clear   (init_clear),
    .init_addr    (init_addr[7:0]),
    .init_done    (init_done),
    .read_req     (read_req),
    .read_addr    (read_addr),
    .write_stage  (write_stream),
    .wq_valid     (wq_valid),
    .wq_addr      (wq_addr),
    .wq_data      (wq_data),
    .wq_mask      (wq_mask),
    .wq_retire    (wq_retire),
    .replace_word (replace_word),
    .map_req      (map_req),
    .map_we       (map_we),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_wmask    (map_wmask),
    .map_gnt      (map_gnt),
    .map_rvalid   (map_rvalid),
    .map_rdata    (map_rdata),
    .hs_req       (hs_req),
    .hs_we        (hs_we),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_ok        (hs_ok),
    .hs_rdata     (hs_rdata),
    .sb_en        (sb_en),
    .sb_we        (sb_we),
    .sb_addr      (sb_addr),
    .sb_wdata     (sb_wdata),
    .sb_wmask     (sb_wmask),
    .sb_rdata     (sb_rdata)
  );

  // REPLACE BYTES
  logic [7:0] packet_byte;
  logic [7:0] control_byte;
  logic [7:0] stream_byte;

  always_ff @(posedge clk) begin
    packet_byte <= pkt_tx_byte;
    control_byte <= ctl_tx_byte;
  end

  assign stream_byte = replace_word[8*lane +: 8];

  // STAGE 3
  always_ff @(posedge clk) begin
    s3_pos <= s2_pos;
    if (use_stream) begin
      s3_byte <= stream_byte;
    end else if (use_packet) begin
      s3_byte <= packet_byte;
    end else if (use_control) begin
      s3_byte <= control_byte;
    end else if (use_idle) begin
      s3_byte <= 8'h00;
    end else begin
      s3_byte <= s2_byte;
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      s3_valid <= 1'b0;
      pkt_rx_valid <= 1'b0;
      ctl_rx_valid <= 1'b0;
      ev_sb_lost <= 1'b0;
    end else begin
      s3_valid <= writing;
      pkt_rx_valid <= writing && write_packet;
      ctl_rx_valid <= writing && write_control;
      ev_sb_lost <= wq_lost;
    end
  end

  always_ff @(posedge clk) begin
    pkt_rx_byte <= s2_byte;
    ctl_rx_byte <= s2_byte;
  end

endmodule
