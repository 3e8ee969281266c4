// Host configuration, status and interrupt registers.
module rnc_host_regs (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_chip_n,

  input  logic              reg_we,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,

  input  logic              init_done,
  input  logic              locked_f,
  input  logic              locked_r,
  input  logic              bypass_f,
  input  logic              bypass_r,
  input  logic              loopback,
  input  logic              master,
  input  logic              us_sd_s,
  input  logic              ds_sd_s,
  input  logic              tx_busy_f,
  input  logic              tx_busy_r,
  input  logic [3:0]        rx_count_f,
  input  logic [3:0]        rx_count_r,
  input  logic              dp_in_reset,

  input  logic [20:0]       event_q,
  input  logic [20:0][15:0] count,
  output logic [20:0]       count_clear,

  output logic              dp_reset,
  output logic [1:0]        role,
  output logic              force_bypass_f,
  output logic              force_bypass_r,
  output logic              sleep,
  output logic [15:0]       node_addr,
  output logic [47:0]       mac_addr,
  output logic              promisc,
  output logic              tx_dir,
  output logic              send_f,
  output logic              send_r,
  output logic              rx_release_f,
  output logic              rx_release_r,
  output logic              irq_n,

  output logic              init_done_q,
  output logic              dp_in_reset_q
);

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CTRL       = 8'h01;
  localparam logic [7:0]  ADDR_STATUS     = 8'h02;
  localparam logic [7:0]  ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0]  ADDR_IRQ_MASK   = 8'h04;
  localparam logic [7:0]  ADDR_NODE_ADDR  = 8'h05;
  localparam logic [7:0]  ADDR_MAC_LO     = 8'h06;
  localparam logic [7:0]  ADDR_MAC_HI     = 8'h07;
  localparam logic [7:0]  ADDR_CTL_CMD    = 8'h08;
  localparam logic [7:0]  ADDR_COUNT      = 8'h10;
  localparam logic [31:0] CHIP_ID         = 32'h524E_4301;

  // STATUS INPUTS
  logic [17:0] status_q;  // STATUS bits 19:1 less the unused bit 11
  logic        init_done_prev;
  logic        locked_f_prev;
  logic        locked_r_prev;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      status_q       <= '0;
      init_done_q    <= 1'b0;
      dp_in_reset_q  <= 1'b0;
      init_done_prev <= 1'b0;
      locked_f_prev  <= 1'b0;
      locked_r_prev  <= 1'b0;
    end else begin
      status_q       <= {rx_count_r, rx_count_f, tx_busy_r, tx_busy_f, ds_sd_s, us_sd_s,
                         master, loopback, bypass_r, bypass_f, locked_r, locked_f};
      init_done_q    <= init_done;
      dp_in_reset_q  <= dp_in_reset;
      init_done_prev <= init_done_q;
      locked_f_prev  <= status_q[0];
      locked_r_prev  <= status_q[1];
    end
  end

  // WRITE STROBES
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_mask;
  logic write_node_addr;
  logic write_mac_lo;
  logic write_mac_hi;
  logic write_ctl_cmd;

  assign write_ctrl       = reg_we && reg_addr == ADDR_CTRL;
  assign write_irq_status = reg_we && reg_addr == ADDR_IRQ_STATUS;
  assign write_irq_mask   = reg_we && reg_addr == ADDR_IRQ_MASK;
  assign write_node_addr  = reg_we && reg_addr == ADDR_NODE_ADDR;
  assign write_mac_lo     = reg_we && reg_addr == ADDR_MAC_LO;
  assign write_mac_hi     = reg_we && reg_addr == ADDR_MAC_HI;
  assign write_ctl_cmd    = reg_we && reg_addr == ADDR_CTL_CMD;

  always_comb begin
    for (int i = 0; i < 21; i++) begin
      count_clear[i] = reg_we && reg_addr == ADDR_COUNT + 8'(i);
    end
  end

  // CONFIGURATION
  logic control_clk;
  logic node_addr_clk;
  logic mac_lo_clk;
  logic mac_hi_clk;
  logic [31:0] mac_lo;
  logic [15:0] mac_hi;

  rnc_clock_gate u_control_gate (
    .clk     (clk),
    .en      (write_ctrl),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  rnc_clock_gate u_node_addr_gate (
    .clk     (clk),
    .en      (write_node_addr),
    .test_en (scan_en),
    .gclk    (node_addr_clk)
  );

  // One gate for each half, so that neither half needs a hold path.
  rnc_clock_gate u_mac_lo_gate (
    .clk     (clk),
    .en      (write_mac_lo),
    .test_en (scan_en),
    .gclk    (mac_lo_clk)
  );

  rnc_clock_gate u_mac_hi_gate (
    .clk     (clk),
    .en      (write_mac_hi),
    .test_en (scan_en),
    .gclk    (mac_hi_clk)
  );

  always_ff @(posedge control_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      role           <= '0;
      dp_reset       <= 1'b0;
      force_bypass_f <= 1'b0;
      force_bypass_r <= 1'b0;
      sleep          <= 1'b0;
      promisc        <= 1'b0;
      tx_dir         <= 1'b0;
    end else begin
      role           <= reg_wdata[1:0];
      dp_reset       <= reg_wdata[2];
      force_bypass_f <= reg_wdata[3];
      force_bypass_r <= reg_wdata[4];
      sleep          <= reg_wdata[5];
      promisc        <= reg_wdata[8];
      tx_dir         <= reg_wdata[9];
    end
  end

  always_ff @(posedge node_addr_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      node_addr <= '0;
    end else begin
      node_addr <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge mac_lo_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      mac_lo <= '0;
    end else begin
      mac_lo <= reg_wdata;
    end
  end

  always_ff @(posedge mac_hi_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      mac_hi <= '0;
    end else begin
      mac_hi <= reg_wdata[15:0];
    end
  end

  assign mac_addr = {mac_hi, mac_lo};

  // COMMAND STROBES
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      send_f       <= 1'b0;
      send_r       <= 1'b0;
      rx_release_f <= 1'b0;
      rx_release_r <= 1'b0;
    end else begin
      send_f       <= write_ctl_cmd && reg_wdata[0];
      send_r       <= write_ctl_cmd && reg_wdata[1];
      rx_release_f <= write_ctl_cmd && reg_wdata[2];
      rx_release_r <= write_ctl_cmd && reg_wdata[3];
    end
  end

  // INTERRUPT
  logic [7:0] irq_status;
  logic [7:0] irq_mask;
  logic [7:0] irq_set;

  assign irq_set[0] = status_q[0] != locked_f_prev;
  assign irq_set[1] = status_q[1] != locked_r_prev;
  assign irq_set[2] = event_q[9] || event_q[10];
  assign irq_set[3] = event_q[16];
  assign irq_set[4] = event_q[18];
  assign irq_set[5] = event_q[19];
  assign irq_set[6] = init_done_q && !init_done_prev;
  // Error events only: frame and packet events arrive every frame.
  assign irq_set[7] = |(event_q & 21'h12_79FC);

  // An event in the clock of a write-one-to-clear keeps its bit set.
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      irq_status <= '0;
      irq_n      <= 1'b1;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~reg_wdata[7:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq_n <= !(|(irq_status & irq_mask));
    end
  end

  logic irq_mask_clk;

  rnc_clock_gate u_irq_mask_gate (
    .clk     (clk),
    .en      (write_irq_mask),
    .test_en (scan_en),
    .gclk    (irq_mask_clk)
  );

  always_ff @(posedge irq_mask_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      irq_mask <= '0;
    end else begin
      irq_mask <= reg_wdata[7:0];
    end
  end

  // READ
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:         reg_rdata = CHIP_ID;
      ADDR_CTRL:       reg_rdata = {22'd0, tx_dir, promisc, 2'd0, sleep, force_bypass_r,
                                    force_bypass_f, dp_reset, role};
      ADDR_STATUS:     reg_rdata = {11'd0, dp_in_reset_q, status_q[17:10], 1'b0, status_q[9:0],
                                    init_done_q};
      ADDR_IRQ_STATUS: reg_rdata = {24'd0, irq_status};
      ADDR_IRQ_MASK:   reg_rdata = {24'd0, irq_mask};
      ADDR_NODE_ADDR:  reg_rdata = {16'd0, node_addr};
      ADDR_MAC_LO:     reg_rdata = mac_addr[31:0];
      ADDR_MAC_HI:     reg_rdata = {16'd0, mac_addr[47:32]};
      default: begin
        for (int i = 0; i < 21; i++) begin
          if (reg_addr == ADDR_COUNT + 8'(i)) begin
            reg_rdata = {16'd0, count[i]};
          end
        end
      end
    endcase
  end

endmodule
