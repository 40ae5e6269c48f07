module txf_top #(
  parameter int DESC_DEPTH = 8
) (
  // cxl.cache, north edge
  input  logic         link_clk,
  input  logic         link_rst_n,

  input  logic         h2d_req_valid,
  output logic         h2d_req_ready,
  input  logic [2:0]   h2d_req_opcode,
  input  logic [51:6]  h2d_req_addr,
  input  logic [11:0]  h2d_req_uqid,

  input  logic         h2d_rsp_valid,
  output logic         h2d_rsp_ready,
  input  logic [3:0]   h2d_rsp_opcode,
  input  logic [3:0]   h2d_rsp_state,
  input  logic [11:0]  h2d_rsp_cqid,

  input  logic         h2d_data_valid,
  output logic         h2d_data_ready,
  input  logic [511:0] h2d_data_data,
  input  logic [11:0]  h2d_data_cqid,
  input  logic         h2d_data_poison,

  output logic         d2h_req_valid,
  input  logic         d2h_req_ready,
  output logic [4:0]   d2h_req_opcode,
  output logic [51:6]  d2h_req_addr,
  output logic [11:0]  d2h_req_cqid,

  output logic         d2h_rsp_valid,
  input  logic         d2h_rsp_ready,
  output logic [4:0]   d2h_rsp_opcode,
  output logic [11:0]  d2h_rsp_uqid,

  // packet engine, south edge
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [63:0]  line_be,
  output logic         line_start,
  output logic         line_end,
  output logic         line_error,
  output logic [15:0]  line_tag,

  // management and test, south edge
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // receive pass-through, west to east
  input  logic         mac_clk,
  input  logic         mac_rst_n,

  input  logic [511:0] mac_in_data,
  input  logic [63:0]  mac_in_keep,
  input  logic [19:0]  mac_in_user,
  input  logic         mac_in_valid,
  input  logic         mac_in_start,
  input  logic         mac_in_end,
  input  logic         mac_in_error,

  output logic [511:0] mac_out_data,
  output logic [63:0]  mac_out_keep,
  output logic [19:0]  mac_out_user,
  output logic         mac_out_valid,
  output logic         mac_out_start,
  output logic         mac_out_end,
  output logic         mac_out_error
);


  logic         link_clk_root;
  logic         mac_clk_root;
  logic         apb_clk_root;
  logic         link_reset;
  logic         mac_reset;
  logic         apb_reset;
  logic         link_apb_reset;

  // descriptor queue to splitter
  logic         q_valid;
  logic         q_ready;
  logic [63:0]  q_addr;
  logic [15:0]  q_length;
  logic [15:0]  q_tag;
  logic         queue_empty;
  logic         splitter_busy;

  // splitter to tracker and release
  logic         rd_valid;
  logic         rd_ready;
  logic [51:6]  rd_addr;
  logic [7:0]   rd_slot;
  logic         rd_start;
  logic         rd_end;
  logic [5:0]   rd_offset;
  logic         eoff_valid;
  logic [7:0]   eoff_slot;
  logic [5:0]   eoff_offset;
  logic         tag_valid;
  logic [15:0]  tag_data;
  logic         tag_full;
  logic [7:0]   head_slot;
  logic         zero_length;
  logic         desc_accepted;

  // cxl channels to tracker and line buffer
  logic         snp_valid;
  logic         snp_ready;
  logic [2:0]   snp_opcode;
  logic [51:6]  snp_addr;
  logic [11:0]  snp_uqid;
  logic         snoop_room;
  logic         snoop_taken;
  logic         go_valid;
  logic         go_ready;
  logic [3:0]   go_opcode;
  logic [3:0]   go_state;
  logic [11:0]  go_cqid;
  logic         dat_valid;
  logic         dat_ready;
  logic [511:0] dat_data;
  logic [11:0]  dat_cqid;
  logic         dat_poison;
  logic         req_valid;
  logic         req_ready;
  logic [51:6]  req_addr;
  logic [7:0]   req_cqid;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [4:0]   rsp_opcode;
  logic [11:0]  rsp_uqid;
  logic         req_stall;

  // tracker status and order writes
  logic [255:0] entry_valid;
  logic [255:0] go_seen;
  logic [255:0] data_seen;
  logic [255:0] entry_error;
  logic [255:0] refetch_due;
  logic         refetch_busy;
  logic         ord_valid;
  logic [7:0]   ord_slot;
  logic [7:0]   ord_entry;
  logic         ord_start;
  logic         ord_end;
  logic [5:0]   ord_offset;
  logic         rel_valid;
  logic [7:0]   rel_entry;
  logic         rel_refetch;

  // line buffer
  logic         data_done;
  logic [7:0]   data_done_entry;
  logic         data_done_poison;
  logic         data_drop_unexpected;
  logic         data_drop_duplicate;
  logic         buf_rd_valid;
  logic         buf_rd_ready;
  logic [7:0]   buf_rd_entry;
  logic [511:0] buf_rd_data;
  logic         buf_rd_data_valid;

  // release to the south output register
  logic         release_valid;
  logic         release_ready;
  logic [511:0] release_data;
  logic [63:0]  release_be;
  logic         release_start;
  logic         release_end;
  logic         release_error;
  logic [15:0]  release_tag;
  logic         lines_released;

  // registers
  logic         fetch_enable;
  logic [15:0]  quarantine_cycles;
  logic         quarantine_active;
  logic [8:0]   entries_used;
  logic [4:0]   park_count;
  logic         read_issued;
  logic         snoop_answered;
  logic         go_drop_unexpected;
  logic         go_drop_duplicate;
  logic         go_bad_opcode;
  logic         go_error_state;
  logic         snp_bad_opcode;
  logic         access_valid;
  logic         access_write;
  logic [11:2]  access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;
  logic         access_error;
  logic         data_poison;

  // clock roots
  txf_clock_mux u_link_clk_mux (
    .clk_functional (link_clk),
    .clk_scan       (scan_clk),
    .select_scan    (test_mode),
    .clk_out        (link_clk_root)
  );

  txf_clock_mux u_mac_clk_mux (
    .clk_functional (mac_clk),
    .clk_scan       (scan_clk),
    .select_scan    (test_mode),
    .clk_out        (mac_clk_root)
  );

  txf_clock_mux u_apb_clk_mux (
    .clk_functional (apb_clk),
    .clk_scan       (scan_clk),
    .select_scan    (test_mode),
    .clk_out        (apb_clk_root)
  );

  // resets
  txf_reset_sync u_link_rst_sync (
    .clk       (link_clk_root),
    .reset_n   (link_rst_n),
    .test_mode (test_mode),
    .reset     (link_reset)
  );

  txf_reset_sync u_mac_rst_sync (
    .clk       (mac_clk_root),
    .reset_n   (mac_rst_n),
    .test_mode (test_mode),
    .reset     (mac_reset)
  );

  txf_reset_sync u_apb_rst_sync (
    .clk       (apb_clk_root),
    .reset_n   (apb_rst_n),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // the apb reset also clears the link side of the register crossing
  txf_reset_sync u_apb_link_rst_sync (
    .clk       (link_clk_root),
    .reset_n   (apb_rst_n),
    .test_mode (test_mode),
    .reset     (link_apb_reset)
  );

  // north channels
  txf_cxl_if u_cxl_if (
    .clk             (link_clk_root),
    .reset           (link_reset),
    .h2d_req_valid   (h2d_req_valid),
    .h2d_req_ready   (h2d_req_ready),
    .h2d_req_opcode  (h2d_req_opcode),
    .h2d_req_addr    (h2d_req_addr),
    .h2d_req_uqid    (h2d_req_uqid),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_opcode      (snp_opcode),
    .snp_addr        (snp_addr),
    .snp_uqid        (snp_uqid),
    .snoop_room      (snoop_room),
    .snoop_taken     (snoop_taken),
    .h2d_rsp_valid   (h2d_rsp_valid),
    .h2d_rsp_ready   (h2d_rsp_ready),
    .h2d_rsp_opcode  (h2d_rsp_opcode),
    .h2d_rsp_state   (h2d_rsp_state),
    .h2d_rsp_cqid    (h2d_rsp_cqid),
    .go_valid        (go_valid),
    .go_ready        (go_ready),
    .go_opcode       (go_opcode),
    .go_state        (go_state),
    .go_cqid         (go_cqid),
    .h2d_data_valid  (h2d_data_valid),
    .h2d_data_ready  (h2d_data_ready),
    .h2d_data_data   (h2d_data_data),
    .h2d_data_cqid   (h2d_data_cqid),
    .h2d_data_poison (h2d_data_poison),
    .dat_valid       (dat_valid),
    .dat_ready       (dat_ready),
    .dat_data        (dat_data),
    .dat_cqid        (dat_cqid),
    .dat_poison      (dat_poison),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_addr        (req_addr),
    .req_cqid        (req_cqid),
    .d2h_req_valid   (d2h_req_valid),
    .d2h_req_ready   (d2h_req_ready),
    .d2h_req_opcode  (d2h_req_opcode),
    .d2h_req_addr    (d2h_req_addr),
    .d2h_req_cqid    (d2h_req_cqid),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_opcode      (rsp_opcode),
    .rsp_uqid        (rsp_uqid),
    .d2h_rsp_valid   (d2h_rsp_valid),
    .d2h_rsp_ready   (d2h_rsp_ready),
    .d2h_rsp_opcode  (d2h_rsp_opcode),
    .d2h_rsp_uqid    (d2h_rsp_uqid),
    .req_stall       (req_stall)
  );

  // descriptors
  txf_desc_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_desc_queue (
    .clk         (link_clk_root),
    .reset       (link_reset),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .q_valid     (q_valid),
    .q_ready     (q_ready),
    .q_addr      (q_addr),
    .q_length    (q_length),
    .q_tag       (q_tag),
    .queue_empty (queue_empty)
  );

  txf_splitter u_splitter (
    .clk           (link_clk_root),
    .reset         (link_reset),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_addr        (q_addr),
    .q_length      (q_length),
    .q_tag         (q_tag),
    .fetch_enable  (fetch_enable),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_slot       (rd_slot),
    .rd_start      (rd_start),
    .rd_end        (rd_end),
    .rd_offset     (rd_offset),
    .eoff_valid    (eoff_valid),
    .eoff_slot     (eoff_slot),
    .eoff_offset   (eoff_offset),
    .tag_valid     (tag_valid),
    .tag_data      (tag_data),
    .tag_full      (tag_full),
    .head_slot     (head_slot),
    .zero_length   (zero_length),
    .desc_accepted (desc_accepted),
    .busy          (splitter_busy)
  );

  // lookup pipeline
  txf_tracker u_tracker (
    .clk                (link_clk_root),
    .reset              (link_reset),
    .scan_en            (scan_en),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_addr            (rd_addr),
    .rd_slot            (rd_slot),
    .rd_start           (rd_start),
    .rd_end             (rd_end),
    .rd_offset          (rd_offset),
    .snp_valid          (snp_valid),
    .snp_ready          (snp_ready),
    .snp_opcode         (snp_opcode),
    .snp_addr           (snp_addr),
    .snp_uqid           (snp_uqid),
    .snoop_taken        (snoop_taken),
    .snoop_room         (snoop_room),
    .go_valid           (go_valid),
    .go_ready           (go_ready),
    .go_opcode          (go_opcode),
    .go_state           (go_state),
    .go_cqid            (go_cqid),
    .data_done          (data_done),
    .data_done_entry    (data_done_entry),
    .data_done_poison   (data_done_poison),
    .rel_valid          (rel_valid),
    .rel_entry          (rel_entry),
    .rel_refetch        (rel_refetch),
    .entry_valid        (entry_valid),
    .go_seen            (go_seen),
    .data_seen          (data_seen),
    .entry_error        (entry_error),
    .refetch_due        (refetch_due),
    .refetch_busy       (refetch_busy),
    .ord_valid          (ord_valid),
    .ord_slot           (ord_slot),
    .ord_entry          (ord_entry),
    .ord_start          (ord_start),
    .ord_end            (ord_end),
    .ord_offset         (ord_offset),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_addr           (req_addr),
    .req_cqid           (req_cqid),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_opcode         (rsp_opcode),
    .rsp_uqid           (rsp_uqid),
    .quarantine_cycles  (quarantine_cycles),
    .read_issued        (read_issued),
    .snoop_answered     (snoop_answered),
    .go_drop_unexpected (go_drop_unexpected),
    .go_drop_duplicate  (go_drop_duplicate),
    .go_bad_opcode      (go_bad_opcode),
    .go_error_state     (go_error_state),
    .snp_bad_opcode     (snp_bad_opcode),
    .quarantine_active  (quarantine_active),
    .entries_used       (entries_used),
    .park_count         (park_count)
  );

  // data buffer
  txf_line_buffer u_line_buffer (
    .clk                  (link_clk_root),
    .reset                (link_reset),
    .scan_en              (scan_en),
    .dat_valid            (dat_valid),
    .dat_ready            (dat_ready),
    .dat_data             (dat_data),
    .dat_cqid             (dat_cqid),
    .dat_poison           (dat_poison),
    .entry_valid          (entry_valid),
    .data_seen            (data_seen),
    .data_done            (data_done),
    .data_done_entry      (data_done_entry),
    .data_done_poison     (data_done_poison),
    .data_drop_unexpected (data_drop_unexpected),
    .data_drop_duplicate  (data_drop_duplicate),
    .buf_rd_valid         (buf_rd_valid),
    .buf_rd_ready         (buf_rd_ready),
    .buf_rd_entry         (buf_rd_entry),
    .buf_rd_data          (buf_rd_data),
    .buf_rd_data_valid    (buf_rd_data_valid)
  );

  // in-order release
  txf_release u_release (
    .clk               (link_clk_root),
    .reset             (link_reset),
    .scan_en           (scan_en),
    .ord_valid         (ord_valid),
    .ord_slot          (ord_slot),
    .ord_entry         (ord_entry),
    .ord_start         (ord_start),
    .ord_end           (ord_end),
    .ord_offset        (ord_offset),
    .eoff_valid        (eoff_valid),
    .eoff_slot         (eoff_slot),
    .eoff_offset       (eoff_offset),
    .tag_valid         (tag_valid),
    .tag_data          (tag_data),
    .tag_full          (tag_full),
    .head_slot         (head_slot),
    .go_seen           (go_seen),
    .data_seen         (data_seen),
    .entry_error       (entry_error),
    .refetch_due       (refetch_due),
    .refetch_busy      (refetch_busy),
    .buf_rd_valid      (buf_rd_valid),
    .buf_rd_ready      (buf_rd_ready),
    .buf_rd_entry      (buf_rd_entry),
    .buf_rd_data       (buf_rd_data),
    .buf_rd_data_valid (buf_rd_data_valid),
    .rel_valid         (rel_valid),
    .rel_entry         (rel_entry),
    .rel_refetch       (rel_refetch),
    .line_valid        (release_valid),
    .line_ready        (release_ready),
    .line_data         (release_data),
    .line_be           (release_be),
    .line_start        (release_start),
    .line_end          (release_end),
    .line_error        (release_error),
    .line_tag          (release_tag),
    .lines_released    (lines_released)
  );

  // south output register
  txf_skid_buffer #(
    .WIDTH      (512 + 64 + 3 + 16),
    .CLEAR_MASK ({512'd0, 64'd0, 3'b111, 16'd0})
  ) u_line_out (
    .clk       (link_clk_root),
    .reset     (link_reset),
    .in_valid  (release_valid),
    .in_ready  (release_ready),
    .in_data   ({release_data, release_be, release_start, release_end, release_error, release_tag}),
    .out_valid (line_valid),
    .out_ready (line_ready),
    .out_data  ({line_data, line_be, line_start, line_end, line_error, line_tag})
  );

  // registers and the apb crossing
  txf_regs u_regs (
    .clk                  (link_clk_root),
    .reset                (link_reset),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .access_error         (access_error),
    .fetch_enable         (fetch_enable),
    .quarantine_cycles    (quarantine_cycles),
    .quarantine_active    (quarantine_active),
    .entries_used         (entries_used),
    .queue_empty          (queue_empty & ~splitter_busy),
    .park_count           (park_count),
    .desc_accepted        (desc_accepted),
    .zero_length          (zero_length),
    .read_issued          (read_issued),
    .lines_released       (lines_released),
    .snoop_answered       (snoop_answered),
    .req_stall            (req_stall),
    .go_drop_unexpected   (go_drop_unexpected),
    .go_drop_duplicate    (go_drop_duplicate),
    .go_bad_opcode        (go_bad_opcode),
    .go_error_state       (go_error_state),
    .snp_bad_opcode       (snp_bad_opcode),
    .data_drop_unexpected (data_drop_unexpected),
    .data_drop_duplicate  (data_drop_duplicate),
    .data_poison          (data_poison)
  );

  assign data_poison = data_done & data_done_poison;

  txf_apb_bridge u_apb_bridge (
    .apb_clk        (apb_clk_root),
    .apb_reset      (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .link_clk       (link_clk_root),
    .link_reset     (link_reset),
    .link_apb_reset (link_apb_reset),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // receive pass-through
  txf_mac_pass u_mac_pass (
    .clk       (mac_clk_root),
    .reset     (mac_reset),
    .in_data   (mac_in_data),
    .in_keep   (mac_in_keep),
    .in_user   (mac_in_user),
    .in_valid  (mac_in_valid),
    .in_start  (mac_in_start),
    .in_end    (mac_in_end),
    .in_error  (mac_in_error),
    .out_data  (mac_out_data),
    .out_keep  (mac_out_keep),
    .out_user  (mac_out_user),
    .out_valid (mac_out_valid),
    .out_start (mac_out_start),
    .out_end   (mac_out_end),
    .out_error (mac_out_error)
  );

  // scan chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
