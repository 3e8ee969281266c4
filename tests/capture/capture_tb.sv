// Capture cycles at the tester's timing, checking when each test output may change.
`timescale 1ns/1ps
module capture_tb;

  localparam int OUTPUTS = 30;

  // TESTER TIMING
  // Shift edges are 50 ns apart and the tester changes inputs 10 ns after
  // each and strobes 10 ns before the next. In capture it changes inputs
  // 2 ns after the edge and strobes 2 ns before it.
  localparam realtime SHIFT_NS          = 50.0;
  localparam realtime SHIFT_INPUT_NS    = 10.0;
  localparam realtime SHIFT_STROBE_NS   = 40.0;
  localparam realtime CAPTURE_INPUT_NS  = 2.0;
  localparam realtime CAPTURE_STROBE_NS = 2.0;
  localparam realtime CAPTURE_HIGH_NS   = 5.0;
  localparam realtime REQUIRED_NS       = 48.0;    // the capture constraints' five periods less the output delay
  localparam realtime PROBE_NS          = 20.0;

  // PINS
  logic       ring_clk;
  logic [7:0] us_rxd;
  logic       us_sd;
  logic [7:0] us_txd;
  logic       us_tx_clk;
  logic [7:0] ds_rxd;
  logic       ds_sd;
  logic [7:0] ds_txd;
  logic       ds_tx_clk;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       irq_n;
  logic       rst_n;
  logic       wake_out;
  logic       tdm_bclk;
  logic       tdm_fsync;
  logic [3:0] tdm_din;
  logic [3:0] tdm_dout;
  logic       mii_tx_clk;
  logic [3:0] mii_txd;
  logic       mii_tx_en;
  logic       mii_tx_er;
  logic       mii_rx_clk;
  logic [3:0] mii_rxd;
  logic       mii_rx_dv;
  logic       mii_rx_er;
  logic       test_mode;
  logic       scan_en;

  easelo_rnc dut (.*);

  // TEST OUTPUTS
  // The ports of test_outputs in the test constraints.
  logic [OUTPUTS-1:0] outputs;

  assign outputs = {us_txd, ds_txd, spi_miso, irq_n, wake_out, tdm_fsync, tdm_dout, mii_rxd, mii_rx_dv, mii_rx_er};

  function automatic string output_name(int index);
    if (index >= 22) return $sformatf("us_txd[%0d]", index - 22);
    if (index >= 14) return $sformatf("ds_txd[%0d]", index - 14);
    if (index == 13) return "spi_miso";
    if (index == 12) return "irq_n";
    if (index == 11) return "wake_out";
    if (index == 10) return "tdm_fsync";
    if (index >= 6) return $sformatf("tdm_dout[%0d]", index - 6);
    if (index >= 2) return $sformatf("mii_rxd[%0d]", index - 2);
    if (index == 1) return "mii_rx_dv";
    return "mii_rx_er";
  endfunction

  // SETTINGS
  // The shift clocks ahead of each capture must exceed the longest chain, so
  // that every chain flop holds scan data at the capture edge.
  int      captures;
  int      shift_clocks;
  realtime second_pulse_ns;

  initial begin
    if (!$value$plusargs("captures=%d", captures)) captures = 64;
    if (!$value$plusargs("shift_clocks=%d", shift_clocks)) shift_clocks = 1000;
    if (!$value$plusargs("second_pulse_ns=%f", second_pulse_ns)) second_pulse_ns = 0.0;
  end

  // INPUTS
  // rst_n stays high and test_mode set. Every other input takes random
  // values, the scan inputs included.
  task automatic drive_inputs();
    us_rxd    = $urandom;
    us_sd     = $urandom;
    ds_rxd    = $urandom;
    ds_sd     = $urandom;
    spi_sck   = $urandom;
    spi_cs_n  = $urandom;
    spi_mosi  = $urandom;
    tdm_din   = $urandom;
    mii_txd   = $urandom;
    mii_tx_en = $urandom;
    mii_tx_er = $urandom;
  endtask

  // EDGE CHECK
  // Every change of a test output must fall in the time step of a rising
  // ring_clk edge.
  realtime            last_rise = -1.0;
  bit                 in_window = 1'b0;
  bit                 watching = 1'b0;
  logic [OUTPUTS-1:0] outputs_seen;
  int                 off_edge = 0;
  int                 off_edge_window = 0;

  always @(posedge ring_clk) begin
    last_rise = $realtime;
  end

  always @(outputs) begin
    if (watching && $realtime != last_rise) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (outputs[i] !== outputs_seen[i]) begin
          off_edge++;
          if (in_window) begin
            off_edge_window++;
          end
          if (off_edge <= 10) begin
            $display("CAPTURE miss %s changed at %0.3f ns, %0.3f ns after the last rising edge%s", output_name(i),
                     $realtime, $realtime - last_rise, in_window ? ", inside the capture window" : "");
          end
        end
      end
    end
    outputs_seen = outputs;
  end

  // HELD VALUE CHECK
  // What the capture edge put on the outputs must still be there at the
  // strobe of the first shift cycle and at the time the constraints allow.
  logic [OUTPUTS-1:0] before_capture;
  logic [OUTPUTS-1:0] after_capture;
  int                 held_misses = 0;
  int                 changed_at_edge = 0;
  int                 changes [OUTPUTS];

  task automatic compare_held(realtime offset);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (outputs[i] !== after_capture[i]) begin
        held_misses++;
        if (held_misses <= 10) begin
          $display("CAPTURE miss %s is %b at %0.1f ns after the capture edge, %b just after it", output_name(i),
                   outputs[i], offset, after_capture[i]);
        end
      end
    end
  endtask

  // SEQUENCE
  task automatic shift_clock();
    ring_clk = 1'b1;
    #(SHIFT_INPUT_NS);
    drive_inputs();
    #(SHIFT_NS / 2 - SHIFT_INPUT_NS);
    ring_clk = 1'b0;
    #(SHIFT_NS / 2);
  endtask

  // The last shift edge is followed by scan_en low at the shift input time,
  // the capture pulse 50 ns after that edge, scan_en high 2 ns after the
  // capture edge and the first shift edge 50 ns after the capture edge.
  task automatic capture_cycle();
    ring_clk = 1'b1;
    #(SHIFT_INPUT_NS);
    drive_inputs();
    scan_en = 1'b0;
    #(SHIFT_NS / 2 - SHIFT_INPUT_NS);
    ring_clk = 1'b0;
    #(SHIFT_NS / 2 - CAPTURE_STROBE_NS);
    before_capture = outputs;
    #(CAPTURE_STROBE_NS);

    ring_clk = 1'b1;
    in_window = 1'b1;
    #(CAPTURE_INPUT_NS / 2);
    after_capture = outputs;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (after_capture[i] !== before_capture[i]) begin
        changed_at_edge++;
        changes[i]++;
      end
    end
    #(CAPTURE_INPUT_NS / 2);
    drive_inputs();
    scan_en = 1'b1;
    #(CAPTURE_HIGH_NS - CAPTURE_INPUT_NS);
    ring_clk = 1'b0;

    // A second pulse is the bad stimulus of the check.
    if (second_pulse_ns > 0.0) begin
      #(second_pulse_ns - CAPTURE_HIGH_NS);
      ring_clk = 1'b1;
      #(CAPTURE_HIGH_NS);
      ring_clk = 1'b0;
      #(PROBE_NS - second_pulse_ns - CAPTURE_HIGH_NS);
    end else begin
      #(PROBE_NS - CAPTURE_HIGH_NS);
    end

    // This change is no part of the tester's pattern. It only looks for a
    // path from an input to an output.
    drive_inputs();
    #(SHIFT_STROBE_NS - PROBE_NS);
    compare_held(SHIFT_STROBE_NS);
    #(REQUIRED_NS - SHIFT_STROBE_NS);
    compare_held(REQUIRED_NS);
    #(SHIFT_NS - REQUIRED_NS);
    in_window = 1'b0;
  endtask

  initial begin
    int changed_ports;
    string never;

    ring_clk  = 1'b0;
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    drive_inputs();
    foreach (changes[i]) begin
      changes[i] = 0;
    end
    #(SHIFT_NS / 2);
    shift_clock();
    outputs_seen = outputs;
    watching = 1'b1;

    // CAPTURES
    for (int c = 0; c < captures; c++) begin
      for (int n = 0; n < shift_clocks; n++) begin
        shift_clock();
      end
      capture_cycle();
    end
    shift_clock();

    // RESULT
    changed_ports = 0;
    never = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      if (changes[i] > 0) begin
        changed_ports++;
      end else begin
        never = {never, " ", output_name(i)};
      end
    end
    $display("CAPTURE outputs changed at a capture edge: %0d bit changes, %0d of %0d outputs; never:%s",
             changed_at_edge, changed_ports, OUTPUTS, never == "" ? " none" : never);
    $display("CAPTURE changes away from a rising edge: %0d, %0d of them inside a capture window", off_edge,
             off_edge_window);
    $display("CAPTURE outputs that differ from the capture edge's value at %0.0f or %0.0f ns: %0d", SHIFT_STROBE_NS,
             REQUIRED_NS, held_misses);
    $display("CAPTURE %s %0d captures, each after %0d shift clocks",
             (off_edge == 0 && held_misses == 0 && changed_at_edge > 0) ? "PASS" : "FAIL", captures, shift_clocks);
    $finish;
  end

endmodule
