// Phase of the MII and TDM port registers against the divided clocks at their pins.
`timescale 1ns/1ps
module multicycle_port_monitor (
  input logic       ring_clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic       scan_en,
  input logic       mii_tx_clk,
  input logic       mii_rx_clk,
  input logic       tdm_bclk,
  input logic [5:0] mii_pins,       // mii_txd, mii_tx_en, mii_tx_er
  input logic [5:0] mii_samplers,   // the registers that take them
  input logic [3:0] tdm_pins,       // tdm_din
  input logic [3:0] tdm_samplers,   // first bit of each input shift register
  input logic [5:0] mii_outputs,    // mii_rxd, mii_rx_dv, mii_rx_er
  input logic [4:0] tdm_outputs,    // tdm_dout, tdm_fsync
  input logic       dp_run          // datapath out of reset
);

  localparam int LISTED = 10;

  // RELEASE PHASE
  // Ring clocks by which mii_rx_clk leads mii_tx_clk: 0 in releases 1.0 and
  // 1.1, 1 from release 1.2 on (+mii_rx_lead=1).
  int mii_rx_lead = 0;

  initial begin
    void'($value$plusargs("mii_rx_lead=%d", mii_rx_lead));
    $display("MULTICYCLE phase: mii_rx_clk leads mii_tx_clk by %0d ring clocks", mii_rx_lead);
    if (mii_rx_lead < 0 || mii_rx_lead > 1) begin
      miss(0, $sformatf("+mii_rx_lead=%0d is neither 0 nor 1", mii_rx_lead));
      mii_rx_lead = 0;
    end
  end

  // GROUPS
  // 0 clocks, 1 MII inputs, 2 MII outputs, 3 TDM inputs, 4 TDM outputs
  string  group_name [5] = '{"clocks", "mii_inputs", "mii_outputs", "tdm_inputs", "tdm_outputs"};
  longint errors [5] = '{0, 0, 0, 0, 0};

  function automatic void miss(int group, string text);
    errors[group]++;
    if (errors[group] <= LISTED) $display("MULTICYCLE miss %s at %0t: %s", group_name[group], $time, text);
  endfunction

  // EDGE SAMPLES
  // Pins and clocks move only in the time step of a rising ring_clk edge, and
  // the bench drives the inputs away from it, so the pins are read at the edge
  // and every register and clock half a period later.
  realtime    edge_time;
  logic [5:0] mii_pins_at_edge;
  logic [3:0] tdm_pins_at_edge;
  realtime    mii_change_time;
  realtime    tdm_change_time;

  always @(posedge ring_clk) begin
    edge_time = $realtime;
    mii_pins_at_edge = mii_pins;
    tdm_pins_at_edge = tdm_pins;
  end

  always @(mii_outputs) mii_change_time = $realtime;
  always @(tdm_outputs) tdm_change_time = $realtime;

  // RUN STATE
  // Counting starts at the first rising edge of each divided clock after
  // every reset, with the datapath out of reset for samplers.
  bit         mii_synced;
  bit         tdm_synced;
  int         mii_phase;
  int         tdm_phase;
  logic       mii_tx_prev;
  logic       mii_rx_prev;
  bit         mii_rx_rose_before;
  logic       bclk_prev;
  logic [5:0] mii_samplers_prev;
  logic [3:0] tdm_samplers_prev;
  logic [5:0] mii_outputs_prev;
  logic [4:0] tdm_outputs_prev;
  bit         dp_run_prev;

  // COUNTS
  longint edges;
  longint mii_rises;
  longint mii_rx_rises;
  longint bclk_rises;
  longint mii_loads;
  longint mii_new_values;
  longint mii_held [4];
  longint tdm_loads;
  longint tdm_new_values;
  longint tdm_held [8];
  longint mii_output_changes;
  longint tdm_output_changes;

  always @(negedge ring_clk) begin
    bit mii_rose;
    bit mii_rx_rose;
    bit mii_launch;
    bit bclk_rose;
    bit bclk_fell;
    bit samplers_on;

    if (!rst_n || test_mode || scan_en) begin
      mii_synced = 0;
      tdm_synced = 0;
    end else begin
      mii_rose = (mii_tx_prev === 1'b0) && (mii_tx_clk === 1'b1);
      mii_rx_rose = (mii_rx_prev === 1'b0) && (mii_rx_clk === 1'b1);
      bclk_rose = (bclk_prev === 1'b0) && (tdm_bclk === 1'b1);
      bclk_fell = (bclk_prev === 1'b1) && (tdm_bclk === 1'b0);
      samplers_on = dp_run_prev && (dp_run === 1'b1);

      // MII CLOCKS
      // Both MII clocks rise every fourth ring_clk edge and stay high for two,
      // mii_rx_clk at the same edge as mii_tx_clk or mii_rx_lead edges before.
      if (mii_synced) begin
        edges++;
        mii_phase = (mii_phase + 1) % 4;
        if (mii_rx_lead == 0) begin
          if (mii_tx_clk !== mii_rx_clk) miss(0, "mii_tx_clk and mii_rx_clk differ");
        end else if (mii_rx_clk !== ((mii_phase + mii_rx_lead) % 4 < 2)) begin
          miss(0, $sformatf("mii_rx_clk is %b at edge %0d after the mii_tx_clk rise, %0d ring clock ahead of it", mii_rx_clk, mii_phase, mii_rx_lead));
        end
        if (mii_rose != (mii_phase == 0)) miss(0, $sformatf("mii_tx_clk %s at edge %0d after its rise", mii_rose ? "rose" : "did not rise", mii_phase == 0 ? 4 : mii_phase));
        if (mii_tx_clk !== (mii_phase < 2)) miss(0, $sformatf("mii_tx_clk is %b at edge %0d after its rise", mii_tx_clk, mii_phase));
      end else if (mii_rose) begin
        mii_synced = 1;
        mii_phase = 0;
      end

      // TDM BIT CLOCK
      // tdm_bclk rises every eighth edge and falls four edges after it rose.
      if (tdm_synced) begin
        tdm_phase = (tdm_phase + 1) % 8;
        if (bclk_rose != (tdm_phase == 0)) miss(0, $sformatf("tdm_bclk %s at edge %0d after its rise", bclk_rose ? "rose" : "did not rise", tdm_phase == 0 ? 8 : tdm_phase));
        if (bclk_fell != (tdm_phase == 4)) miss(0, $sformatf("tdm_bclk %s at edge %0d after its rise", bclk_fell ? "fell" : "did not fall", tdm_phase));
      end else if (bclk_rose) begin
        tdm_synced = 1;
        tdm_phase = 0;
      end
      if (mii_rose) mii_rises++;
      if (mii_rx_rose) mii_rx_rises++;
      if (bclk_rose) bclk_rises++;

      // MII INPUT SAMPLERS
      // A sampler takes its pin at the edge where mii_tx_clk rises, which is
      // four edges after the edge that launched the value, and holds at the
      // three edges between.
      if (mii_synced && samplers_on) begin
        for (int i = 0; i < 6; i++) begin
          if (mii_rose) begin
            mii_loads++;
            if (mii_pins_at_edge[i] !== mii_samplers_prev[i]) mii_new_values++;
            if (mii_samplers[i] !== mii_pins_at_edge[i])
              miss(1, $sformatf("sampler %0d is %b after the rising edge, its pin was %b", i, mii_samplers[i], mii_pins_at_edge[i]));
          end else begin
            if (mii_pins_at_edge[i] !== mii_samplers_prev[i]) mii_held[mii_phase]++;
            if (mii_samplers[i] !== mii_samplers_prev[i])
              miss(1, $sformatf("sampler %0d changed at edge %0d after the rising edge", i, mii_phase));
          end
        end
      end

      // TDM INPUT SAMPLERS
      // The codec launches at the falling edge and a sampler takes its pin
      // four edges later, where tdm_bclk rises, and at no other edge.
      if (tdm_synced && samplers_on) begin
        for (int p = 0; p < 4; p++) begin
          if (bclk_rose) begin
            tdm_loads++;
            if (tdm_pins_at_edge[p] !== tdm_samplers_prev[p]) tdm_new_values++;
            if (tdm_samplers[p] !== tdm_pins_at_edge[p])
              miss(3, $sformatf("sampler %0d is %b after the rising edge, its pin was %b", p, tdm_samplers[p], tdm_pins_at_edge[p]));
          end else begin
            if (tdm_pins_at_edge[p] !== tdm_samplers_prev[p]) tdm_held[tdm_phase]++;
            if (tdm_samplers[p] !== tdm_samplers_prev[p])
              miss(3, $sformatf("sampler %0d changed at edge %0d after the rising edge", p, tdm_phase));
          end
        end
      end

      // MII OUTPUTS
      // They change in the time step of the edge where mii_rx_clk rises, or
      // with a lead at the edge after it, where mii_tx_clk rises, and hold
      // until the host samples them at the next rise of mii_rx_clk.
      mii_launch = (mii_rx_lead == 0) ? mii_rx_rose : (mii_rose && mii_rx_rose_before);
      if (mii_synced && mii_outputs !== mii_outputs_prev) begin
        mii_output_changes++;
        if (!mii_launch) miss(2, $sformatf("outputs changed from %b to %b at edge %0d after the rising edge", mii_outputs_prev, mii_outputs, mii_phase));
        else if (mii_change_time != edge_time) miss(2, $sformatf("outputs changed at %0t, away from the edge at %0t", mii_change_time, edge_time));
      end

      // TDM OUTPUTS
      // They change in the time step of the edge where tdm_bclk falls, four
      // edges before the codec samples them.
      if (tdm_synced && tdm_outputs !== tdm_outputs_prev) begin
        tdm_output_changes++;
        if (!bclk_fell) miss(4, $sformatf("outputs changed from %b to %b at edge %0d after the rising edge", tdm_outputs_prev, tdm_outputs, tdm_phase));
        else if (tdm_change_time != edge_time) miss(4, $sformatf("outputs changed at %0t, away from the edge at %0t", tdm_change_time, edge_time));
      end
    end

    mii_tx_prev = mii_tx_clk;
    mii_rx_rose_before = (mii_rx_prev === 1'b0) && (mii_rx_clk === 1'b1);
    mii_rx_prev = mii_rx_clk;
    bclk_prev = tdm_bclk;
    mii_samplers_prev = mii_samplers;
    tdm_samplers_prev = tdm_samplers;
    mii_outputs_prev = mii_outputs;
    tdm_outputs_prev = tdm_outputs;
    dp_run_prev = (dp_run === 1'b1);
  end

  // SUMMARY
  final begin
    $display("MULTICYCLE clocks: %0d edges, %0d mii_tx_clk rises, %0d tdm_bclk rises, %0d mii_rx_clk rises, %0d misses",
             edges, mii_rises, bclk_rises, mii_rx_rises, errors[0]);
    $display("MULTICYCLE mii_inputs: %0d bit loads at a rising edge, %0d of a new value, holds against a changed pin at edges 1/2/3: %0d/%0d/%0d, %0d misses",
             mii_loads, mii_new_values, mii_held[1], mii_held[2], mii_held[3], errors[1]);
    $display("MULTICYCLE mii_outputs: %0d changes, %0d misses", mii_output_changes, errors[2]);
    $display("MULTICYCLE tdm_inputs: %0d bit loads at a rising edge, %0d of a new value, holds against a changed pin at edges 1/2/3/4/5/6/7: %0d/%0d/%0d/%0d/%0d/%0d/%0d, %0d misses",
             tdm_loads, tdm_new_values, tdm_held[1], tdm_held[2], tdm_held[3], tdm_held[4], tdm_held[5], tdm_held[6], tdm_held[7],
             errors[3]);
    $display("MULTICYCLE tdm_outputs: %0d changes, %0d misses", tdm_output_changes, errors[4]);
  end

endmodule
