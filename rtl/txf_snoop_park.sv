module txf_snoop_park (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // next snoop to look up again
  output logic        replay_valid,
  output logic [4:0]  replay_index,
  output logic [51:6] replay_addr,
  output logic [11:0] replay_uqid,
  output logic [1:0]  replay_op,
  input  logic        replay_grant,

  // room for a new snoop at the port
  output logic        room,
  input  logic        new_taken,

  // lookup result of a snoop, from t2
  input  logic        settle_valid,
  input  logic        settle_new,
  input  logic [4:0]  settle_index,
  input  logic        settle_park,
  input  logic [7:0]  settle_entry,
  input  logic [51:6] settle_addr,
  input  logic [11:0] settle_uqid,
  input  logic [1:0]  settle_op,

  // go state writes
  input  logic        go_write,
  input  logic [7:0]  go_entry,

  output logic [4:0]  park_count
);

  // slots 0 to 15 are the park, slot 16 is the recirculation register
  localparam int SLOTS         = 17;
  localparam int RECIRCULATION = 16;

  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] busy_q;
  logic [SLOTS-1:0] wake_q;
  logic [SLOTS-1:0] select_q;
  logic             select_valid_q;
  logic [4:0]       occupied_q;
  logic [4:0]       admitted_q;
  logic             room_q;

  logic [7:0]       slot_entry [SLOTS];
  logic [51:6]      slot_addr  [SLOTS];
  logic [11:0]      slot_uqid  [SLOTS];
  logic [1:0]       slot_op    [SLOTS];

  logic [15:0]      free_first;
  logic             park_has_free;
  logic             from_recirculation;
  logic             settle_parks;
  logic             settle_answers;
  logic [SLOTS-1:0] settle_slot;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] clear_slot;
  logic [SLOTS-1:0] grant_slot;
  logic [SLOTS-1:0] go_match;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] busy_next;
  logic [SLOTS-1:0] wake_next;
  logic [SLOTS-1:0] ready_next;
  logic [SLOTS-1:0] select_next;
  logic             free_next;
  logic             go_event_q;
  logic [7:0]       go_entry_q;
  logic [4:0]       occupied_next;
  logic [4:0]       admitted_next;

  // first free park entry
  always_comb begin
    free_first = '0;
    for (int index = 15; index >= 0; index--) begin
      if (!valid_q[index]) begin
        free_first        = '0;
        free_first[index] = 1'b1;
      end
    end
  end

  assign park_has_free = ~&valid_q[15:0];

  // where a settled snoop goes
  // a new snoop or the recirculation register takes the first free park
  // entry, or else the register. a replayed park entry keeps its own slot.
  assign from_recirculation = ~settle_new & (settle_index == 5'(RECIRCULATION));
  assign settle_parks       = settle_valid & settle_park;
  assign settle_answers     = settle_valid & ~settle_park & ~settle_new;

  always_comb begin
    settle_slot = '0;
    if (!settle_new) begin
      settle_slot[settle_index] = 1'b1;
    end
  end

  always_comb begin
    write_slot = '0;
    clear_slot = '0;
    if (settle_parks) begin
      if (settle_new || from_recirculation) begin
        if (park_has_free) begin
          write_slot[15:0] = free_first;
        end else begin
          write_slot[RECIRCULATION] = 1'b1;
        end
        if (from_recirculation && park_has_free) begin
          clear_slot[RECIRCULATION] = 1'b1;
        end
      end else begin
        write_slot = settle_slot;
      end
    end
    if (settle_answers) begin
      clear_slot = settle_slot;
    end
  end

  // wake bits
  // a go write is applied to the slots one cycle after it lands, so it also
  // reaches a snoop that enters in the cycle of the write, and the arbiter
  // stays off this logic. a snoop never parks on an entry whose go has
  // already been written, because a go that lands before the snoop's t2
  // sits in the holding register during its t1 and is seen through the
  // bypass. a slot therefore enters asleep.
  always_ff @(posedge clk) begin
    if (reset) begin
      go_event_q <= 1'b0;
    end else begin
      go_event_q <= go_write;
    end
  end

  always_ff @(posedge clk) begin
    go_entry_q <= go_entry;
  end

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      go_match[index] = go_event_q && (slot_entry[index] == go_entry_q);
    end
  end

  assign grant_slot = replay_grant ? select_q : '0;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      valid_next[index] = (valid_q[index] & ~clear_slot[index]) | write_slot[index];
      if (write_slot[index]) begin
        busy_next[index] = 1'b0;
        wake_next[index] = 1'b0;
      end else begin
        busy_next[index] = (busy_q[index] | grant_slot[index]) & ~(settle_valid & settle_slot[index]);
        wake_next[index] = valid_q[index] & (wake_q[index] | go_match[index]);
      end
    end
  end

  // the recirculation register goes back to t0 as soon as a park entry is
  // free, to move down into it, or when its own go has been written
  assign free_next = ~&valid_next[15:0];

  always_comb begin
    ready_next = valid_next & ~busy_next & wake_next;
    ready_next[RECIRCULATION] = valid_next[RECIRCULATION] & ~busy_next[RECIRCULATION]
                              & (wake_next[RECIRCULATION] | free_next);
  end

  always_comb begin
    select_next = '0;
    for (int index = 15; index >= 0; index--) begin
      if (ready_next[index]) begin
        select_next        = '0;
        select_next[index] = 1'b1;
      end
    end
    if (ready_next[RECIRCULATION]) begin
      select_next                = '0;
      select_next[RECIRCULATION] = 1'b1;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q        <= '0;
      busy_q         <= '0;
      wake_q         <= '0;
      select_q       <= '0;
      select_valid_q <= 1'b0;
    end else begin
      valid_q        <= valid_next;
      busy_q         <= busy_next;
      wake_q         <= wake_next;
      select_q       <= select_next;
      select_valid_q <= |ready_next;
    end
  end

  // admission
  // a snoop is taken at the port only with a slot reserved for it, from the
  // input buffer until its first lookup settles, so a snoop that finds its
  // line pending always finds a park entry or the register free, and no
  // snoop waits at the input for the park
  assign occupied_next = occupied_q + {4'd0, settle_parks & settle_new} - {4'd0, settle_answers};
  assign admitted_next = admitted_q + {4'd0, new_taken} - {4'd0, settle_valid & settle_new};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied_q <= 5'd0;
      admitted_q <= 5'd0;
      room_q     <= 1'b1;
    end else begin
      occupied_q <= occupied_next;
      admitted_q <= admitted_next;
      room_q     <= ({1'b0, occupied_next} + {1'b0, admitted_next}) < 6'(SLOTS);
    end
  end

  assign room       = room_q;
  assign park_count = occupied_q;

  // slot contents, each on its own clock gate
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic        slot_clk;
    logic [7:0]  entry;
    logic [51:6] addr;
    logic [11:0] uqid;
    logic [1:0]  op;

    txf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot[index]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= settle_entry;
      addr  <= settle_addr;
      uqid  <= settle_uqid;
      op    <= settle_op;
    end

    assign slot_entry[index] = entry;
    assign slot_addr[index]  = addr;
    assign slot_uqid[index]  = uqid;
    assign slot_op[index]    = op;
  end

  // replay candidate
  always_comb begin
    replay_index = '0;
    replay_addr  = '0;
    replay_uqid  = '0;
    replay_op    = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (select_q[index]) begin
        replay_index = replay_index | 5'(index);
        replay_addr  = replay_addr  | slot_addr[index];
        replay_uqid  = replay_uqid  | slot_uqid[index];
        replay_op    = replay_op    | slot_op[index];
      end
    end
  end

  assign replay_valid = select_valid_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(settle_parks && settle_new && !park_has_free && valid_q[RECIRCULATION]));
      assert (!(replay_grant && !replay_valid));
      assert (({1'b0, occupied_q} + {1'b0, admitted_q}) <= 6'(SLOTS));
      assert (!(new_taken && !room_q));
    end
  end

endmodule
