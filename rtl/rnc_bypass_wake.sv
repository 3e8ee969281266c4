// Frame-level bypass for both directions, loopback select and wake detection.
module rnc_bypass_wake (
  input  logic       clk,
  input  logic       rst_chip_n,
  input  logic       rst_dp_n,
  input  logic       us_sd,
  input  logic       ds_sd,
  input  logic       locked_f,
  input  logic       locked_r,
  input  logic [9:0] pos_f,
  input  logic [9:0] pos_r,
  input  logic       init_done,
  input  logic [1:0] role,
  input  logic       force_bypass_f,
  input  logic       force_bypass_r,
  input  logic       sleep,
  output logic       bypass_f,
  output logic       bypass_r,
  output logic       loopback,
  output logic       master,
  output logic       us_sd_s,
  output logic       ds_sd_s,
  output logic       wake_out
);

  logic hold_f;
  logic hold_r;
  logic us_sd_q;
  logic ds_sd_q;

  // SIGNAL DETECT
  // No reset on these synchronizers, so a chip reset leaves signal detect intact.
  rnc_sync #(
    .WIDTH (2),
    .RESET (1'b0)
  ) u_sd_sync (
    .clk   (clk),
    .rst_n (rst_chip_n),
    .d     ({ds_sd, us_sd}),
    .q     ({ds_sd_s, us_sd_s})
  );

  // LOOPBACK
  // No reset: a chip reset of the last node must not open the ring.
  always_ff @(posedge clk) begin
    loopback <= (role == 2'd1) || !ds_sd_s;
  end

  // ROLE
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      master <= 1'b0;
    end else begin
      master <= (role == 2'd2);
    end
  end

  // BYPASS SELECT
  // Entered at once, left only at position 0 of a locked frame.
  assign hold_f = force_bypass_f || sleep || !locked_f || !init_done;
  assign hold_r = force_bypass_r || sleep || !locked_r || !init_done;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      bypass_f <= 1'b1;
    end else if (hold_f) begin
      bypass_f <= 1'b1;
    end else if (pos_f == 10'd0) begin
      bypass_f <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      bypass_r <= 1'b1;
    end else if (hold_r) begin
      bypass_r <= 1'b1;
    end else if (pos_r == 10'd0) begin
      bypass_r <= 1'b0;
    end
  end

  // WAKE
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      us_sd_q  <= 1'b0;
      ds_sd_q  <= 1'b0;
      wake_out <= 1'b0;
    end else begin
      us_sd_q <= us_sd_s;
      ds_sd_q <= ds_sd_s;
      if (!sleep) begin
        wake_out <= 1'b0;
      end else if ((us_sd_s && !us_sd_q) || (ds_sd_s && !ds_sd_q)) begin
        wake_out <= 1'b1;
      end
    end
  end

endmodule
