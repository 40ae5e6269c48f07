module txf_cxl_if (
  input  logic         clk,
  input  logic         reset,

  // h2d req, snoops in
  input  logic         h2d_req_valid,
  output logic         h2d_req_ready,
  input  logic [2:0]   h2d_req_opcode,
  input  logic [51:6]  h2d_req_addr,
  input  logic [11:0]  h2d_req_uqid,

  output logic         snp_valid,
  input  logic         snp_ready,
  output logic [2:0]   snp_opcode,
  output logic [51:6]  snp_addr,
  output logic [11:0]  snp_uqid,
  input  logic         snoop_room,
  output logic         snoop_taken,

  // h2d rsp, go in
  input  logic         h2d_rsp_valid,
  output logic         h2d_rsp_ready,
  input  logic [3:0]   h2d_rsp_opcode,
  input  logic [3:0]   h2d_rsp_state,
  input  logic [11:0]  h2d_rsp_cqid,

  output logic         go_valid,
  input  logic         go_ready,
  output logic [3:0]   go_opcode,
  output logic [3:0]   go_state,
  output logic [11:0]  go_cqid,

  // h2d data in
  input  logic         h2d_data_valid,
  output logic         h2d_data_ready,
  input  logic [511:0] h2d_data_data,
  input  logic [11:0]  h2d_data_cqid,
  input  logic         h2d_data_poison,

  output logic         dat_valid,
  input  logic         dat_ready,
  output logic [511:0] dat_data,
  output logic [11:0]  dat_cqid,
  output logic         dat_poison,

  // d2h req, rdshared out
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [51:6]  req_addr,
  input  logic [7:0]   req_cqid,

  output logic         d2h_req_valid,
  input  logic         d2h_req_ready,
  output logic [4:0]   d2h_req_opcode,
  output logic [51:6]  d2h_req_addr,
  output logic [11:0]  d2h_req_cqid,

  // d2h rsp, snoop answers out
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [4:0]   rsp_opcode,
  input  logic [11:0]  rsp_uqid,

  output logic         d2h_rsp_valid,
  input  logic         d2h_rsp_ready,
  output logic [4:0]   d2h_rsp_opcode,
  output logic [11:0]  d2h_rsp_uqid,

  output logic         req_stall
);

  localparam logic [4:0] RD_SHARED = 5'b00011;

  logic snoop_buffer_ready;

  // a snoop is taken only while the park has a slot for it
  assign h2d_req_ready = snoop_buffer_ready & snoop_room;
  assign snoop_taken   = h2d_req_valid & h2d_req_ready;

  txf_skid_buffer #(
    .WIDTH (3 + 46 + 12)
  ) u_h2d_req (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (h2d_req_valid & snoop_room),
    .in_ready  (snoop_buffer_ready),
    .in_data   ({h2d_req_opcode, h2d_req_addr, h2d_req_uqid}),
    .out_valid (snp_valid),
    .out_ready (snp_ready),
    .out_data  ({snp_opcode, snp_addr, snp_uqid})
  );

  txf_skid_buffer #(
    .WIDTH (4 + 4 + 12)
  ) u_h2d_rsp (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (h2d_rsp_valid),
    .in_ready  (h2d_rsp_ready),
    .in_data   ({h2d_rsp_opcode, h2d_rsp_state, h2d_rsp_cqid}),
    .out_valid (go_valid),
    .out_ready (go_ready),
    .out_data  ({go_opcode, go_state, go_cqid})
  );

  txf_skid_buffer #(
    .WIDTH (512 + 12 + 1)
  ) u_h2d_data (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (h2d_data_valid),
    .in_ready  (h2d_data_ready),
    .in_data   ({h2d_data_data, h2d_data_cqid, h2d_data_poison}),
    .out_valid (dat_valid),
    .out_ready (dat_ready),
    .out_data  ({dat_data, dat_cqid, dat_poison})
  );

  // the opcode and the upper cqid bits are constant, so only address and
  // entry number are registered
  txf_skid_buffer #(
    .WIDTH (46 + 8)
  ) u_d2h_req (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_addr, req_cqid}),
    .out_valid (d2h_req_valid),
    .out_ready (d2h_req_ready),
    .out_data  ({d2h_req_addr, d2h_req_cqid[7:0]})
  );

  assign d2h_req_opcode     = RD_SHARED;
  assign d2h_req_cqid[11:8] = 4'd0;

  txf_skid_buffer #(
    .WIDTH      (5 + 12),
    .CLEAR_MASK ({5'b11111, 12'd0})
  ) u_d2h_rsp (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_data   ({rsp_opcode, rsp_uqid}),
    .out_valid (d2h_rsp_valid),
    .out_ready (d2h_rsp_ready),
    .out_data  ({d2h_rsp_opcode, d2h_rsp_uqid})
  );

  // snoop stall cycles, reset excluded
  assign req_stall = ~h2d_req_ready & ~reset;

endmodule
