module txf_regs (
  input  logic        clk,
  input  logic        reset,

  // access from the apb bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] access_rdata,
  output logic        access_error,

  // control
  output logic        fetch_enable,
  output logic [15:0] quarantine_cycles,

  // status
  input  logic        quarantine_active,
  input  logic [8:0]  entries_used,
  input  logic        queue_empty,
  input  logic [4:0]  park_count,

  // events
  input  logic        desc_accepted,
  input  logic        zero_length,
  input  logic        read_issued,
  input  logic        lines_released,
  input  logic        snoop_answered,
  input  logic        req_stall,
  input  logic        go_drop_unexpected,
  input  logic        go_drop_duplicate,
  input  logic        go_bad_opcode,
  input  logic        go_error_state,
  input  logic        snp_bad_opcode,
  input  logic        data_drop_unexpected,
  input  logic        data_drop_duplicate,
  input  logic        data_poison
);

  localparam logic [11:2] ADDR_CTRL        = 10'h000;
  localparam logic [11:2] ADDR_STATUS      = 10'h001;
  localparam logic [11:2] ADDR_QUARANTINE  = 10'h002;
  localparam logic [11:2] ADDR_ERROR       = 10'h003;
  localparam logic [11:2] ADDR_DESC_COUNT  = 10'h004;
  localparam logic [11:2] ADDR_READ_COUNT  = 10'h005;
  localparam logic [11:2] ADDR_LINE_COUNT  = 10'h006;
  localparam logic [11:2] ADDR_SNOOP_COUNT = 10'h007;
  localparam logic [11:2] ADDR_DROP_COUNT  = 10'h008;
  localparam logic [11:2] ADDR_PARK        = 10'h009;
  localparam logic [11:2] ADDR_STALL_COUNT = 10'h00A;
  localparam logic [11:2] ADDR_ID          = 10'h00B;

  localparam logic [31:0] BLOCK_ID = 32'h5458_4601;

  logic        write_ctrl;
  logic        write_quarantine;
  logic        write_error;
  logic        clear;

  logic [8:0]  error_event;
  logic [8:0]  error_status;
  logic        desc_event;
  logic        read_event;
  logic        line_event;
  logic        snoop_event;
  logic        stall_event;
  logic        go_drop_event;
  logic        data_drop_event;
  logic        quarantine_status;
  logic [8:0]  entries_status;
  logic        idle_status;
  logic [4:0]  park_now;
  logic [4:0]  park_peak;

  logic [31:0] desc_count;
  logic [31:0] read_count;
  logic [31:0] line_count;
  logic [31:0] snoop_count;
  logic [31:0] drop_count;
  logic [31:0] stall_count;

  // write decode
  assign write_ctrl       = access_valid & access_write & (access_addr == ADDR_CTRL);
  assign write_quarantine = access_valid & access_write & (access_addr == ADDR_QUARANTINE);
  assign write_error      = access_valid & access_write & (access_addr == ADDR_ERROR);
  assign clear            = write_ctrl & access_wdata[8];

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_enable      <= 1'b1;
      quarantine_cycles <= 16'h0800;
    end else begin
      if (write_ctrl) begin
        fetch_enable <= access_wdata[0];
      end
      if (write_quarantine) begin
        quarantine_cycles <= access_wdata[15:0];
      end
    end
  end

  // event and status inputs are registered here, so the other units'
  // paths end at these flops
  always_ff @(posedge clk) begin
    if (reset) begin
      error_event       <= '0;
      desc_event        <= 1'b0;
      read_event        <= 1'b0;
      line_event        <= 1'b0;
      snoop_event       <= 1'b0;
      stall_event       <= 1'b0;
      go_drop_event     <= 1'b0;
      data_drop_event   <= 1'b0;
      quarantine_status <= 1'b0;
      entries_status    <= '0;
      idle_status       <= 1'b0;
      park_now          <= '0;
    end else begin
      error_event[0]    <= go_drop_unexpected;
      error_event[1]    <= go_drop_duplicate;
      error_event[2]    <= data_drop_unexpected;
      error_event[3]    <= data_drop_duplicate;
      error_event[4]    <= data_poison;
      error_event[5]    <= go_error_state;
      error_event[6]    <= zero_length;
      error_event[7]    <= go_bad_opcode;
      error_event[8]    <= snp_bad_opcode;
      desc_event        <= desc_accepted;
      read_event        <= read_issued;
      line_event        <= lines_released;
      snoop_event       <= snoop_answered;
      stall_event       <= req_stall;
      go_drop_event     <= go_drop_unexpected | go_drop_duplicate | go_bad_opcode;
      data_drop_event   <= data_drop_unexpected | data_drop_duplicate;
      quarantine_status <= quarantine_active;
      entries_status    <= entries_used;
      idle_status       <= (entries_used == 9'd0) & queue_empty;
      park_now          <= park_count;
    end
  end

  // sticky errors, a new event wins over a clear of the same bit
  always_ff @(posedge clk) begin
    if (reset) begin
      error_status <= '0;
    end else if (write_error) begin
      error_status <= (error_status & ~access_wdata[8:0]) | error_event;
    end else begin
      error_status <= error_status | error_event;
    end
  end

  // counters
  txf_counter u_desc_count (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .increment ({1'b0, desc_event}),
    .count     (desc_count)
  );

  txf_counter u_read_count (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .increment ({1'b0, read_event}),
    .count     (read_count)
  );

  txf_counter u_line_count (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .increment ({1'b0, line_event}),
    .count     (line_count)
  );

  txf_counter u_snoop_count (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .increment ({1'b0, snoop_event}),
    .count     (snoop_count)
  );

  // a go and a data message can both be dropped in one cycle
  txf_counter u_drop_count (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .increment ({go_drop_event & data_drop_event, go_drop_event ^ data_drop_event}),
    .count     (drop_count)
  );

  txf_counter u_stall_count (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .increment ({1'b0, stall_event}),
    .count     (stall_count)
  );

  // the peak takes the same count as park_now in the same cycle, so a
  // read never shows it below the count
  always_ff @(posedge clk) begin
    if (reset) begin
      park_peak <= '0;
    end else if (clear || park_count > park_peak) begin
      park_peak <= park_count;
    end
  end

  // read mux
  always_comb begin
    access_rdata = '0;
    access_error = 1'b0;
    case (access_addr)
      ADDR_CTRL:        access_rdata[0] = fetch_enable;
      ADDR_STATUS:      access_rdata = {7'd0, entries_status, 14'd0, idle_status, quarantine_status};
      ADDR_QUARANTINE:  access_rdata[15:0] = quarantine_cycles;
      ADDR_ERROR:       access_rdata[8:0] = error_status;
      ADDR_DESC_COUNT:  access_rdata = desc_count;
      ADDR_READ_COUNT:  access_rdata = read_count;
      ADDR_LINE_COUNT:  access_rdata = line_count;
      ADDR_SNOOP_COUNT: access_rdata = snoop_count;
      ADDR_DROP_COUNT:  access_rdata = drop_count;
      ADDR_PARK:        access_rdata = {19'd0, park_peak, 3'd0, park_now};
      ADDR_STALL_COUNT: access_rdata = stall_count;
      ADDR_ID:          access_rdata = BLOCK_ID;
      default:          access_error = 1'b1;
    endcase
  end

endmodule
