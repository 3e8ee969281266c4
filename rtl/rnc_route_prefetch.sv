// Routing entry prefetch and decode, nine positions ahead of stage 2.
module rnc_route_prefetch #(
  parameter int CHANNELS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  s2_pos,
  input  logic        s2_locked,
  input  logic        active,
  input  logic [1:0]  tdm_fidx,
  input  logic        init_done,
  output logic        rm_a_en,
  output logic [9:0]  rm_a_addr,
  input  logic [31:0] rm_a_rdata,
  output logic        a_next_en,
  output logic [9:0]  a_next_addr,
  output logic        read_req,      // replace read, arbitrated this clock
  output logic [7:0]  read_addr,
  output logic        pkt_tx_req,
  output logic        ctl_tx_req,
  output logic        use_stream,    // decoded entry of the stage 2 position
  output logic        use_packet,
  output logic        use_control,
  output logic        use_idle,
  output logic        write_stream,
  output logic        write_packet,
  output logic        write_control,
  output logic [1:0]  lane,
  output logic [7:0]  word
);

  // Nine clocks cover the routing memory read with a register on each side,
  // the decode, and the stream buffer read with a register on each side.
  localparam logic [9:0] AHEAD = 10'd9;
  localparam logic [9:0] LAST_IN_FRAME = 10'd1023 - AHEAD + 10'd1;
  localparam logic [6:0] CHANNEL_LIMIT = 7'(CHANNELS);

  // FRAME INDEX
  logic [1:0] rfidx;
  logic [1:0] next_fidx;
  logic       wrap;

  // In bypass the next frame takes tdm_fidx + 2, the value that the frame
  // boundary loads, so a prefetch across the boundary agrees with it.
  assign next_fidx = active ? rfidx + 2'd1 : tdm_fidx + 2'd2;
  assign wrap = (s2_pos >= LAST_IN_FRAME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rfidx <= '0;
    end else if (s2_locked && (s2_pos == 10'd1023)) begin
      rfidx <= next_fidx;
    end
  end

  // PORT A
  assign a_next_en = s2_locked && init_done;
  assign a_next_addr = s2_pos + AHEAD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rm_a_en <= 1'b0;
      rm_a_addr <= '0;
    end else begin
      rm_a_en <= a_next_en;
      rm_a_addr <= a_next_addr;
    end
  end

  // POSITION TAGS
  logic [4:1] tag_valid;
  logic [4:1] tag_payload;
  logic [1:0] tag_fidx [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:1], a_next_en};
    end
  end

  always_ff @(posedge clk) begin
    tag_payload <= {tag_payload[3:1], (a_next_addr[9:3] != 7'd0)};
    tag_fidx[1] <= wrap ? next_fidx : rfidx;
    tag_fidx[2] <= tag_fidx[1];
    tag_fidx[3] <= tag_fidx[2];
    tag_fidx[4] <= tag_fidx[3];
  end

  // ENTRY TRANSPORT
  logic [11:0] entry;

  always_ff @(posedge clk) begin
    entry <= rm_a_rdata[11:0];
  end

  // DECODE
  logic       live;
  logic       channel_ok;
  logic       to_stream;
  logic       to_packet;
  logic       to_control;
  logic       is_replace;
  logic       is_drop;
  logic       is_write;
  logic [7:0] entry_word;
  logic       stream_replace;
  logic       shared;
  // Index 0 is four clocks before stage 2, index 4 is the stage 2 position.
  logic [4:0] replace_stream;
  logic [4:0] replace_packet;
  logic [4:0] replace_control;
  logic [4:0] idle_out;
  logic [4:0] store_stream;
  logic [4:0] store_packet;
  logic [4:0] store_control;
  logic       stream_read;
  logic [1:0] lane_pipe [0:4];
  logic [7:0] word_pipe [0:4];

  assign live = tag_valid[4] && tag_payload[4];
  assign channel_ok = ({1'b0, entry[9:4]} < CHANNEL_LIMIT);
  assign to_stream = live && (entry[3:2] == 2'd0) && channel_ok;
  assign to_packet = live && (entry[3:2] == 2'd1);
  assign to_control = live && (entry[3:2] == 2'd2);
  assign is_replace = (entry[1:0] == 2'd1);
  assign is_drop = (entry[1:0] == 2'd2);
  assign is_write = entry[1];
  assign entry_word = {tag_fidx[4], entry[9:4]};
  assign stream_replace = to_stream && is_replace;

  // Consecutive positions on one word share the first one's read.
  assign shared = replace_stream[0] && (word_pipe[0] == entry_word);

  // DECODED DELAY LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replace_stream <= '0;
      replace_packet <= '0;
      replace_control <= '0;
      idle_out <= '0;
      store_stream <= '0;
      store_packet <= '0;
      store_control <= '0;
      stream_read <= 1'b0;
    end else begin
      replace_stream <= {replace_stream[3:0], stream_replace};
      replace_packet <= {replace_packet[3:0], to_packet && is_replace};
      replace_control <= {replace_control[3:0], to_control && is_replace};
      idle_out <= {idle_out[3:0], (to_stream || to_packet || to_control) && is_drop};
      store_stream <= {store_stream[3:0], to_stream && is_write};
      store_packet <= {store_packet[3:0], to_packet && is_write};
      store_control <= {store_control[3:0], to_control && is_write};
      stream_read <= stream_replace && !shared;
    end
  end

  always_ff @(posedge clk) begin
    lane_pipe[0] <= entry[11:10];
    word_pipe[0] <= entry_word;
    for (int i = 1; i < 5; i++) begin
      lane_pipe[i] <= lane_pipe[i - 1];
      word_pipe[i] <= word_pipe[i - 1];
    end
  end

  // OUTPUTS
  assign read_req = stream_read;
  assign read_addr = word_pipe[0];
  assign pkt_tx_req = replace_packet[2];
  assign ctl_tx_req = replace_control[2];
  assign use_stream = replace_stream[4];
  assign use_packet = replace_packet[4];
  assign use_control = replace_control[4];
  assign use_idle = idle_out[4];
  assign write_stream = store_stream[4];
  assign write_packet = store_packet[4];
  assign write_control = store_control[4];
  assign lane = lane_pipe[4];
  assign word = word_pipe[4];

endmodule
