module txf_tracker_retry (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // a new read that has to wait, from t2. the wake and entry inputs also
  // carry the outcome of a retried lookup.
  input  logic        push,
  input  logic        push_wake,
  input  logic [5:0]  push_set,
  input  logic [51:6] push_addr,
  input  logic [7:0]  push_slot,
  input  logic        push_start,
  input  logic        push_end,
  input  logic [5:0]  push_offset,
  input  logic        push_on_entry,
  input  logic [7:0]  push_entry,

  // oldest entry, looked up again from t0
  output logic        head_ready,
  output logic [5:0]  head_set,
  output logic [51:6] head_addr,
  output logic [7:0]  head_slot,
  output logic        head_start,
  output logic        head_end,
  output logic [5:0]  head_offset,
  input  logic        head_issue,

  // outcome of that lookup, from t2
  input  logic        head_done,
  input  logic        head_again,

  // releases, freed table slots and lines fetched again
  input  logic        release_valid,
  input  logic [7:0]  release_entry,
  input  logic        slot_freed,
  input  logic        candidate_valid,
  input  logic        refetch_valid,
  input  logic [7:0]  refetch_entry,

  // set check for the read now in t1
  input  logic [5:0]  check_set,
  output logic        holds_set,

  // set check for a displaced entry that the read now in t2 would share
  input  logic [5:0]  share_set,
  output logic        holds_share_set,

  output logic [63:0] waiting_sets,
  output logic [2:0]  count_next
);

  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic        busy_q;
  logic [3:0]  valid_q;
  logic [3:0]  wake_q;
  logic        ready_q;

  logic [1:0]  head_next;
  logic [1:0]  tail_next;
  logic        busy_next;
  logic [3:0]  valid_next;
  logic [3:0]  wake_next;
  logic [3:0]  wake_held;
  logic [3:0]  freed_wakes;
  logic        ready_held;
  logic        ready_freed;
  logic [3:0]  release_match;
  logic [3:0]  check_match;
  logic [3:0]  share_match;
  logic        wake_now;
  logic [5:0]  release_set;
  logic        candidate_q;
  logic        candidate_opened;
  logic [3:0]  on_entry_q;
  logic [7:0]  wait_entry_q [4];

  logic [5:0]  entry_set    [4];
  logic [51:6] entry_addr   [4];
  logic [7:0]  entry_slot   [4];
  logic [3:0]  entry_start;
  logic [3:0]  entry_end;
  logic [5:0]  entry_offset [4];

  assign head_ready  = ready_q;
  assign head_set    = entry_set[head_q];
  assign head_addr   = entry_addr[head_q];
  assign head_slot   = entry_slot[head_q];
  assign head_start  = entry_start[head_q];
  assign head_end    = entry_end[head_q];
  assign head_offset = entry_offset[head_q];

  assign count_next  = count_q + {2'd0, push} - {2'd0, head_done};

  // occupancy
  always_comb begin
    head_next  = head_q;
    tail_next  = tail_q;
    valid_next = valid_q;
    if (push) begin
      tail_next          = tail_q + 2'd1;
      valid_next[tail_q] = 1'b1;
    end
    if (head_done) begin
      head_next          = head_q + 2'd1;
      valid_next[head_q] = 1'b0;
    end
    busy_next = (busy_q | head_issue) & ~head_done & ~head_again;
  end

  // wake bits
  // the head's bit is cleared when it is issued and set again by any release
  // in its set from then on, because its lookup may have read the set
  // before that release landed. a read that waits on a displaced entry
  // wakes on a release of that entry too. an entry that is fetched again
  // turns pending in t2 and wakes the same reads, which may share it now.
  // no read is in t2 beside it, so held reads are the only ones to wake.
  assign release_set = release_entry[5:0];

  // a free entry for a displaced read has appeared. a read that found none
  // in t2 is looked up again, since a release in another set does not wake
  // it otherwise.
  assign candidate_opened = candidate_valid & ~candidate_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_q <= 1'b0;
    end else begin
      candidate_q <= candidate_valid;
    end
  end

  // a freed table slot (slot_freed) wakes every read in the buffer, the one
  // that enters in this cycle too. the flag comes late, from the release
  // through the status table and the slot table, so it is kept out of the
  // wake terms below and joins each wake bit and the ready flag in their
  // last gate.
  assign wake_now = push_wake
                  | (release_valid && (push_set == release_set))
                  | (release_valid && push_on_entry && (push_entry == release_entry));

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      release_match[index] = valid_q[index]
                           && (candidate_opened
                            || (release_valid && (entry_set[index] == release_set))
                            || (release_valid && on_entry_q[index] && (wait_entry_q[index] == release_entry))
                            || (refetch_valid && (entry_set[index] == refetch_entry[5:0]))
                            || (refetch_valid && on_entry_q[index] && (wait_entry_q[index] == refetch_entry)));
      wake_held[index]     = wake_q[index];
      if (head_issue && head_q == 2'(index)) begin
        wake_held[index] = 1'b0;
      end
      if (head_again && head_q == 2'(index) && wake_now) begin
        wake_held[index] = 1'b1;
      end
      if (release_match[index]) begin
        wake_held[index] = 1'b1;
      end
      if (push && tail_q == 2'(index)) begin
        wake_held[index] = wake_now;
      end
      freed_wakes[index] = valid_q[index]
                         || (push && tail_q == 2'(index))
                         || (head_again && head_q == 2'(index));
    end
  end

  assign wake_next   = wake_held | ({4{slot_freed}} & freed_wakes);
  assign ready_held  = valid_next[head_next] & wake_held[head_next] & ~busy_next;
  assign ready_freed = valid_next[head_next] & freed_wakes[head_next] & ~busy_next;

  // entry waited on, renewed by every lookup
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if ((push && tail_q == 2'(index)) || (head_again && head_q == 2'(index))) begin
        on_entry_q[index]   <= push_on_entry;
        wait_entry_q[index] <= push_entry;
      end
    end
  end

  // set check
  // a new read to a set held here queues behind it. the check is made in t1
  // against the state that t2 will see.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (push && tail_q == 2'(index)) begin
        check_match[index] = (push_set == check_set);
      end else begin
        check_match[index] = valid_next[index] && (entry_set[index] == check_set);
      end
    end
  end

  assign holds_set = |check_match;

  // a new read in t2 is not in the buffer yet, so valid_q is current for it
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      share_match[index] = valid_q[index] && (entry_set[index] == share_set);
    end
  end

  assign holds_share_set = |share_match;

  always_comb begin
    waiting_sets = '0;
    for (int index = 0; index < 4; index++) begin
      if (valid_q[index]) begin
        waiting_sets[entry_set[index]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q  <= 2'd0;
      tail_q  <= 2'd0;
      count_q <= 3'd0;
      busy_q  <= 1'b0;
      valid_q <= 4'd0;
      wake_q  <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      head_q  <= head_next;
      tail_q  <= tail_next;
      count_q <= count_next;
      busy_q  <= busy_next;
      valid_q <= valid_next;
      wake_q  <= wake_next;
      ready_q <= ready_held | (slot_freed & ready_freed);
    end
  end

  // entries
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic [5:0]  set;
    logic [51:6] addr;
    logic [7:0]  slot;
    logic        start;
    logic        last;
    logic [5:0]  offset;

    txf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (tail_q == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set    <= push_set;
      addr   <= push_addr;
      slot   <= push_slot;
      start  <= push_start;
      last   <= push_end;
      offset <= push_offset;
    end

    assign entry_set[index]    = set;
    assign entry_addr[index]   = addr;
    assign entry_slot[index]   = slot;
    assign entry_start[index]  = start;
    assign entry_end[index]    = last;
    assign entry_offset[index] = offset;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && count_q == 3'd4));
      assert (!(head_issue && !head_ready));
      assert (!((head_done || head_again) && !busy_q));
      assert (!(push && head_done));
    end
  end

endmodule
