// Release 3.0's stream mapper under the port list of its unit proof.
module equiv_stream_mapper (
  input  logic        clk,
  input  logic        rst_chip_n,
  input  logic        rst_dp_n,
  input  logic        scan_en,
  input  logic        test_mode,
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

  // test_mode is 2.0's port and stays unread here, so that both designs
  // have the same inputs and the proof can hold it low. CHANNELS as rnc_core
  // sets it.
  rnc_stream_mapper #(
    .CHANNELS (60)
  ) u_unit (.*);

endmodule
