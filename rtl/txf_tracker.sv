module txf_tracker
  import txf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // line reads from the splitter
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [51:6]  rd_addr,
  input  logic [7:0]   rd_slot,
  input  logic         rd_start,
  input  logic         rd_end,
  input  logic [5:0]   rd_offset,

  // snoops
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [2:0]   snp_opcode,
  input  logic [51:6]  snp_addr,
  input  logic [11:0]  snp_uqid,
  input  logic         snoop_taken,
  output logic         snoop_room,

  // go
  input  logic         go_valid,
  output logic         go_ready,
  input  logic [3:0]   go_opcode,
  input  logic [3:0]   go_state,
  input  logic [11:0]  go_cqid,

  // data arrival and release
  input  logic         data_done,
  input  logic [7:0]   data_done_entry,
  input  logic         data_done_poison,
  input  logic         rel_valid,
  input  logic [7:0]   rel_entry,
  input  logic         rel_refetch,

  // entry status
  output logic [255:0] entry_valid,
  output logic [255:0] go_seen,
  output logic [255:0] data_seen,
  output logic [255:0] entry_error,
  output logic [255:0] refetch_due,
  output logic         refetch_busy,

  // order writes
  output logic         ord_valid,
  output logic [7:0]   ord_slot,
  output logic [7:0]   ord_entry,
  output logic         ord_start,
  output logic         ord_end,
  output logic [5:0]   ord_offset,

  // rdshared
  output logic         req_valid,
  input  logic         req_ready,
  output logic [51:6]  req_addr,
  output logic [7:0]   req_cqid,

  // snoop answers
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [4:0]   rsp_opcode,
  output logic [11:0]  rsp_uqid,

  input  logic [15:0]  quarantine_cycles,

  // events and levels
  output logic         read_issued,
  output logic         snoop_answered,
  output logic         go_drop_unexpected,
  output logic         go_drop_duplicate,
  output logic         go_bad_opcode,
  output logic         go_error_state,
  output logic         snp_bad_opcode,
  output logic         quarantine_active,
  output logic [8:0]   entries_used,
  output logic [4:0]   park_count
);

  localparam int ANSWER_DEPTH   = 3;
  localparam int REQUEST_DEPTH  = 4;
  localparam int RETRY_DEPTH    = 4;
  localparam int GO_DEPTH       = 2;
  localparam int DISPLACE_SLOTS = 64;
  localparam int SLOT_BITS      = $clog2(DISPLACE_SLOTS);

  // bits above the state are written as zero by every write
  localparam logic [63:0] MASK_WORD  = {24'hFF_FFFF, {TAG_BITS{1'b1}}};
  localparam logic [63:0] MASK_STATE = {24'hFF_FFFF, {TAG_BITS{1'b0}}};

  // park
  logic         replay_valid;
  logic [4:0]   replay_index;
  logic [51:6]  replay_addr;
  logic [11:0]  replay_uqid;
  logic [1:0]   replay_op;

  // retry buffer
  logic         retry_ready;
  logic [51:6]  retry_addr;
  logic [7:0]   retry_slot;
  logic         retry_start;
  logic         retry_end;
  logic [5:0]   retry_offset;
  logic         retry_holds_set;
  logic         retry_holds_share;
  logic [63:0]  waiting_sets;
  logic [2:0]   retry_count_next;

  // displaced lines
  logic [255:0] entry_displaced;
  logic [255:0] entry_live;
  logic         entry_freed;
  logic         candidate_valid;
  logic         table_room;
  logic [7:0]   candidate_entry;
  logic         table_hit;
  logic         table_hit_live;
  logic [SLOT_BITS-1:0] table_slot;
  logic [7:0]   table_entry;
  logic [1:0]   table_state;
  logic [1:0]   table_uses;
  logic         slot_freed;
  logic [51:6]  table_refetch_addr;

  // fetch again
  logic [255:0] entry_invalid;
  logic         refetch_start;
  logic         refetch_valid_q;
  logic [7:0]   refetch_entry_q;
  logic [5:0]   refetch_set;
  logic         invalidate_now;
  logic         invalidate_q;
  logic [7:0]   invalidate_entry_q;

  // t0
  logic         answer_credit_q;
  logic         request_credit_q;
  logic         retry_credit_q;
  logic         snoop_first_q;
  logic         go_bubble_q;
  logic         quarantine_q;
  logic [15:0]  quarantine_count_q;

  logic         t0_open;
  logic         replay_ok;
  logic         snoop_ok;
  logic         snoop_takes_slot;
  logic         read_ok;
  logic         snoop_waiting;
  logic         take_replay;
  logic         take_snoop;
  logic         take_retry;
  logic         take_refetch;
  logic         take_queued;
  logic         grant_replay;
  logic         grant_snoop;
  logic         grant_retry;
  logic         grant_read;
  logic         grant_refetch;
  logic         t0_issue;
  logic [5:0]   replay_set;
  logic [5:0]   snoop_set;
  logic [5:0]   retry_set;
  logic [5:0]   read_set;
  logic [5:0]   queued_set;
  logic [5:0]   t0_set;
  logic [1:0]   snoop_op;
  logic         snoop_bad;

  // t1
  logic         t1_clk;
  logic         t1_valid;
  logic         t1_read;
  logic         t1_retry;
  logic         t1_snoop;
  logic         t1_replay;
  logic         t1_refetch;
  logic [1:0]   t1_refetch_way;
  logic [4:0]   t1_replay_index;
  logic [51:6]  t1_addr;
  logic         t1_table_clk;
  logic [51:6]  t1_table_addr;
  logic [5:0]   t1_set;
  logic [7:0]   t1_slot;
  logic         t1_start;
  logic         t1_end;
  logic [5:0]   t1_offset;
  logic [11:0]  t1_uqid;
  logic [1:0]   t1_op;
  logic         t1_bad;

  logic [63:0]  way_rdata [4];
  logic [3:0]   way_held;
  logic [3:0]   way_live;
  logic [3:0]   displaced_now;
  logic [3:0]   lookup_taken;
  logic [1:0]   way_uses [4];
  logic         same_set_t2;
  logic [3:0]   status_alloc;
  logic [3:0]   status_share;
  logic [3:0]   status_release;
  logic [3:0]   status_free;
  logic [3:0]   next_held;
  logic [3:0][1:0] next_uses;
  logic [255:0][1:0] entry_uses;
  logic [3:0]   bypass_now;
  logic [3:0]   bypass_last;
  logic [3:0]   bypass_hold;
  logic         match_now;
  logic         match_last;
  logic [3:0]   match_macro;
  logic [3:0]   lookup_valid;
  logic [3:0]   lookup_hit;
  logic [3:0][1:0] lookup_state;
  logic         lookup_free_any;
  logic [1:0]   lookup_free_way;
  logic         t1_release_seen;
  logic         refetch_displaced;
  logic [39:0]  refetch_tag;
  logic [51:6]  refetch_addr;

  // t2
  logic         t2_clk;
  logic         t2_valid;
  logic         t2_read;
  logic         t2_retry;
  logic         t2_snoop;
  logic         t2_replay;
  logic         t2_refetch;
  logic [1:0]   t2_refetch_way;
  logic         t2_refetch_displaced;
  logic [4:0]   t2_replay_index;
  logic [51:6]  t2_addr;
  logic [5:0]   t2_set;
  logic [7:0]   t2_slot;
  logic         t2_start;
  logic         t2_end;
  logic [5:0]   t2_offset;
  logic [11:0]  t2_uqid;
  logic [1:0]   t2_op;
  logic [3:0]   t2_hit;
  logic [3:0][1:0] t2_state;
  logic         t2_free_any;
  logic [1:0]   t2_free_way;
  logic         t2_release_seen;
  logic         t2_retry_hold;
  logic         t2_table_hit;
  logic         t2_table_live;
  logic [SLOT_BITS-1:0] t2_table_slot;
  logic [7:0]   t2_table_entry;
  logic [1:0]   t2_table_state;
  logic [1:0]   t2_table_uses;
  logic [3:0]   t2_held;
  logic [3:0][1:0] t2_uses;

  logic         hit_any;
  logic [1:0]   hit_way;
  logic [1:0]   hit_state;
  logic [7:0]   hit_entry;
  logic [7:0]   alloc_entry;
  logic [7:0]   share_entry;
  logic         check_valid;
  logic [1:0]   check_uses;

  logic         read_in_t2;
  logic         retry_hold;
  logic         share_hold;
  logic         share_ok;
  logic         alloc_ok;
  logic         displace_ok;
  logic         do_share;
  logic         do_alloc;
  logic         do_displace;
  logic         do_take;
  logic         read_waits;
  logic         read_wake;

  logic         snoop_in_t2;
  logic         snoop_live;
  logic         snoop_pending;
  logic         snoop_answer;
  logic         snoop_write;
  logic         snoop_write_table;
  logic         snoop_changes_way;
  logic         snoop_changes_table;
  logic [1:0]   snoop_new_state;
  logic [4:0]   answer_opcode;

  logic         refetch_in_t2;
  logic         refetch_write;
  logic [7:0]   refetch_done_entry;
  logic [7:0]   request_entry;

  logic         t2_write;
  logic [1:0]   t2_write_way;
  logic [1:0]   t2_write_state;

  // write of the previous cycle
  logic         last_clk;
  logic         last_valid;
  logic [1:0]   last_way;
  logic [5:0]   last_set;
  logic [39:0]  last_tag;
  logic [1:0]   last_state;

  // go
  logic         go_head_valid;
  logic [3:0]   go_head_opcode;
  logic [3:0]   go_head_state;
  logic [11:0]  go_head_cqid;
  logic [2:0]   go_count;
  logic [7:0]   go_head_entry;
  logic         go_head_bad_opcode;
  logic         go_head_unexpected;
  logic         go_head_duplicate;
  logic         go_head_drop;
  logic         go_head_move;
  logic [1:0]   go_head_new_state;
  logic         go_head_error;

  logic         hold_clk;
  logic         hold_valid;
  logic [7:0]   hold_entry;
  logic [1:0]   hold_state;
  logic         hold_error;
  logic         hold_displaced;
  logic [1:0]   hold_way;
  logic [5:0]   hold_set;
  logic         hold_t0_conflict;
  logic         hold_t2_conflict;
  logic         hold_fire;
  logic         hold_restate;

  // tag macro ports
  logic [3:0]   t2_to_way;
  logic [3:0]   way_wen;
  logic [5:0]   way_waddr [4];
  logic [63:0]  way_wdata [4];
  logic [63:0]  way_wmask [4];

  // queues
  logic         answer_head_valid;
  logic [4:0]   answer_head_opcode;
  logic [11:0]  answer_head_uqid;
  logic [2:0]   answer_count;
  logic [2:0]   answer_count_next;
  logic         answer_push;
  logic         answer_pop;
  logic [2:0]   request_count;
  logic [2:0]   request_count_next;

  // t0 arbitration
  // a new snoop that lost to a replay takes the next slot, so replays never
  // hold a snoop for more than one cycle
  assign t0_open          = ~go_bubble_q;
  assign replay_ok        = replay_valid & answer_credit_q;
  assign snoop_ok         = answer_credit_q;
  assign snoop_takes_slot = ~replay_ok | snoop_first_q;
  assign read_ok          = request_credit_q & retry_credit_q & ~quarantine_q;
  assign snoop_waiting    = snp_valid & snoop_ok;

  assign snp_ready = ~reset & t0_open & snoop_ok & snoop_takes_slot;
  assign rd_ready  = ~reset & t0_open & read_ok & ~replay_ok & ~retry_ready & ~snoop_waiting & ~refetch_valid_q;

  // the set for the macro address is selected from registers and snp_valid
  // only, with the read as the default. the grants qualify the lookup and
  // stay off the address path.
  assign take_replay = replay_ok & ~(snoop_waiting & snoop_first_q);
  assign take_snoop  = snoop_waiting & snoop_takes_slot;
  assign take_retry  = retry_ready & request_credit_q & ~replay_ok & ~snoop_waiting;

  // a line fetched again goes after the retry buffer and ahead of new reads.
  // its set is chosen against the retry head from registers, so the set
  // mux keeps its depth.
  assign take_refetch = refetch_valid_q & ~retry_ready & request_credit_q & ~replay_ok & ~snoop_waiting;
  assign take_queued  = (retry_ready | refetch_valid_q) & request_credit_q & ~replay_ok & ~snoop_waiting;

  assign grant_snoop   = snp_valid & snp_ready;
  assign grant_replay  = ~reset & t0_open & take_replay;
  assign grant_retry   = ~reset & t0_open & take_retry;
  assign grant_refetch = ~reset & t0_open & take_refetch;
  assign grant_read    = rd_valid & rd_ready;
  assign t0_issue      = grant_snoop | grant_replay | grant_retry | grant_refetch | grant_read;

  assign replay_set = set_index(replay_addr[14:6]);
  assign snoop_set  = set_index(snp_addr[14:6]);
  assign read_set   = set_index(rd_addr[14:6]);
  assign queued_set = retry_ready ? retry_set : refetch_set;

  assign t0_set = take_replay ? replay_set
                : take_snoop  ? snoop_set
                : take_queued ? queued_set
                : read_set;

  // unknown snoop opcodes are handled as SnpInv
  always_comb begin
    snoop_bad = 1'b0;
    case (snp_opcode)
      SNP_DATA: snoop_op = SNP_DATA[1:0];
      SNP_CUR:  snoop_op = SNP_CUR[1:0];
      SNP_INV:  snoop_op = SNP_INV[1:0];
      default: begin
        snoop_op  = SNP_INV[1:0];
        snoop_bad = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_first_q <= 1'b0;
      go_bubble_q   <= 1'b0;
    end else begin
      snoop_first_q <= snoop_waiting & ~grant_snoop;
      go_bubble_q   <= hold_t0_conflict;
    end
  end

  assign answer_count_next  = answer_count + {2'd0, answer_push} - {2'd0, answer_pop};
  assign request_count_next = request_count + {2'd0, do_take | refetch_in_t2} - {2'd0, req_valid & req_ready};

  // lookup credits
  // every snoop in t1 or t2 is counted against the answer queue, every read
  // against the request queue and every new read against the retry buffer,
  // so that t2 never has to stall
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_credit_q  <= 1'b1;
      request_credit_q <= 1'b1;
      retry_credit_q   <= 1'b1;
    end else begin
      answer_credit_q  <= ({1'b0, answer_count_next}
                           + {3'd0, grant_snoop | grant_replay}
                           + {3'd0, t1_valid & t1_snoop}) < 4'(ANSWER_DEPTH);
      request_credit_q <= ({1'b0, request_count_next}
                           + {3'd0, grant_read | grant_retry | grant_refetch}
                           + {3'd0, t1_valid & (t1_read | t1_refetch)}) < 4'(REQUEST_DEPTH);
      retry_credit_q   <= ({1'b0, retry_count_next}
                           + {3'd0, grant_read}
                           + {3'd0, t1_valid & t1_read & ~t1_retry}) < 4'(RETRY_DEPTH);
    end
  end

  // quarantine after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      quarantine_q       <= (quarantine_cycles != 16'd0);
      quarantine_count_q <= 16'd0;
    end else if (quarantine_q) begin
      quarantine_count_q <= quarantine_count_q + 16'd1;
      if (quarantine_count_q + 16'd1 >= quarantine_cycles) begin
        quarantine_q <= 1'b0;
      end
    end
  end

  assign quarantine_active = quarantine_q;

  // t1 stage register
  txf_clock_gate u_gate_t1 (
    .clk       (clk),
    .enable    (t0_issue),
    .scan_en   (scan_en),
    .gated_clk (t1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= t0_issue;
    end
  end

  always_ff @(posedge t1_clk) begin
    t1_read         <= grant_read | grant_retry;
    t1_retry        <= grant_retry;
    t1_snoop        <= grant_snoop | grant_replay;
    t1_replay       <= grant_replay;
    t1_refetch      <= grant_refetch;
    t1_refetch_way  <= refetch_entry_q[7:6];
    t1_replay_index <= replay_index;
    t1_set          <= t0_set;
    t1_bad          <= snoop_bad;
    t1_addr         <= take_replay ? replay_addr
                     : take_snoop  ? snp_addr
                     : take_retry  ? retry_addr
                     : rd_addr;
    t1_uqid         <= take_replay ? replay_uqid  : snp_uqid;
    t1_op           <= take_replay ? replay_op    : snoop_op;
    t1_slot         <= take_retry  ? retry_slot   : rd_slot;
    t1_start        <= take_retry  ? retry_start  : rd_start;
    t1_end          <= take_retry  ? retry_end    : rd_end;
    t1_offset       <= take_retry  ? retry_offset : rd_offset;
  end

  // second copy of the t1 address for the table compare
  // the copy has its own clock gate so that synthesis keeps it apart from
  // t1_addr, which keeps the load of 64 comparators off the tag compare
  txf_clock_gate u_gate_t1_table (
    .clk       (clk),
    .enable    (t0_issue),
    .scan_en   (scan_en),
    .gated_clk (t1_table_clk)
  );

  always_ff @(posedge t1_table_clk) begin
    t1_table_addr <= take_replay ? replay_addr
                   : take_snoop  ? snp_addr
                   : take_retry  ? retry_addr
                   : rd_addr;
  end

  // tag macros
  txf_sram_regfile u_tag_way0 (
    .rclk  (clk),
    .ren   (t0_issue),
    .raddr (t0_set),
    .rdata (way_rdata[0]),
    .wclk  (clk),
    .wen   (way_wen[0]),
    .waddr (way_waddr[0]),
    .wdata (way_wdata[0]),
    .wmask (way_wmask[0])
  );

  txf_sram_regfile u_tag_way1 (
    .rclk  (clk),
    .ren   (t0_issue),
    .raddr (t0_set),
    .rdata (way_rdata[1]),
    .wclk  (clk),
    .wen   (way_wen[1]),
    .waddr (way_waddr[1]),
    .wdata (way_wdata[1]),
    .wmask (way_wmask[1])
  );

  txf_sram_regfile u_tag_way2 (
    .rclk  (clk),
    .ren   (t0_issue),
    .raddr (t0_set),
    .rdata (way_rdata[2]),
    .wclk  (clk),
    .wen   (way_wen[2]),
    .waddr (way_waddr[2]),
    .wdata (way_wdata[2]),
    .wmask (way_wmask[2])
  );

  txf_sram_regfile u_tag_way3 (
    .rclk  (clk),
    .ren   (t0_issue),
    .raddr (t0_set),
    .rdata (way_rdata[3]),
    .wclk  (clk),
    .wen   (way_wen[3]),
    .waddr (way_waddr[3]),
    .wdata (way_wdata[3]),
    .wmask (way_wmask[3])
  );

  // t1 bypass
  // a way that t2 writes in this cycle, or wrote on the edge that read the
  // macros, is taken from the write, because the macro returns the old word
  // or an unknown one. a go still in the holding register overrides the
  // state only. a displaced entry takes its way in the free-way search but
  // never hits, because its tag macro word is not written.
  assign entry_live = entry_valid & ~entry_displaced;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_held[way]      = entry_valid[{2'(way), t1_set}];
      way_live[way]      = entry_live[{2'(way), t1_set}];
      displaced_now[way] = do_displace && (candidate_entry == {2'(way), t1_set});
      bypass_now[way]    = t2_write && (t2_write_way == 2'(way)) && (t2_set == t1_set);
      bypass_last[way]   = last_valid && (last_way == 2'(way)) && (last_set == t1_set);
      bypass_hold[way]   = hold_valid && (hold_way == 2'(way)) && (hold_set == t1_set);
    end
  end

  assign match_now  = (t2_addr[51:12] == t1_addr[51:12]);
  assign match_last = (last_tag == t1_addr[51:12]);

  // t1 compare
  // the tags are compared before the bypass select, so the select adds one
  // mux level after the comparator instead of one ahead of it
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match_macro[way]  = (way_rdata[way][TAG_BITS-1:0] == t1_addr[51:12]);
      lookup_valid[way] = way_live[way] | (bypass_now[way] & do_alloc);
      lookup_taken[way] = way_held[way] | (bypass_now[way] & do_alloc) | displaced_now[way];
      if (bypass_now[way]) begin
        lookup_hit[way] = match_now & lookup_valid[way];
      end else if (bypass_last[way]) begin
        lookup_hit[way] = match_last & lookup_valid[way];
      end else begin
        lookup_hit[way] = match_macro[way] & lookup_valid[way];
      end
      if (bypass_now[way]) begin
        lookup_state[way] = t2_write_state;
      end else if (bypass_hold[way]) begin
        lookup_state[way] = hold_state;
      end else if (bypass_last[way]) begin
        lookup_state[way] = last_state;
      end else begin
        lookup_state[way] = way_rdata[way][STATE_LSB+1:STATE_LSB];
      end
    end
  end

  // free way, searched from way set[1:0]
  always_comb begin
    lookup_free_any = 1'b0;
    lookup_free_way = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (!lookup_taken[t1_set[1:0] + 2'(step)]) begin
        lookup_free_any = 1'b1;
        lookup_free_way = t1_set[1:0] + 2'(step);
      end
    end
  end

  // a release in t1 is not yet in the valid bits that t1 read
  assign t1_release_seen = rel_valid & (rel_entry[5:0] == t1_set);

  // address of a line fetched again
  // no write reaches the word of an entry held invalid, so the macro word
  // needs no bypass. bits 11:6 are the set with the fold of the tag taken
  // out again. a displaced entry's word was never written, and its address
  // comes from its table slot.
  assign refetch_displaced = way_held[t1_refetch_way] & ~way_live[t1_refetch_way];
  assign refetch_tag       = way_rdata[t1_refetch_way][TAG_BITS-1:0];
  assign refetch_addr      = refetch_displaced ? table_refetch_addr
                           : {refetch_tag, t1_set ^ set_index({refetch_tag[2:0], 6'd0})};

  // status of the set for t2
  // t1 reads the status of its four ways and applies the updates that land
  // at the end of t1, so t2 has the current status without a 256-way read
  // of its own. these terms repeat the status table's own update.
  assign same_set_t2 = (t2_set == t1_set);

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_uses[way]       = entry_uses[{2'(way), t1_set}];
      status_alloc[way]   = do_alloc && same_set_t2 && (t2_free_way == 2'(way));
      status_share[way]   = do_share && !t2_table_hit && same_set_t2 && (hit_way == 2'(way));
      status_release[way] = rel_valid && (rel_entry == {2'(way), t1_set}) && way_held[way];
      status_free[way]    = status_release[way] && !status_share[way] && (way_uses[way] == 2'd1);

      next_held[way] = status_alloc[way] | (way_held[way] & ~status_free[way]);
      if (status_alloc[way]) begin
        next_uses[way] = 2'd1;
      end else if (status_share[way] && !status_release[way]) begin
        next_uses[way] = way_uses[way] + 2'd1;
      end else if (status_release[way] && !status_share[way]) begin
        next_uses[way] = way_uses[way] - 2'd1;
      end else begin
        next_uses[way] = way_uses[way];
      end
    end
  end

  assign snp_bad_opcode = t1_valid & t1_snoop & ~t1_replay & t1_bad;

  // t2 stage register
  txf_clock_gate u_gate_t2 (
    .clk       (clk),
    .enable    (t1_valid),
    .scan_en   (scan_en),
    .gated_clk (t2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge t2_clk) begin
    t2_read         <= t1_read;
    t2_retry        <= t1_retry;
    t2_snoop        <= t1_snoop;
    t2_replay       <= t1_replay;
    t2_replay_index <= t1_replay_index;
    t2_refetch      <= t1_refetch;
    t2_refetch_way  <= t1_refetch_way;
    t2_refetch_displaced <= refetch_displaced;
    t2_addr         <= t1_refetch ? refetch_addr : t1_addr;
    t2_set          <= t1_set;
    t2_slot         <= t1_slot;
    t2_start        <= t1_start;
    t2_end          <= t1_end;
    t2_offset       <= t1_offset;
    t2_uqid         <= t1_uqid;
    t2_op           <= t1_op;
    t2_hit          <= lookup_hit;
    t2_state        <= lookup_state;
    t2_free_any     <= lookup_free_any;
    t2_free_way     <= lookup_free_way;
    t2_release_seen <= t1_release_seen;
    t2_retry_hold   <= retry_holds_set;
    t2_held         <= next_held;
    t2_uses         <= next_uses;
    t2_table_hit    <= table_hit;
    t2_table_live   <= table_hit_live;
    t2_table_slot   <= table_slot;
    t2_table_entry  <= table_entry;
    t2_table_state  <= table_state;
    t2_table_uses   <= table_uses;
  end

  // t2 action
  assign hit_any     = |t2_hit;
  assign hit_way     = {t2_hit[3] | t2_hit[2], t2_hit[3] | t2_hit[1]};
  assign hit_state   = ({2{t2_hit[0]}} & t2_state[0])
                     | ({2{t2_hit[1]}} & t2_state[1])
                     | ({2{t2_hit[2]}} & t2_state[2])
                     | ({2{t2_hit[3]}} & t2_state[3]);
  assign hit_entry   = {hit_way, t2_set};
  assign alloc_entry = do_displace ? candidate_entry : {t2_free_way, t2_set};
  assign share_entry = t2_table_hit ? t2_table_entry : hit_entry;

  assign check_valid   = |(t2_hit & t2_held);
  assign check_uses    = ({2{t2_hit[0]}} & t2_uses[0])
                       | ({2{t2_hit[1]}} & t2_uses[1])
                       | ({2{t2_hit[2]}} & t2_uses[2])
                       | ({2{t2_hit[3]}} & t2_uses[3]);

  // reads
  // a hit on an entry freed since t1 is looked up again, never shared. a
  // new read may not share a displaced entry that lies in a set the retry
  // buffer waits for, so it queues behind the buffer.
  assign read_in_t2  = t2_valid & t2_read;
  assign retry_hold  = read_in_t2 & ~t2_retry & t2_retry_hold;
  assign share_hold  = read_in_t2 & ~t2_retry & t2_table_hit & retry_holds_share;
  assign share_ok    = (hit_any & check_valid & (hit_state != STATE_INVALID) & (check_uses != 2'd3))
                     | (t2_table_live & (t2_table_state != STATE_INVALID) & (t2_table_uses != 2'd3));
  assign alloc_ok    = ~hit_any & ~t2_table_hit & t2_free_any;
  assign displace_ok = ~hit_any & ~t2_table_hit & ~t2_free_any & candidate_valid & table_room & ~quarantine_q;
  assign do_share    = read_in_t2 & ~retry_hold & ~share_hold & share_ok;
  assign do_alloc    = read_in_t2 & ~retry_hold & alloc_ok;
  assign do_displace = read_in_t2 & ~retry_hold & displace_ok;
  assign do_take     = do_alloc | do_displace;
  assign read_waits  = read_in_t2 & ~do_share & ~do_take;
  assign read_wake   = retry_hold | share_hold | (hit_any & ~check_valid) | (t2_table_hit & ~t2_table_live)
                     | t2_release_seen;

  // snoops
  // the way and table terms are kept apart so that the tag macro write
  // depends on the way hit alone
  assign snoop_in_t2   = t2_valid & t2_snoop;
  assign snoop_live    = (hit_any & (hit_state != STATE_INVALID))
                       | (t2_table_live & (t2_table_state != STATE_INVALID));
  assign snoop_pending = (hit_any & (hit_state == STATE_PENDING))
                       | (t2_table_live & (t2_table_state == STATE_PENDING));
  assign snoop_answer  = snoop_in_t2 & ~snoop_pending;

  assign snoop_changes_way   = (t2_op == SNP_INV[1:0]) | ((t2_op == SNP_DATA[1:0]) & (hit_state == STATE_EXCLUSIVE));
  assign snoop_changes_table = (t2_op == SNP_INV[1:0]) | ((t2_op == SNP_DATA[1:0]) & (t2_table_state == STATE_EXCLUSIVE));
  assign snoop_write         = snoop_in_t2 & hit_any & hit_state[1] & snoop_changes_way;
  assign snoop_write_table   = snoop_in_t2 & t2_table_live & t2_table_state[1] & snoop_changes_table;
  assign snoop_new_state     = (t2_op == SNP_INV[1:0]) ? STATE_INVALID : STATE_SHARED;

  always_comb begin
    if (!snoop_live) begin
      answer_opcode = RSP_I_HIT_I;
    end else begin
      case (t2_op)
        SNP_DATA[1:0]: answer_opcode = RSP_S_HIT_SE;
        SNP_INV[1:0]:  answer_opcode = RSP_I_HIT_SE;
        default:       answer_opcode = RSP_V_HIT_V;
      endcase
    end
  end

  // line fetched again
  assign refetch_in_t2      = t2_valid & t2_refetch;
  assign refetch_write      = refetch_in_t2 & ~t2_refetch_displaced;
  assign refetch_done_entry = {t2_refetch_way, t2_set};

  // snoop invalidations for the status table, a cycle late
  assign invalidate_now = (snoop_write | snoop_write_table) & (snoop_new_state == STATE_INVALID);

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate_now;
    end
  end

  always_ff @(posedge clk) begin
    if (invalidate_now) begin
      invalidate_entry_q <= snoop_write ? hit_entry : t2_table_entry;
    end
  end

  // tag macro write of t2
  // the refetch terms come from registers, which keeps them off the late
  // allocation decision
  assign t2_write       = do_alloc | snoop_write | refetch_write;
  assign t2_write_way   = do_alloc ? t2_free_way : (t2_refetch ? t2_refetch_way : hit_way);
  assign t2_write_state = (do_alloc | t2_refetch) ? STATE_PENDING : snoop_new_state;

  txf_clock_gate u_gate_last (
    .clk       (clk),
    .enable    (t2_write),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= t2_write;
    end
  end

  always_ff @(posedge last_clk) begin
    last_way   <= t2_write_way;
    last_set   <= t2_set;
    last_tag   <= t2_addr[51:12];
    last_state <= t2_write_state;
  end

  // order slot
  assign ord_valid  = do_share | do_take;
  assign ord_slot   = t2_slot;
  assign ord_entry  = do_take ? alloc_entry : share_entry;
  assign ord_start  = t2_start;
  assign ord_end    = t2_end;
  assign ord_offset = t2_offset;

  assign read_issued = do_take | refetch_in_t2;

  // go path
  txf_tracker_queue #(
    .WIDTH (4 + 4 + 12),
    .DEPTH (GO_DEPTH)
  ) u_go_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (go_valid & go_ready),
    .push_data  ({go_opcode, go_state, go_cqid}),
    .pop        (go_head_drop | go_head_move),
    .head_valid (go_head_valid),
    .head_data  ({go_head_opcode, go_head_state, go_head_cqid}),
    .count      (go_count)
  );

  assign go_ready = ~reset & (go_count != 3'(GO_DEPTH));

  // checks on the oldest go
  assign go_head_entry      = go_head_cqid[7:0];
  assign go_head_bad_opcode = (go_head_opcode != RSP_GO);
  assign go_head_unexpected = (go_head_cqid[11:8] != 4'd0) | ~entry_valid[go_head_entry];
  assign go_head_duplicate  = go_seen[go_head_entry] | entry_invalid[go_head_entry]
                            | (hold_valid & (hold_entry == go_head_entry));
  assign go_head_drop       = go_head_valid & (go_head_bad_opcode | go_head_unexpected | go_head_duplicate);
  assign go_head_move       = go_head_valid & ~go_head_bad_opcode & ~go_head_unexpected & ~go_head_duplicate
                            & (~hold_valid | hold_fire);

  assign go_bad_opcode      = go_head_valid & go_head_bad_opcode;
  assign go_drop_unexpected = go_head_valid & ~go_head_bad_opcode & go_head_unexpected;
  assign go_drop_duplicate  = go_head_valid & ~go_head_bad_opcode & ~go_head_unexpected & go_head_duplicate;

  always_comb begin
    go_head_error = 1'b0;
    case (go_head_state)
      GO_SHARED:    go_head_new_state = STATE_SHARED;
      GO_EXCLUSIVE: go_head_new_state = STATE_EXCLUSIVE;
      GO_INVALID:   go_head_new_state = STATE_INVALID;
      default: begin
        go_head_new_state = STATE_INVALID;
        go_head_error     = 1'b1;
      end
    endcase
  end

  // holding register
  // the state write waits while t2 writes the same way or t0 reads the same
  // set, because the macro returns an unknown word when a read and a write
  // of one address meet on one edge. a go held back by t0 gets the next
  // cycle with no lookup. a go for a displaced entry writes its table slot
  // and never waits.
  assign hold_way = hold_entry[7:6];
  assign hold_set = hold_entry[5:0];

  assign hold_t0_conflict = hold_valid & ~hold_displaced
                          & ((grant_replay & (replay_set == hold_set))
                           | (grant_snoop  & (snoop_set  == hold_set))
                           | (grant_retry  & (retry_set  == hold_set))
                           | (grant_refetch & (refetch_set == hold_set))
                           | (grant_read   & (read_set   == hold_set)));
  assign hold_t2_conflict = t2_write & ~hold_displaced & (t2_write_way == hold_way);
  assign hold_fire        = hold_valid & ~hold_t0_conflict & ~hold_t2_conflict;

  // a state change that a snoop makes to the held entry is copied into the
  // holding register, so the go written later keeps it. a displaced entry
  // needs no copy, because its go is written in its first cycle in the
  // register and a snoop changes a line only after it has seen the go.
  assign hold_restate = hold_valid & t2_write & ({t2_write_way, t2_set} == hold_entry);

  txf_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (go_head_move | hold_restate),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid     <= 1'b0;
      go_error_state <= 1'b0;
    end else begin
      if (go_head_move) begin
        hold_valid <= 1'b1;
      end else if (hold_fire) begin
        hold_valid <= 1'b0;
      end
      go_error_state <= go_head_move & go_head_error;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (go_head_move) begin
      hold_entry     <= go_head_entry;
      hold_state     <= go_head_new_state;
      hold_error     <= go_head_error;
      hold_displaced <= entry_displaced[go_head_entry];
    end else begin
      hold_state <= t2_write_state;
    end
  end

  // write ports
  // t2 and the go never write one way in the same cycle. address, data and
  // mask follow t2 alone and the go reaches only the write enable, which
  // keeps the arbiter off the wide mask and data nets. a snoop's state
  // write carries the tag that it hit, so every t2 write can write the tag.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      t2_to_way[way] = t2_write && (t2_write_way == 2'(way));
      way_wen[way]   = t2_to_way[way] | (hold_fire && !hold_displaced && hold_way == 2'(way));
      if (t2_to_way[way]) begin
        way_waddr[way] = t2_set;
        way_wdata[way] = {22'd0, t2_write_state, t2_addr[51:12]};
        way_wmask[way] = MASK_WORD;
      end else begin
        way_waddr[way] = hold_set;
        way_wdata[way] = {22'd0, hold_state, t2_addr[51:12]};
        way_wmask[way] = MASK_STATE;
      end
    end
  end

  // displaced lines
  txf_tracker_displace #(
    .DISPLACE_SLOTS (DISPLACE_SLOTS)
  ) u_displace (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .waiting_sets    (waiting_sets),
    .own_alloc_valid (do_alloc),
    .own_alloc_entry ({t2_free_way, t2_set}),
    .candidate_valid (candidate_valid),
    .candidate_entry (candidate_entry),
    .room            (table_room),
    .alloc_valid     (do_displace),
    .alloc_addr      (t2_addr),
    .lookup_addr     (t1_table_addr),
    .lookup_hit      (table_hit),
    .lookup_live     (table_hit_live),
    .lookup_slot     (table_slot),
    .lookup_entry    (table_entry),
    .lookup_state    (table_state),
    .lookup_uses     (table_uses),
    .check_slot      (t2_table_slot),
    .share_valid     (do_share & t2_table_hit),
    .snoop_write     (snoop_write_table),
    .snoop_state     (snoop_new_state),
    .go_write        (hold_fire),
    .go_entry        (hold_entry),
    .go_state        (hold_state),
    .release_valid   (rel_valid),
    .release_entry   (rel_entry),
    .free_valid      (entry_freed),
    .slot_freed      (slot_freed),
    .refetch_start   (refetch_start),
    .refetch_addr    (table_refetch_addr),
    .refetch_write   (refetch_in_t2 & t2_refetch_displaced)
  );

  // status table
  txf_tracker_status u_status (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .alloc_valid     (do_take),
    .alloc_entry     (alloc_entry),
    .alloc_displaced (do_displace),
    .share_valid     (do_share),
    .share_entry     (share_entry),
    .go_valid        (hold_fire),
    .go_entry        (hold_entry),
    .go_error        (hold_error),
    .go_invalid      (hold_state == STATE_INVALID),
    .snoop_valid     (invalidate_q),
    .snoop_entry     (invalidate_entry_q),
    .data_valid      (data_done),
    .data_entry      (data_done_entry),
    .data_poison     (data_done_poison),
    .release_valid   (rel_valid),
    .release_entry   (rel_entry),
    .release_refetch (rel_refetch),
    .refetch_valid   (refetch_in_t2),
    .refetch_entry   (refetch_done_entry),
    .read_valid      (read_in_t2),
    .read_free_entry ({t2_free_way, t2_set}),
    .candidate_valid (candidate_valid),
    .candidate_entry (candidate_entry),
    .go_held         (hold_valid),
    .entry_valid     (entry_valid),
    .go_seen         (go_seen),
    .data_seen       (data_seen),
    .entry_error     (entry_error),
    .entry_invalid   (entry_invalid),
    .refetch_due     (refetch_due),
    .entry_displaced (entry_displaced),
    .entry_uses      (entry_uses),
    .entry_freed     (entry_freed),
    .entries_used    (entries_used)
  );

  // retry buffer
  txf_tracker_retry u_retry (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (read_waits & ~t2_retry),
    .push_wake       (read_wake),
    .push_set        (t2_set),
    .push_addr       (t2_addr),
    .push_slot       (t2_slot),
    .push_start      (t2_start),
    .push_end        (t2_end),
    .push_offset     (t2_offset),
    .push_on_entry   (t2_table_hit),
    .push_entry      (t2_table_entry),
    .head_ready      (retry_ready),
    .head_set        (retry_set),
    .head_addr       (retry_addr),
    .head_slot       (retry_slot),
    .head_start      (retry_start),
    .head_end        (retry_end),
    .head_offset     (retry_offset),
    .head_issue      (grant_retry),
    .head_done       (read_in_t2 & t2_retry & ~read_waits),
    .head_again      (read_waits & t2_retry),
    .release_valid   (rel_valid),
    .release_entry   (rel_entry),
    .slot_freed      (slot_freed),
    .candidate_valid (candidate_valid),
    .refetch_valid   (refetch_in_t2),
    .refetch_entry   (refetch_done_entry),
    .check_set       (t1_set),
    .holds_set       (retry_holds_set),
    .share_set       (t2_table_entry[5:0]),
    .holds_share_set (retry_holds_share),
    .waiting_sets    (waiting_sets),
    .count_next      (retry_count_next)
  );

  // snoop park
  txf_snoop_park u_snoop_park (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .replay_valid (replay_valid),
    .replay_index (replay_index),
    .replay_addr  (replay_addr),
    .replay_uqid  (replay_uqid),
    .replay_op    (replay_op),
    .replay_grant (grant_replay),
    .room         (snoop_room),
    .new_taken    (snoop_taken),
    .settle_valid (snoop_in_t2),
    .settle_new   (~t2_replay),
    .settle_index (t2_replay_index),
    .settle_park  (snoop_pending),
    .settle_entry (share_entry),
    .settle_addr  (t2_addr),
    .settle_uqid  (t2_uqid),
    .settle_op    (t2_op),
    .go_write     (hold_fire),
    .go_entry     (hold_entry),
    .park_count   (park_count)
  );

  // refetch request
  // the release unit sends no other refetch release until this one has
  // left t2
  assign refetch_start = rel_valid & rel_refetch & ~entry_freed;
  assign refetch_set   = refetch_entry_q[5:0];
  assign refetch_busy  = refetch_valid_q | (t1_valid & t1_refetch) | (t2_valid & t2_refetch);
  assign request_entry = t2_refetch ? refetch_done_entry : alloc_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      refetch_valid_q <= 1'b0;
    end else if (refetch_start) begin
      refetch_valid_q <= 1'b1;
    end else if (grant_refetch) begin
      refetch_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refetch_start) begin
      refetch_entry_q <= rel_entry;
    end
  end

  // rdshared requests
  txf_tracker_queue #(
    .WIDTH (46 + 8),
    .DEPTH (REQUEST_DEPTH)
  ) u_request_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (do_take | refetch_in_t2),
    .push_data  ({t2_addr, request_entry}),
    .pop        (req_valid & req_ready),
    .head_valid (req_valid),
    .head_data  ({req_addr, req_cqid}),
    .count      (request_count)
  );

  // snoop answers
  // an answer leaves straight from t2 when nothing is queued ahead of it,
  // which keeps a snoop miss at four cycles from pin to pin
  assign rsp_valid  = answer_head_valid | snoop_answer;
  assign rsp_opcode = answer_head_valid ? answer_head_opcode : answer_opcode;
  assign rsp_uqid   = answer_head_valid ? answer_head_uqid : t2_uqid;

  assign answer_push = snoop_answer & (answer_head_valid | ~rsp_ready);
  assign answer_pop  = answer_head_valid & rsp_ready;

  txf_tracker_queue #(
    .WIDTH (5 + 12),
    .DEPTH (ANSWER_DEPTH)
  ) u_answer_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (answer_push),
    .push_data  ({answer_opcode, t2_uqid}),
    .pop        (answer_pop),
    .head_valid (answer_head_valid),
    .head_data  ({answer_head_opcode, answer_head_uqid}),
    .count      (answer_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_answered <= 1'b0;
    end else begin
      snoop_answered <= rsp_valid & rsp_ready;
    end
  end

endmodule
