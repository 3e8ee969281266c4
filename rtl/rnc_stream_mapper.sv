// Streaming mapper between the four TDM ports and the stream buffers.
module rnc_stream_mapper #(
  parameter int CHANNELS = 48
) (
  input  logic        clk,
  input  logic        rst_chip_n,
  input  logic        rst_dp_n,
  input  logic        scan_en,
  input  logic [2:0]  div_cnt,
  input  logic [3:0]  tdm_din,
  input  logic        tb_we,
  input  logic [5:0]  tb_addr,
  input  logic [31:0] tb_wdata,
  output logic [31:0] tb_rdata,
  output logic        map_req_f,
  output logic        map_we_f,
  output logic [7:0]  map_addr_f,
  output logic [31:0] map_wdata_f,
  output logic [31:0] map_wmask_f,
  input  logic        map_gnt_f,
  input  logic        map_rvalid_f,
  input  logic [31:0] map_rdata_f,
  output logic        map_req_r,
  output logic        map_we_r,
  output logic [7:0]  map_addr_r,
  output logic [31:0] map_wdata_r,
  output logic [31:0] map_wmask_r,
  input  logic        map_gnt_r,
  input  logic        map_rvalid_r,
  input  logic [31:0] map_rdata_r,
  output logic [3:0]  tdm_dout,
  output logic        tdm_fsync,
  output logic [1:0]  tdm_fidx,
  output logic        ev_tdm_miss
);

  // TDM FRAME TIMING
  // bit_index is the bit on the output pins. Reset places the counter on
  // the last bit of frame 0, so the first full frame has index 1.
  logic       bclk_rise;
  logic       bclk_fall;
  logic [6:0] bit_index;
  logic [5:0] phase;
  logic [3:0] slot;
  logic       slot_end;
  logic       slot_decide;
  logic       capture;
  logic       flush;
  logic [1:0] next_slot_fidx;
  logic [1:0] sink_fidx;

  assign bclk_rise = (div_cnt == 3'd3);
  assign bclk_fall = (div_cnt == 3'd7);
  assign phase = {bit_index[2:0], div_cnt};
  assign slot = bit_index[6:3];
  assign slot_end = (phase == 6'd63);
  assign slot_decide = (phase == 6'd0);
  assign capture = (phase == 6'd60);
  assign flush = (phase == 6'd61);
  assign next_slot_fidx = (slot == 4'd15) ? tdm_fidx + 2'd1 : tdm_fidx;
  // Sinks play the word of the frame before: the ring may still write index n until the TDM frame n starts.
  assign sink_fidx = next_slot_fidx - 2'd1;

  logic frame_clk;

  rnc_clock_gate u_frame_gate (
    .clk     (clk),
    .en      (bclk_fall),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      bit_index <= 7'd127;
      tdm_fidx <= 2'd0;
    end else begin
      bit_index <= bit_index + 7'd1;
      if (bit_index == 7'd127) begin
        tdm_fidx <= tdm_fidx + 2'd1;
      end
    end
  end

  // CONNECTION TABLE
  logic [5:0]  scan_index;
  logic [10:0] scan_entry;

  rnc_stream_table #(
    .CHANNELS (CHANNELS)
  ) u_table (
    .clk        (clk),
    .rst_n      (rst_chip_n),
    .scan_en    (scan_en),
    .tb_we      (tb_we),
    .tb_addr    (tb_addr),
    .tb_wdata   (tb_wdata),
    .tb_rdata   (tb_rdata),
    .scan_index (scan_index),
    .scan_entry (scan_entry)
  );

  // LOOKUP
  // The scan in slot s serves slot s + 2, so sink reads for slot s + 1 can
  // be made during all of slot s.
  logic [3:0][9:0] cur_source;
  logic [3:0]      next_source_continues;
  logic [3:0][9:0] next_sink;
  logic [3:0]      next_sink_continues;

  rnc_stream_lookup u_lookup (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_n                 (rst_dp_n),
    .phase                 (phase),
    .target_slot           (slot + 4'd2),
    .scan_index            (scan_index),
    .scan_entry            (scan_entry),
    .cur_source            (cur_source),
    .next_source_continues (next_source_continues),
    .next_sink             (next_sink),
    .next_sink_continues   (next_sink_continues)
  );

  // TDM INPUT
  logic [3:0][7:0] input_shift;
  logic            input_clk;

  rnc_clock_gate u_input_gate (
    .clk     (clk),
    .en      (bclk_rise),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      input_shift <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        input_shift[p] <= {input_shift[p][6:0], tdm_din[p]};
      end
    end
  end

  // SOURCE ASSEMBLY
  // Bytes of one channel collect in a port's word until the next slot
  // belongs to another word, then the word is written with its lane mask.
  // The word register doubles as the write request, so a write still
  // pending at the port's next capture is skipped and counted as a miss.
  // A byte goes into its lane through fixed slices. A part-select at a
  // variable offset becomes a negative-offset select in the written netlist,
  // which some simulators read as zero for every lane but 0.
  logic [3:0][31:0] assembly_data;
  logic [3:0][3:0]  assembly_mask;
  logic [3:0][7:0]  assembly_addr;
  logic [3:0]       assembly_dir;
  logic [3:0]       assembly_open;
  logic [3:0]       flush_due;
  logic [3:0]       write_pending;
  logic [3:0]       write_granted_f;
  logic [3:0]       write_granted_r;
  logic [3:0]       source_miss;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      source_miss[p] = capture && write_pending[p] && !write_granted_f[p] && !write_granted_r[p];
    end
  end

  logic             assembly_clk;

  rnc_clock_gate u_assembly_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      assembly_data <= '0;
      assembly_mask <= '0;
      assembly_addr <= '0;
      assembly_dir <= '0;
      assembly_open <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (cur_source[p][9]) begin
          if (assembly_open[p]) begin
            for (int lane = 0; lane < 4; lane++) begin
              if (cur_source[p][7:6] == 2'(lane)) begin
                assembly_data[p][8*lane +: 8] <= input_shift[p];
              end
            end
            assembly_mask[p][cur_source[p][7:6]] <= 1'b1;
          end else begin
            assembly_data[p] <= 32'(input_shift[p]) << (8 * cur_source[p][7:6]);
            assembly_mask[p] <= 4'b0001 << cur_source[p][7:6];
            assembly_addr[p] <= {tdm_fidx, cur_source[p][5:0]};
            assembly_dir[p] <= cur_source[p][8];
          end
          assembly_open[p] <= next_source_continues[p];
        end else begin
          assembly_open[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      flush_due <= '0;
      write_pending <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (write_granted_f[p] || write_granted_r[p]) begin
          write_pending[p] <= 1'b0;
        end

        if (capture) begin
          write_pending[p] <= 1'b0;
          if (cur_source[p][9]) begin
            flush_due[p] <= !next_source_continues[p];
          end
        end

        if (flush && flush_due[p]) begin
          write_pending[p] <= 1'b1;
          flush_due[p] <= 1'b0;
        end
      end
    end
  end

  // SINK WORDS
  // A port's word is read during the slot before the first slot that uses
  // it and is reused while the channel continues. The read is dropped at
  // the slot end, and late data is told apart by a tag that toggles then.
  logic [3:0][31:0] sink_word;
  logic [3:0]       sink_word_ok;
  logic [3:0]       read_pending;
  logic [3:0]       read_wait;
  logic [3:0]       read_tag;
  logic [3:0][7:0]  read_addr;
  logic [3:0]       read_dir;
  logic [3:0]       read_granted_f;
  logic [3:0]       read_granted_r;
  logic             return_valid_f;
  logic [1:0]       return_port_f;
  logic             return_tag_f;
  logic             return_valid_r;
  logic [1:0]       return_port_r;
  logic             return_tag_r;
  logic [3:0]       sink_miss;
  logic [3:0][7:0]  sink_byte;
  logic [3:0]       sink_take_f;
  logic [3:0]       sink_take_r;
  logic [3:0]       sink_decide;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sink_miss[p] = slot_end && next_sink[p][9] && !sink_word_ok[p];
      if (next_sink[p][9] && sink_word_ok[p]) begin
        sink_byte[p] = sink_word[p][8*next_sink[p][7:6] +: 8];
      end else begin
        sink_byte[p] = 8'h00;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sink_take_f[p] = return_valid_f && (return_port_f == 2'(p)) && (return_tag_f == read_tag[p])
                       && read_wait[p] && !read_dir[p] && !slot_end;
      sink_take_r[p] = return_valid_r && (return_port_r == 2'(p)) && (return_tag_r == read_tag[p])
                       && read_wait[p] && read_dir[p] && !slot_end;
      sink_decide[p] = slot_decide && !(next_sink_continues[p] && sink_word_ok[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      sink_word_ok <= '0;
      read_pending <= '0;
      read_wait <= '0;
      read_tag <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (read_granted_f[p] || read_granted_r[p]) begin
          read_pending[p] <= 1'b0;
          read_wait[p] <= 1'b1;
        end

        if (sink_take_f[p]) begin
          sink_word_ok[p] <= 1'b1;
          read_wait[p] <= 1'b0;
        end
        if (sink_take_r[p]) begin
          sink_word_ok[p] <= 1'b1;
          read_wait[p] <= 1'b0;
        end

        if (slot_end) begin
          read_pending[p] <= 1'b0;
          read_wait[p] <= 1'b0;
          read_tag[p] <= !read_tag[p];
        end

        if (sink_decide[p]) begin
          sink_word_ok[p] <= 1'b0;
          read_pending[p] <= next_sink[p][9];
        end
      end
    end
  end

  // One sink word and one read request gate for each port.
  for (genvar p = 0; p < 4; p++) begin : g_sink
    logic        sink_load;
    logic        sink_clk;
    logic [31:0] word;
    logic        read_clk;
    logic [7:0]  addr;
    logic        dir;

    assign sink_load = sink_take_f[p] || sink_take_r[p];

    rnc_clock_gate u_sink_gate (
      .clk     (clk),
      .en      (sink_load),
      .test_en (scan_en),
      .gclk    (sink_clk)
    );

    always_ff @(posedge sink_clk or negedge rst_dp_n) begin
      if (!rst_dp_n) begin
        word <= '0;
      end else begin
        word <= sink_take_r[p] ? map_rdata_r : map_rdata_f;
      end
    end

    rnc_clock_gate u_read_gate (
      .clk     (clk),
      .en      (sink_decide[p]),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_dp_n) begin
      if (!rst_dp_n) begin
        addr <= '0;
        dir <= '0;
      end else begin
        addr <= {sink_fidx, next_sink[p][5:0]};
        dir <= next_sink[p][8];
      end
    end

    assign sink_word[p] = word;
    assign read_addr[p] = addr;
    assign read_dir[p] = dir;
  end

  // TDM OUTPUT
  logic [3:0][7:0] output_shift;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      output_shift <= '0;
    end else if (bclk_fall) begin
      for (int p = 0; p < 4; p++) begin
        if (slot_end) begin
          output_shift[p] <= {sink_byte[p][6:0], 1'b0};
        end else begin
          output_shift[p] <= {output_shift[p][6:0], 1'b0};
        end
      end
    end
  end

  // OUTPUT CLEAR
  // A datapath reset clears the output flops in their data, only at the edge
  // where tdm_bclk falls. out_rst_q holds rst_dp_n from the last such edge,
  // and the outputs load zero while either is low, which keeps them low up to
  // the first edge after the release. Only chip reset reaches their reset
  // pins.
  logic out_rst_q;
  logic out_clear;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      out_rst_q <= 1'b0;
    end else if (bclk_fall) begin
      out_rst_q <= rst_dp_n;
    end
  end

  assign out_clear = !rst_dp_n || !out_rst_q;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      tdm_dout <= '0;
      tdm_fsync <= 1'b0;
    end else if (bclk_fall && out_clear) begin
      tdm_dout <= '0;
      tdm_fsync <= 1'b0;
    end else if (bclk_fall) begin
      tdm_fsync <= (bit_index == 7'd127);
      for (int p = 0; p < 4; p++) begin
        if (slot_end) begin
          tdm_dout[p] <= sink_byte[p][7];
        end else begin
          tdm_dout[p] <= output_shift[p][7];
        end
      end
    end
  end

  // BUFFER REQUESTS
  rnc_stream_request u_request_f (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_dp_n),
    .read_pending  (read_pending & ~read_dir),
    .read_addr     (read_addr),
    .read_tag      (read_tag),
    .write_pending (write_pending & ~assembly_dir),
    .write_addr    (assembly_addr),
    .write_data    (assembly_data),
    .write_mask    (assembly_mask),
    .map_req       (map_req_f),
    .map_we        (map_we_f),
    .map_addr      (map_addr_f),
    .map_wdata     (map_wdata_f),
    .map_wmask     (map_wmask_f),
    .map_gnt       (map_gnt_f),
    .map_rvalid    (map_rvalid_f),
    .read_granted  (read_granted_f),
    .write_granted (write_granted_f),
    .return_valid  (return_valid_f),
    .return_port   (return_port_f),
    .return_tag    (return_tag_f)
  );

  rnc_stream_request u_request_r (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_dp_n),
    .read_pending  (read_pending & read_dir),
    .read_addr     (read_addr),
    .read_tag      (read_tag),
    .write_pending (write_pending & assembly_dir),
    .write_addr    (assembly_addr),
    .write_data    (assembly_data),
    .write_mask    (assembly_mask),
    .map_req       (map_req_r),
    .map_we        (map_we_r),
    .map_addr      (map_addr_r),
    .map_wdata     (map_wdata_r),
    .map_wmask     (map_wmask_r),
    .map_gnt       (map_gnt_r),
    .map_rvalid    (map_rvalid_r),
    .read_granted  (read_granted_r),
    .write_granted (write_granted_r),
    .return_valid  (return_valid_r),
    .return_port   (return_port_r),
    .return_tag    (return_tag_r)
  );

  // MISS EVENTS
  // Up to four misses can fall in one clock; they are queued and sent one
  // pulse per clock so that the counter sees every one.
  logic [3:0] miss_queue;
  logic [2:0] miss_count;

  always_comb begin
    miss_count = '0;
    for (int p = 0; p < 4; p++) begin
      miss_count = miss_count + 3'(source_miss[p]) + 3'(sink_miss[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      miss_queue <= '0;
      ev_tdm_miss <= 1'b0;
    end else begin
      miss_queue <= miss_queue + 4'(miss_count) - 4'(miss_queue != 4'd0);
      ev_tdm_miss <= (miss_queue != 4'd0);
    end
  end

endmodule
