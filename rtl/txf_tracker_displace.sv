module txf_tracker_displace
  import txf_pkg::*;
#(
  parameter int DISPLACE_SLOTS = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // free entry for the next displaced read
  input  logic [255:0] entry_valid,
  input  logic [63:0]  waiting_sets,
  input  logic         own_alloc_valid,
  input  logic [7:0]   own_alloc_entry,
  output logic         candidate_valid,
  output logic [7:0]   candidate_entry,
  output logic         room,

  // displaced allocation from t2
  input  logic         alloc_valid,
  input  logic [51:6]  alloc_addr,

  // compare from t1
  input  logic [51:6]  lookup_addr,
  output logic         lookup_hit,
  output logic         lookup_live,
  output logic [$clog2(DISPLACE_SLOTS)-1:0] lookup_slot,
  output logic [7:0]   lookup_entry,
  output logic [1:0]   lookup_state,
  output logic [1:0]   lookup_uses,

  // slot of the t2 hit, its share and its snoop state write
  input  logic [$clog2(DISPLACE_SLOTS)-1:0] check_slot,
  input  logic         share_valid,
  input  logic         snoop_write,
  input  logic [1:0]   snoop_state,

  // go state write
  input  logic         go_write,
  input  logic [7:0]   go_entry,
  input  logic [1:0]   go_state,

  // release of one use, and the entry freed by it
  input  logic         release_valid,
  input  logic [7:0]   release_entry,
  input  logic         free_valid,
  output logic         slot_freed,

  // line fetched again, its slot taken at the release and its state
  // written from t2
  input  logic         refetch_start,
  output logic [51:6]  refetch_addr,
  input  logic         refetch_write
);

  localparam int SLOTS     = DISPLACE_SLOTS;
  localparam int SLOT_BITS = $clog2(DISPLACE_SLOTS);

  logic [SLOTS-1:0] valid_q;
  logic             room_q;
  logic [51:6]      slot_addr  [SLOTS];
  logic [7:0]       slot_entry [SLOTS];
  logic [1:0]       slot_state [SLOTS];
  logic [1:0]       slot_uses  [SLOTS];

  logic [SLOTS-1:0] open_slot;
  logic [SLOT_BITS-1:0] open_index;
  logic [SLOTS-1:0] alloc_slot;
  logic [SLOTS-1:0] snoop_slot;
  logic [SLOTS-1:0] go_slot;
  logic [SLOTS-1:0] share_slot;
  logic [SLOTS-1:0] release_slot;
  logic [SLOTS-1:0] refetch_slot_q;
  logic [SLOTS-1:0] refetch_slot;
  logic             release_hit;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] state_enable;
  logic [1:0]       state_next [SLOTS];
  logic [SLOTS-1:0] go_aimed;
  logic [1:0]       state_held [SLOTS];
  logic [1:0]       uses_next  [SLOTS];
  logic [SLOTS-1:0] match;
  logic             alloc_match;
  logic             match_freed;
  logic [SLOT_BITS-1:0] match_index;
  logic [7:0]       match_entry;
  logic [1:0]       match_state;
  logic [1:0]       match_state_held;
  logic [1:0]       match_state_kept;
  logic             match_go;
  logic [1:0]       match_uses;

  logic [255:0]     open_entry;
  logic [15:0]      group_any;
  logic [3:0]       group_low [16];
  logic             next_valid;
  logic [7:0]       next_entry;

  // lowest free slot
  // a slot freed in this cycle is still valid here and is taken one cycle
  // later at the earliest
  always_comb begin
    open_slot  = '0;
    open_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!valid_q[slot]) begin
        open_slot       = '0;
        open_slot[slot] = 1'b1;
        open_index      = SLOT_BITS'(slot);
      end
    end
  end

  assign room = room_q;

  // slot events
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      alloc_slot[slot]   = alloc_valid && open_slot[slot];
      snoop_slot[slot]   = snoop_write && (check_slot == SLOT_BITS'(slot));
      go_slot[slot]      = go_write && valid_q[slot] && (slot_entry[slot] == go_entry);
      share_slot[slot]   = share_valid && (check_slot == SLOT_BITS'(slot));
      release_slot[slot] = release_valid && valid_q[slot] && (slot_entry[slot] == release_entry);
      free_slot[slot]    = free_valid && release_slot[slot];
      refetch_slot[slot] = refetch_write && refetch_slot_q[slot];

      // the state that the slot takes without this cycle's go, and whether
      // the go, if written, takes it over
      go_aimed[slot] = valid_q[slot] && (slot_entry[slot] == go_entry) && !snoop_slot[slot];
      if (snoop_slot[slot]) begin
        state_held[slot] = snoop_state;
      end else if (refetch_slot[slot]) begin
        state_held[slot] = STATE_PENDING;
      end else begin
        state_held[slot] = slot_state[slot];
      end

      state_enable[slot] = snoop_slot[slot] | go_slot[slot] | refetch_slot[slot];
      state_next[slot]   = (go_write && go_aimed[slot]) ? go_state : state_held[slot];

      // a share and a release of one entry in one cycle cancel
      if (share_slot[slot] && !release_slot[slot]) begin
        uses_next[slot] = slot_uses[slot] + 2'd1;
      end else if (release_slot[slot] && !share_slot[slot]) begin
        uses_next[slot] = slot_uses[slot] - 2'd1;
      end else begin
        uses_next[slot] = slot_uses[slot];
      end
    end
  end

  // the freed condition is late in the cycle, so it is applied after the
  // reductions over the slots rather than ahead of them
  assign release_hit = |release_slot;
  assign slot_freed  = free_valid & release_hit;

  // the room flag is formed a cycle ahead, which keeps the 64-slot
  // reduction off the t2 decisions
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      room_q  <= 1'b1;
    end else begin
      valid_q <= (valid_q & ~free_slot) | alloc_slot;
      room_q  <= ~&(valid_q | alloc_slot) | slot_freed;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [51:6] addr;
    logic [7:0]  entry;
    logic [1:0]  state;
    logic [1:0]  uses;

    txf_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr  <= alloc_addr;
      entry <= candidate_entry;
    end

    always_ff @(posedge clk) begin
      if (alloc_slot[slot]) begin
        state <= STATE_PENDING;
        uses  <= 2'd1;
      end else begin
        if (state_enable[slot]) begin
          state <= state_next[slot];
        end
        uses <= uses_next[slot];
      end
    end

    assign slot_addr[slot]  = addr;
    assign slot_entry[slot] = entry;
    assign slot_state[slot] = state;
    assign slot_uses[slot]  = uses;
  end

  // line fetched again
  // the slot of the released entry is kept from the release, so the address
  // is read from registers while the request waits for its lookup
  always_ff @(posedge clk) begin
    if (refetch_start) begin
      refetch_slot_q <= release_slot;
    end
  end

  always_comb begin
    refetch_addr = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      refetch_addr = refetch_addr | ({46{refetch_slot_q[slot]}} & slot_addr[slot]);
    end
  end

  // compare
  // state and use count are taken after this cycle's updates, so a lookup
  // sees a snoop write, a go, a share or a release that lands at the end of
  // its t1
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = valid_q[slot] && (slot_addr[slot] == lookup_addr);
    end
  end

  assign alloc_match = alloc_valid && (alloc_addr == lookup_addr);

  always_comb begin
    match_index = '0;
    match_entry = '0;
    match_uses  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match_index = match_index | ({SLOT_BITS{match[slot]}} & SLOT_BITS'(slot));
      match_entry = match_entry | ({8{match[slot]}} & slot_entry[slot]);
      match_uses  = match_uses  | ({2{match[slot]}} & uses_next[slot]);
    end
  end

  // the matched state after this cycle's updates. the go write comes late,
  // from the holding register's conflict checks against t0 and t2, so the
  // state is formed both ways over the slots and the go selects between
  // them in the last gate.
  always_comb begin
    match_state_held = '0;
    match_state_kept = '0;
    match_go         = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match_state_held = match_state_held | ({2{match[slot]}} & state_held[slot]);
      match_state_kept = match_state_kept | ({2{match[slot] & ~go_aimed[slot]}} & state_held[slot]);
      match_go         = match_go | (match[slot] & go_aimed[slot]);
    end
  end

  assign match_state = go_write ? (match_state_kept | ({2{match_go}} & go_state)) : match_state_held;

  // a slot freed at the end of t1 is cancelled here, and a slot freed
  // before the compare gives no match, so the hit needs no check of the
  // slot in t2. a slot is free one cycle after it is freed at the earliest,
  // so it cannot be refilled in between either.
  assign match_freed = free_valid & (|(match & release_slot));

  assign lookup_hit   = (|match) | alloc_match;
  assign lookup_live  = lookup_hit & ~match_freed;
  assign lookup_slot  = alloc_match ? open_index      : match_index;
  assign lookup_entry = alloc_match ? candidate_entry : match_entry;
  assign lookup_state = alloc_match ? STATE_PENDING   : match_state;
  assign lookup_uses  = alloc_match ? 2'd1            : match_uses;

  // candidate entry
  // the lowest free entry outside every set that a waiting read needs. the
  // entry that the read now in t2 takes, in its own set or as the
  // candidate, is still free in entry_valid and is left out here.
  always_comb begin
    for (int entry = 0; entry < 256; entry++) begin
      open_entry[entry] = !entry_valid[entry]
                        && !waiting_sets[entry % 64]
                        && !(own_alloc_valid && (own_alloc_entry == 8'(entry)))
                        && !(alloc_valid && (candidate_entry == 8'(entry)));
    end
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |open_entry[group * 16 +: 16];
      group_low[group] = '0;
      for (int member = 15; member >= 0; member--) begin
        if (open_entry[group * 16 + member]) begin
          group_low[group] = 4'(member);
        end
      end
    end
  end

  always_comb begin
    next_valid = 1'b0;
    next_entry = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) begin
        next_valid = 1'b1;
        next_entry = {4'(group), group_low[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_entry <= '0;
    end else begin
      candidate_valid <= next_valid;
      candidate_entry <= next_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(alloc_valid && !room));
      assert (room == ~&valid_q);
      assert (!(alloc_valid && !candidate_valid));
      assert ((match & (match - 1'b1)) == '0);
      assert (!(alloc_match && (|match)));
      assert (!(snoop_write && !valid_q[check_slot]));
      assert (!(share_valid && !valid_q[check_slot]));
      assert (!(|(snoop_slot & go_slot)));
      assert (!(|(refetch_slot & (snoop_slot | go_slot))));
    end
  end

endmodule
