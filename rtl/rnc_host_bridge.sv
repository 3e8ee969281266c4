// Ring-clock side of the host access crossing and the request ports.
module rnc_host_bridge (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_chip_n,

  input  logic        request_toggle,
  input  logic        hold_we,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  input  logic        refuse_toggle,
  output logic        ack_toggle,
  output logic        result_ok,
  output logic [31:0] result_rdata,

  input  logic        dp_in_reset,
  output logic        refused_event,

  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  output logic        tb_we,
  output logic [5:0]  tb_addr,
  output logic [31:0] tb_wdata,
  input  logic [31:0] tb_rdata,

  output logic        hr_req_f,
  output logic        hr_we_f,
  output logic [9:0]  hr_addr_f,
  output logic [31:0] hr_wdata_f,
  input  logic        hr_ack_f,
  input  logic        hr_ok_f,
  input  logic [31:0] hr_rdata_f,
  output logic        hr_req_r,
  output logic        hr_we_r,
  output logic [9:0]  hr_addr_r,
  output logic [31:0] hr_wdata_r,
  input  logic        hr_ack_r,
  input  logic        hr_ok_r,
  input  logic [31:0] hr_rdata_r,

  output logic        hs_req_f,
  output logic        hs_we_f,
  output logic [7:0]  hs_addr_f,
  output logic [31:0] hs_wdata_f,
  input  logic        hs_ack_f,
  input  logic        hs_ok_f,
  input  logic [31:0] hs_rdata_f,
  output logic        hs_req_r,
  output logic        hs_we_r,
  output logic [7:0]  hs_addr_r,
  output logic [31:0] hs_wdata_r,
  input  logic        hs_ack_r,
  input  logic        hs_ok_r,
  input  logic [31:0] hs_rdata_r,

  output logic        hc_req_f,
  output logic        hc_we_f,
  output logic [7:0]  hc_addr_f,
  output logic [31:0] hc_wdata_f,
  input  logic        hc_ack_f,
  input  logic        hc_ok_f,
  input  logic [31:0] hc_rdata_f,
  output logic        hc_req_r,
  output logic        hc_we_r,
  output logic [7:0]  hc_addr_r,
  output logic [31:0] hc_wdata_r,
  input  logic        hc_ack_r,
  input  logic        hc_ok_r,
  input  logic [31:0] hc_rdata_r
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    MEMORY
  } state_t;

  // Memory select order, one bit per request port
  localparam int RMEM_F = 0;
  localparam int RMEM_R = 1;
  localparam int SBUF_F = 2;
  localparam int SBUF_R = 3;
  localparam int CBUF_F = 4;
  localparam int CBUF_R = 5;

  // CROSSING INPUTS
  logic request_sync;
  logic request_seen;
  logic refuse_sync;
  logic refuse_seen;

  rnc_sync #(.WIDTH(1), .RESET(1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_chip_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  rnc_sync #(.WIDTH(1), .RESET(1)) u_sync_refuse (
    .clk   (clk),
    .rst_n (rst_chip_n),
    .d     (refuse_toggle),
    .q     (refuse_sync)
  );

  // OPERATION
  state_t      state;
  logic        op_we;
  logic [15:0] op_addr;
  logic [31:0] op_wdata;
  logic [5:0]  select;  // outstanding memory request, one-hot

  // ADDRESS DECODE
  logic       in_registers;
  logic       in_table;
  logic [5:0] in_memory;

  assign in_registers = op_addr[15:8] == 8'h00;
  assign in_table     = op_addr[15:6] == 10'h004;

  assign in_memory[RMEM_F] = op_addr[15:10] == 6'h04;
  assign in_memory[RMEM_R] = op_addr[15:10] == 6'h05;
  assign in_memory[SBUF_F] = op_addr[15:8] == 8'h20;
  assign in_memory[SBUF_R] = op_addr[15:8] == 8'h21;
  assign in_memory[CBUF_F] = op_addr[15:8] == 8'h30;
  assign in_memory[CBUF_R] = op_addr[15:8] == 8'h31;

  // MEMORY ANSWER
  logic [5:0]  answer_ack;
  logic        answer;
  logic        answer_ok;
  logic [31:0] answer_rdata;

  assign answer_ack = select & {hc_ack_r, hc_ack_f, hs_ack_r, hs_ack_f, hr_ack_r, hr_ack_f};
  assign answer     = |answer_ack;

  always_comb begin
    answer_ok    = 1'b0;
    answer_rdata = '0;
    if (select[RMEM_F]) begin
      answer_ok    = hr_ok_f;
      answer_rdata = hr_rdata_f;
    end
    if (select[RMEM_R]) begin
      answer_ok    = hr_ok_r;
      answer_rdata = hr_rdata_r;
    end
    if (select[SBUF_F]) begin
      answer_ok    = hs_ok_f;
      answer_rdata = hs_rdata_f;
    end
    if (select[SBUF_R]) begin
      answer_ok    = hs_ok_r;
      answer_rdata = hs_rdata_r;
    end
    if (select[CBUF_F]) begin
      answer_ok    = hc_ok_f;
      answer_rdata = hc_rdata_f;
    end
    if (select[CBUF_R]) begin
      answer_ok    = hc_ok_r;
      answer_rdata = hc_rdata_r;
    end
  end

  // COMPLETION
  logic        finish;
  logic        finish_ok;
  logic [31:0] finish_rdata;
  logic        decode_refuse;
  logic        memory_abort;

  // Datapath memories are refused here during the datapath reset, and a
  // wait in progress is abandoned when it starts, because the units behind
  // them answer nothing while reset.
  assign decode_refuse = !in_registers && !in_table && (!(|in_memory) || dp_in_reset);
  assign memory_abort  = !answer && dp_in_reset;

  always_comb begin
    finish       = 1'b0;
    finish_ok    = 1'b0;
    finish_rdata = '0;
    case (state)
      DECODE: begin
        if (in_registers) begin
          finish       = 1'b1;
          finish_ok    = 1'b1;
          finish_rdata = reg_rdata;
        end else if (decode_refuse) begin
          finish = 1'b1;
        end
      end
      TABLE: begin
        finish       = 1'b1;
        finish_ok    = 1'b1;
        finish_rdata = tb_rdata;
      end
      MEMORY: begin
        if (answer) begin
          finish       = 1'b1;
          finish_ok    = answer_ok;
          finish_rdata = answer_rdata;
        end else if (memory_abort) begin
          finish = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      state      <= IDLE;
      select     <= '0;
      tb_we      <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      tb_we <= 1'b0;

      case (state)
        IDLE: begin
          if (request_sync != request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (finish) begin
            state <= IDLE;
          end else if (in_table) begin
            tb_we <= op_we;
            state <= TABLE;
          end else begin
            select <= in_memory;
            state  <= MEMORY;
          end
        end
        TABLE: begin
          state <= IDLE;
        end
        MEMORY: begin
          if (finish) begin
            select <= '0;
            state  <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (finish) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // OPERATION REGISTER
  logic operation_load;
  logic operation_clk;

  assign operation_load = (state == IDLE) && (request_sync != request_seen);

  rnc_clock_gate u_operation_gate (
    .clk     (clk),
    .en      (operation_load),
    .test_en (scan_en),
    .gclk    (operation_clk)
  );

  always_ff @(posedge operation_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      request_seen <= 1'b0;
      op_we        <= 1'b0;
      op_addr      <= '0;
      op_wdata     <= '0;
    end else begin
      // The hold register has been stable since before the first
      // synchronizer flop took the toggle, so it is sampled directly.
      request_seen <= request_sync;
      op_we        <= hold_we;
      op_addr      <= hold_addr;
      op_wdata     <= hold_wdata;
    end
  end

  // RESULT
  // The acknowledge toggle stays on the free clock as the launch flop of
  // its synchronizer.
  logic result_clk;

  rnc_clock_gate u_result_gate (
    .clk     (clk),
    .en      (finish),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      result_ok    <= 1'b0;
      result_rdata <= '0;
    end else begin
      result_ok    <= finish_ok;
      result_rdata <= op_we ? 32'd0 : finish_rdata;
    end
  end

  // REFUSAL EVENT
  // A refusal of the SPI side that meets one of the bridge in the same
  // clock is taken one clock later, so both are counted.
  logic bridge_refused;
  logic spi_refused;

  assign bridge_refused = finish && !finish_ok;
  assign spi_refused    = refuse_sync != refuse_seen;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      refuse_seen   <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      if (!bridge_refused) begin
        refuse_seen <= refuse_sync;
      end
      refused_event <= bridge_refused || spi_refused;
    end
  end

  // REQUEST PORTS
  assign reg_we    = state == DECODE && in_registers && op_we;
  assign reg_addr  = op_addr[7:0];
  assign reg_wdata = op_wdata;

  assign tb_addr  = op_addr[5:0];
  assign tb_wdata = op_wdata;

  assign hr_req_f   = select[RMEM_F];
  assign hr_we_f    = op_we;
  assign hr_addr_f  = op_addr[9:0];
  assign hr_wdata_f = op_wdata;
  assign hr_req_r   = select[RMEM_R];
  assign hr_we_r    = op_we;
  assign hr_addr_r  = op_addr[9:0];
  assign hr_wdata_r = op_wdata;

  assign hs_req_f   = select[SBUF_F];
  assign hs_we_f    = op_we;
  assign hs_addr_f  = op_addr[7:0];
  assign hs_wdata_f = op_wdata;
  assign hs_req_r   = select[SBUF_R];
  assign hs_we_r    = op_we;
  assign hs_addr_r  = op_addr[7:0];
  assign hs_wdata_r = op_wdata;

  assign hc_req_f   = select[CBUF_F];
  assign hc_we_f    = op_we;
  assign hc_addr_f  = op_addr[7:0];
  assign hc_wdata_f = op_wdata;
  assign hc_req_r   = select[CBUF_R];
  assign hc_we_r    = op_we;
  assign hc_addr_r  = op_addr[7:0];
  assign hc_wdata_r = op_wdata;

endmodule
