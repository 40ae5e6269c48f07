`timescale 1ns / 1ps

module txf_tb;

  import txf_tb_pkg::*;
  import txf_tb_model::*;

  // ports of the design
  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         h2d_req_valid;
  logic         h2d_req_ready;
  logic [2:0]   h2d_req_opcode;
  logic [51:6]  h2d_req_addr;
  logic [11:0]  h2d_req_uqid;
  logic         h2d_rsp_valid;
  logic         h2d_rsp_ready;
  logic [3:0]   h2d_rsp_opcode;
  logic [3:0]   h2d_rsp_state;
  logic [11:0]  h2d_rsp_cqid;
  logic         h2d_data_valid;
  logic         h2d_data_ready;
  logic [511:0] h2d_data_data;
  logic [11:0]  h2d_data_cqid;
  logic         h2d_data_poison;
  logic         d2h_req_valid;
  logic         d2h_req_ready;
  logic [4:0]   d2h_req_opcode;
  logic [51:6]  d2h_req_addr;
  logic [11:0]  d2h_req_cqid;
  logic         d2h_rsp_valid;
  logic         d2h_rsp_ready;
  logic [4:0]   d2h_rsp_opcode;
  logic [11:0]  d2h_rsp_uqid;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         line_valid;
  logic         line_ready;
  logic [511:0] line_data;
  logic [63:0]  line_be;
  logic         line_start;
  logic         line_end;
  logic         line_error;
  logic [15:0]  line_tag;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         mac_clk = 1'b0;
  logic         mac_rst_n = 1'b0;
  logic [511:0] mac_in_data;
  logic [63:0]  mac_in_keep;
  logic [19:0]  mac_in_user;
  logic         mac_in_valid;
  logic         mac_in_start;
  logic         mac_in_end;
  logic         mac_in_error;
  logic [511:0] mac_out_data;
  logic [63:0]  mac_out_keep;
  logic [19:0]  mac_out_user;
  logic         mac_out_valid;
  logic         mac_out_start;
  logic         mac_out_end;
  logic         mac_out_error;

  txf_top dut (.*);

  txf_tb_host u_host (.*);
  txf_tb_snoop u_snoop (.*);
  txf_tb_engine u_engine (.*);
  txf_tb_apb u_apb (.*);
  txf_tb_mac u_mac (.*);

  // clocks
  real link_period = 0.9412;
  string test_name = "workload";

  initial begin
    void'($value$plusargs("period_ns=%f", link_period));
    #0.3;
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #0.1;
    forever #0.64 mac_clk = ~mac_clk;
  end

  initial begin
    #1.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

`ifdef TXF_TEST_MODE
  // in test mode scan_clk copies apb_clk, so the APB agent keeps its own timing
  bit scan_follow = 1'b0;

  always @(apb_clk)
    scan_clk = scan_follow && apb_clk;
`endif

  // link reset as seen at the ports
  bit link_port_low = 1'b1;
  bit link_reset_taken = 1'b0;
  int quarantine_cycles = QUARANTINE_RESET;
  longint cycle_limit = 60000;
  longint quarantine_violations = 0;

  always @(posedge link_clk) begin
    bit definite;
    cycle <= cycle + 1;
    if (!link_rst_n && !link_port_low) begin
      link_port_low = 1'b1;
      link_fall_edge = cycle;
      link_reset_taken = 1'b0;
    end
    if (link_rst_n && link_port_low) begin
      link_port_low = 1'b0;
      link_rise_edge = cycle;
    end
    link_in_reset = link_port_low || cycle <= link_rise_edge + 3;
    definite = cycle >= link_fall_edge + 5 && (link_port_low || cycle <= link_rise_edge + 1);
    if (definite) begin
      if (!link_reset_taken) begin
        model.link_reset();
        link_reset_taken = 1'b1;
        link_monitor_on = 1'b1;
        link_pause = 1'b0;
      end
      check(!desc_ready && !h2d_req_ready && !h2d_rsp_ready && !h2d_data_ready,
            $sformatf("ready during link reset: desc %0d h2d_req %0d h2d_rsp %0d h2d_data %0d", desc_ready,
                      h2d_req_ready, h2d_rsp_ready, h2d_data_ready));
      check(!line_valid && !d2h_req_valid && !d2h_rsp_valid,
            $sformatf("valid during link reset: line %0d d2h_req %0d d2h_rsp %0d", line_valid, d2h_req_valid,
                      d2h_rsp_valid));
    end
    if (link_monitor_on && !link_port_low && link_rise_edge >= 0 && cycle <= link_rise_edge + quarantine_cycles &&
        d2h_req_valid) begin
      quarantine_violations++;
      if (quarantine_violations <= 3)
        fail($sformatf("RdShared line %012h cqid %03h valid %0d cycles after the link reset, inside the quarantine",
                       d2h_req_addr, d2h_req_cqid, cycle - link_rise_edge));
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %s still running at cycle %0d", test_name, cycle));
      finish_run(1'b1);
    end
  end

  // port trace for a window of cycles (+trace_from=N +trace_to=M)
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic string channel(string name, logic valid, logic ready, string payload);
    if (!valid)
      return "";
    return $sformatf(" %s%s %s", name, choose(ready, "", "(held)"), payload);
  endfunction

  always @(posedge link_clk) begin
    if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to) begin
      string text;
      text = {channel("d2h_req", d2h_req_valid, d2h_req_ready, $sformatf("%012h/%03h", d2h_req_addr, d2h_req_cqid)),
              channel("h2d_rsp", h2d_rsp_valid, h2d_rsp_ready,
                      $sformatf("%04b/%04b/%03h", h2d_rsp_opcode, h2d_rsp_state, h2d_rsp_cqid)),
              channel("h2d_data", h2d_data_valid, h2d_data_ready,
                      $sformatf("%03h/%0d/%016h", h2d_data_cqid, h2d_data_poison, h2d_data_data[63:0])),
              channel("h2d_req", h2d_req_valid, h2d_req_ready,
                      $sformatf("%s/%012h/%03h", snoop_name(h2d_req_opcode), h2d_req_addr, h2d_req_uqid)),
              channel("d2h_rsp", d2h_rsp_valid, d2h_rsp_ready,
                      $sformatf("%s/%03h", opcode_name(d2h_rsp_opcode), d2h_rsp_uqid)),
              channel("desc", desc_valid, desc_ready, $sformatf("%012h/%0d/%04h", desc_data[51:0], desc_data[79:64],
                                                                desc_data[95:80])),
              channel("line", line_valid, line_ready, $sformatf("%04h/%0d%0d%0d/%016h", line_tag, line_start, line_end,
                                                                line_error, line_data[63:0]))};
      if (!h2d_req_ready)
        text = {text, " h2d_req_ready=0"};
      if (text != "")
        $display("trace %0d:%s", cycle, text);
    end
  end

  // helpers

  int next_tag = 0;
  int next_region = 0;

  task automatic step(int count = 1);
    repeat (count) @(negedge link_clk);
  endtask

  function automatic void post(logic [63:0] address, int length, longint due = 0);
    u_engine.post(address, length, 16'(next_tag), due);
    next_tag++;
  endfunction

  // each directed case gets a 1 MiB region of its own, starting in a set of its own
  function automatic logic [63:0] fresh_region();
    next_region++;
    return 64'h0000_0789_0000_0000 + (64'(next_region) << 20) + 64'(next_region % 61) * 64;
  endfunction

  function automatic line_addr_t line_of(logic [63:0] address);
    return address[51:6];
  endfunction

  function automatic logic [63:0] byte_of(line_addr_t line);
    return {6'h0, line, 6'h0};
  endfunction

  function automatic bit all_idle();
    return u_engine.idle() && u_host.idle() && u_snoop.idle() && model.expected.size() == 0 &&
           model.outstanding_snoops == 0;
  endfunction

  task automatic settle(input int timeout, input string what);
    longint start;
    start = cycle;
    while (!all_idle()) begin
      if (cycle - start > timeout) begin
        fail($sformatf("%s: traffic not complete after %0d cycles (%0d lines expected, %0d snoops open, %0d host messages, engine %0d)",
                       what, timeout, model.expected.size(), model.outstanding_snoops, u_host.queued(),
                       !u_engine.idle()));
        if (model.expected.size() > 0)
          note($sformatf("next line expected: descriptor %0d line %012h, reads of it %0d", model.expected[0].descriptor,
                         model.expected[0].addr, model.reads_of(model.expected[0].addr)));
        return;
      end
      step();
    end
  endtask

  task automatic wait_read(input line_addr_t addr, input int after, output int id, input int timeout = 3000);
    longint start;
    start = cycle;
    id = model.fetch_after(addr, after);
    while (id < 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("no RdShared for line %012h within %0d cycles", addr, timeout));
        return;
      end
      step();
      id = model.fetch_after(addr, after);
    end
  endtask

  task automatic wait_snoop(input int index, input int timeout = 500);
    longint start;
    start = cycle;
    while (model.snoops.size() <= index || !model.snoops[index].answered) begin
      if (cycle - start > timeout) begin
        fail($sformatf("snoop %0d not answered within %0d cycles", index, timeout));
        return;
      end
      step();
    end
  endtask

  task automatic wait_quarantine();
    while (link_port_low || cycle < link_rise_edge + quarantine_cycles + 8)
      step();
  endtask

  // a read held back by the host, to keep every later line in the release order
  task automatic post_blocker(output line_addr_t line, output int id);
    line = line_of(fresh_region());
    u_host.set_manual(line);
    post(byte_of(line), 64);
    wait_read(line, -1, id);
  endtask

  task automatic free_blocker(input line_addr_t line, input int id);
    u_host.send_go(id, STATE_SHARED, cycle);
    u_host.send_data(id, 1'b0, cycle + 1);
    u_host.set_manual(line, 1'b0);
  endtask

  // APB, served by one process so that the transfer is compiled once

  bit apb_pending = 1'b0;
  bit apb_write_request = 1'b0;
  logic [11:0] apb_address = '0;
  logic [31:0] apb_data = '0;
  bit apb_error = 1'b0;
  bit apb_aborted = 1'b0;

  initial forever begin
    wait (apb_pending);
    u_apb.access(apb_write_request, apb_address, apb_data, apb_data, apb_error, apb_aborted);
    check(!apb_aborted, $sformatf("APB %s of %03h aborted", choose(apb_write_request, "write", "read"), apb_address));
    apb_pending = 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    while (apb_pending)
      step();
    apb_write_request = write;
    apb_address = addr;
    apb_data = wdata;
    apb_pending = 1'b1;
    while (apb_pending)
      step();
    rdata = apb_data;
    error = apb_error;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, addr, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused, error);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string name,
                                 input logic [31:0] mask = '1);
    logic [31:0] data;
    bit error;
    apb_read(addr, data, error);
    check(!error && (data & mask) == (value & mask),
          $sformatf("%s (%03h) read %08h%s, expected %08h under mask %08h", name, addr, data, choose(error, " with PSLVERR", ""),
                    value, mask));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value, input string name);
    bit error;
    apb_write(addr, value, error);
    check(!error, $sformatf("write of %s (%03h) got PSLVERR", name, addr));
  endtask

  // request edge of the bridge
  // an access started at a rising apb_clk edge raises its request two apb_clk periods later.
  // align_request waits for a start that puts that edge 0.1 to 0.4 of a link_clk period after a
  // rising link_clk edge, so that a falling link_clk edge comes before the rising edge that
  // samples the request, and returns the number of that rising edge.
  realtime link_rise_time = 0.0;
  realtime link_period_seen = 1.0;
  realtime apb_rise_time = 0.0;
  realtime apb_period_seen = 10.0;

  always @(posedge link_clk) begin
    link_period_seen = $realtime - link_rise_time;
    link_rise_time = $realtime;
  end

  always @(posedge apb_clk) begin
    apb_period_seen = $realtime - apb_rise_time;
    apb_rise_time = $realtime;
  end

  task automatic align_request(output longint sampled_at);
    realtime ahead;
    realtime phase;
    forever begin
      @(posedge apb_clk);
      ahead = 2.0 * apb_period_seen + $realtime - link_rise_time;
      phase = ahead - link_period_seen * $floor(ahead / link_period_seen);
      if (phase >= 0.1 * link_period_seen && phase <= 0.4 * link_period_seen)
        break;
    end
    sampled_at = cycle + longint'($floor(ahead / link_period_seen));
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    bit error;
    logic [8:0] must;
    expect_register(REG_DESC_COUNT, 32'(model.descriptor_count), {when, ": DESC_COUNT"});
    expect_register(REG_READ_COUNT, 32'(model.read_count), {when, ": READ_COUNT"});
    expect_register(REG_LINE_COUNT, 32'(model.line_count), {when, ": LINE_COUNT"});
    expect_register(REG_SNOOP_COUNT, 32'(model.snoop_count), {when, ": SNOOP_COUNT"});
    expect_register(REG_DROP_COUNT, 32'(model.drop_count), {when, ": DROP_COUNT"});
    apb_read(REG_ERROR, data, error);
    must = model.expected_error & ~model.optional_error;
    check(!error && data[31:9] == '0 && (data[8:0] & ~model.optional_error) == must,
          $sformatf("%s: ERROR read %03h, expected %03h (bits %03h either way)", when, data, must, model.optional_error));
  endtask

  task automatic clear_errors();
    write_register(REG_ERROR, 32'h1FF, "ERROR");
    model.expected_error = '0;
    model.optional_error = '0;
  endtask

  // sustained rate

  function automatic int lines_between(longint start, longint stop);
    int count;
    count = 0;
    foreach (model.release_edge[i])
      if (model.release_edge[i] >= start && model.release_edge[i] < stop)
        count++;
    return count;
  endfunction

  task automatic post_layout(input int layout, input int index, inout longint bytes);
    logic [63:0] address;
    int length;
    case (layout)
      0: begin
        address = 64'h0000_0312_4000_0000 + 64'(index % 256) * 2048;
        length = random_range(64, 1518);
      end
      1: begin
        address = 64'h0000_0455_8000_0000 + 64'(index) * 1500;
        length = 1500;
      end
      default: begin
        address = 64'h0000_0567_0000_0000 + 64'(index % 64) * 4096;
        length = 1500;
      end
    endcase
    bytes += length;
    post(address, length);
  endtask

  task automatic throughput(input int layout, input string figure, output int rate);
    int window;
    int index;
    longint start;
    longint bytes;
    longint in_flight;
    longint stalls;
    longint idles;
    longint lines;
    window = 8000;
    index = 0;
    bytes = 0;
    host_latency_min = 400;
    host_latency_max = 400;
    desc_gap_max = 2;
    in_flight = 0;
    while (u_engine.first_line < 0 || cycle < u_engine.first_line + 500 + window) begin
      while (u_engine.queue.size() < 4) begin
        post_layout(layout, index, bytes);
        index++;
      end
      step();
      if (cycle == link_rise_edge + quarantine_cycles - 8)
        check(u_engine.accepted >= DESC_DEPTH, $sformatf("only %0d descriptors accepted during the quarantine, the queue holds %0d",
                                                         u_engine.accepted, DESC_DEPTH));
      if (u_engine.first_line >= 0 && cycle == u_engine.first_line + 500) begin
        stalls = u_engine.stall_cycles;
        idles = u_engine.idle_cycles;
      end
      if (u_engine.first_line >= 0 && cycle > u_engine.first_line + 500)
        in_flight += model.fetches.size() - model.release_edge.size();
    end
    start = u_engine.first_line + 500;
    note($sformatf("in the window: %0d reads in flight on average, desc_ready low for %0d cycles, desc_valid low for %0d",
                   in_flight / window, u_engine.stall_cycles - stalls, u_engine.idle_cycles - idles));
    lines = lines_between(start, start + window);
    u_snoop.period = 0;
    rate = int'(lines * 1000 / window);
    $display("FIGURE %s %0d", figure, rate);
    note($sformatf("%0d lines in cycles %0d to %0d, %0d descriptors posted", lines, start,
                   start + window, index));
    settle(3000, figure);
    if (layout == 1) begin
      longint distinct;
      distinct = ((64'h0000_0455_8000_0000 + bytes - 1) >> 6) - (64'h0000_0455_8000_0000 >> 6) + 1;
      check(model.read_count == distinct,
            $sformatf("packed ring: %0d RdShared for %0d distinct lines, so a shared line was fetched twice",
                      model.read_count, distinct));
    end
  endtask

  // runs

  task automatic test_workload();
    int rate;
    throughput(0, "lines_per_kcycle", rate);
    $display("FIGURE h2d_rsp_stall_cycles %0d", u_host.rsp_stall_cycles);
  endtask

  task automatic test_snoop_workload();
    int rate;
    logic [31:0] park;
    bit error;
    u_snoop.period = 16;
    u_snoop.periodic = 1'b1;
    u_snoop.recent_pct = 50;
    u_snoop.released_pct = 0;
    throughput(0, "snoop_lines_per_kcycle", rate);
    u_snoop.period = 0;
    settle(2000, "snoop workload");
    apb_read(REG_PARK, park, error);
    check(!error && park[4:0] == 5'd0, $sformatf("PARK reads %08h with no snoop waiting", park));
    $display("FIGURE park_peak %0d", park[12:8]);
    $display("FIGURE h2d_req_stall_cycles %0d", u_snoop.stall_cycles);
    note($sformatf("%0d snoops answered", u_snoop.answered));
  endtask

  task automatic test_packed();
    int rate;
    throughput(1, "packed_lines_per_kcycle", rate);
    check(rate >= 500, $sformatf("packed 1,500-byte packets: %0d lines per 1,000 cycles, below 500", rate));
  endtask

  task automatic test_buffers_4k();
    int rate;
    throughput(2, "buffers_4k_lines_per_kcycle", rate);
    check(rate >= 500, $sformatf("1,500-byte packets in 4 KiB buffers: %0d lines per 1,000 cycles, below 500", rate));
  endtask

  task automatic snoop_go_race();
    int covered [3][2][8];
    logic [2:0] opcodes [3];
    int cases;
    opcodes[0] = SNP_DATA;
    opcodes[1] = SNP_INV;
    opcodes[2] = SNP_CUR;
    foreach (covered[i, j, k])
      covered[i][j][k] = 0;
    note("CASE snoop_go_race");
    host_latency_min = 20;
    host_latency_max = 20;
    cases = 0;
    for (int op = 0; op < 3; op++)
      for (int invalid = 0; invalid < 2; invalid++)
        for (int offset = -3; offset <= 4; offset++) begin
          line_addr_t blocker;
          line_addr_t line;
          int blocker_id;
          int id;
          int index;
          longint arrival;
          logic [3:0] state;
          logic [4:0] response;
          bit data_first;
          cases++;
          data_first = cases % 2;
          post_blocker(blocker, blocker_id);
          line = line_of(fresh_region());
          u_host.set_manual(line);
          post(byte_of(line), 64);
          wait_read(line, -1, id);
          if (data_first)
            u_host.send_data(id, 1'b0, cycle);
          step(4);
          arrival = cycle + 3;
          index = model.snoops.size();
          state = invalid ? STATE_INVALID : (cases % 4 < 2 ? STATE_SHARED : STATE_EXCLUSIVE);
          u_snoop.send(opcodes[op], line, arrival);
          u_host.send_go(id, state, arrival + offset);
          wait_snoop(index);
          if (model.snoops.size() > index && model.snoops[index].answered) begin
            response = model.snoops[index].response;
            if (model.fetches[id].t_go - model.snoops[index].t_accept == offset)
              covered[op][invalid][offset + 3]++;
            else
              note($sformatf("race case %0d: GO came %0d cycles from the snoop, %0d planned", cases,
                             model.fetches[id].t_go - model.snoops[index].t_accept, offset));
            check(response == (invalid ? RSP_I_HIT_I : held_response(opcodes[op])),
                  $sformatf("snoop_go_race: %s with GO %s %0d cycles from the snoop answered %s",
                            snoop_name(opcodes[op]), choose(invalid, "Invalid", "Shared/Exclusive"), offset,
                            opcode_name(response)));
            check(model.snoops[index].t_first > model.fetches[id].t_go,
                  $sformatf("snoop_go_race: %s answered at cycle %0d, GO at %0d", snoop_name(opcodes[op]),
                            model.snoops[index].t_first, model.fetches[id].t_go));
          end
          if (!data_first)
            u_host.send_data(id, 1'b0, cycle);
          u_host.set_manual(line, 1'b0);
          free_blocker(blocker, blocker_id);
          settle(500, "snoop_go_race");
          if (invalid || invalidating(opcodes[op])) begin
            post(byte_of(line), 64);
            settle(500, "snoop_go_race reread");
            check(model.reads_of(line) == 2,
                  $sformatf("snoop_go_race: line %012h read %0d times, expected a second RdShared after %s",
                            line, model.reads_of(line), choose(invalid, "GO Invalid", "SnpInv")));
          end
        end
    for (int op = 0; op < 3; op++)
      for (int invalid = 0; invalid < 2; invalid++)
        for (int offset = -2; offset <= 2; offset++)
          check(covered[op][invalid][offset + 3] > 0,
                $sformatf("snoop_go_race: offset %0d not reached for %s", offset, snoop_name(opcodes[op])));
  endtask

  task automatic test_snoop_latency();
    wait_quarantine();
    host_latency_min = 60;
    host_latency_max = 60;
    note("CASE snoop_latency");
    u_snoop.latency_on = 1'b1;
    for (int i = 0; i < 200; i++) begin
      int index;
      if (i >= 100 && i % 8 == 0)
        post(fresh_region() + 64'(random_range(0, 63)), random_range(64, 512));
      index = model.snoops.size();
      u_snoop.send(u_snoop.pick_opcode(), u_snoop.never_read_line(), cycle);
      wait_snoop(index, 100);
      step(random_range(0, 3));
    end
    u_snoop.latency_on = 1'b0;
    settle(1000, "snoop_latency");
    $display("FIGURE snoop_latency_cycles %0d", u_snoop.latency_max);
    snoop_go_race();
  endtask

  // h2d_req_ready with the park full and the recirculation register free

  localparam int LOOKUP_CYCLES = 3;

  bit admission_watch = 1'b0;
  longint admission_low[$];

  always @(posedge link_clk)
    if (admission_watch && !h2d_req_ready)
      admission_low.push_back(cycle);

  // a snoop taken at edge N holds one of the 17 places until its lookup ends in T2 at edge N+3.
  // h2d_req_ready is sampled low at N+1 to N+3 and high again at N+4.
  task automatic check_admission_spells(input int first);
    longint low[longint];
    longint stray_at;
    foreach (admission_low[i])
      low[admission_low[i]] = 1;
    for (int s = first; s < model.snoops.size(); s++) begin
      snoop_t other;
      int spell;
      other = model.snoops[s];
      spell = 0;
      while (low.exists(other.t_accept + spell + 1))
        spell++;
      for (int offset = 1; offset <= spell; offset++)
        low.delete(other.t_accept + offset);
      check(spell == LOOKUP_CYCLES,
            $sformatf("park_full: %s line %012h taken at cycle %0d with 16 parked, h2d_req_ready low for %0d cycles after it, %0d expected",
                      snoop_name(other.opcode), other.addr, other.t_accept, spell, LOOKUP_CYCLES));
      check(other.answered && other.t_first - other.t_accept <= 6,
            $sformatf("park_full: %s line %012h taken at cycle %0d with 16 parked, %s %0d cycles later",
                      snoop_name(other.opcode), other.addr, other.t_accept,
                      choose(other.answered, "answered", "not answered"),
                      (other.answered ? other.t_first : cycle) - other.t_accept));
    end
    stray_at = -1;
    if (low.size() > 0)
      void'(low.first(stray_at));
    check(low.size() == 0,
          $sformatf("park_full: h2d_req_ready low in %0d cycles that follow no take with 16 parked, first at cycle %0d",
                    low.size(), stray_at));
    check(model.snoops.size() - first == 10,
          $sformatf("park_full: %0d snoops to lines not held taken with 16 parked, 10 sent", model.snoops.size() - first));
  endtask

  task automatic test_park_full();
    line_addr_t lines [20];
    int ids [20];
    logic [63:0] base;
    longint stalls;
    int first;
    logic [31:0] park;
    bit error;
    wait_quarantine();
    case_park_admission();
    note("CASE park_full");
    host_latency_min = 40;
    host_latency_max = 40;
    base = fresh_region();
    for (int i = 0; i < 20; i++) begin
      lines[i] = line_of(base) + line_addr_t'(i);
      u_host.set_manual(lines[i]);
    end
    post(base, 20 * 64);
    for (int i = 0; i < 20; i++)
      wait_read(lines[i], -1, ids[i]);
    step(4);

    // sixteen parked
    for (int i = 0; i < 16; i++)
      u_snoop.send(u_snoop.pick_opcode(), lines[i], cycle + 2 * i);
    step(60);
    check(model.outstanding_snoops == 16, $sformatf("%0d snoops open, 16 parked expected", model.outstanding_snoops));
    apb_read(REG_PARK, park, error);
    check(!error && park[4:0] == 5'd16, $sformatf("PARK reads %08h with sixteen snoops parked", park));

    // other lines still answered
    first = model.snoops.size();
    admission_low.delete();
    admission_watch = 1'b1;
    for (int i = 0; i < 10; i++) begin
      int index;
      index = model.snoops.size();
      u_snoop.send(u_snoop.pick_opcode(), u_snoop.never_read_line(), cycle);
      wait_snoop(index, 100);
    end
    step(LOOKUP_CYCLES + 2);
    admission_watch = 1'b0;
    check_admission_spells(first);

    // the recirculation register, then one more
    stalls = u_snoop.stall_cycles;
    u_snoop.send(SNP_DATA, lines[16], cycle);
    step(20);
    u_snoop.send(SNP_CUR, lines[17], cycle);
    for (int i = 0; i < 3; i++)
      u_snoop.send(SNP_DATA, u_snoop.never_read_line(), cycle);
    step(60);
    note($sformatf("park full: h2d_req_ready low for %0d cycles with the recirculation register taken",
                   u_snoop.stall_cycles - stalls));

    // GOs wake every parked snoop
    for (int i = 0; i < 20; i++) begin
      u_host.send_go(ids[i], i % 2 ? STATE_EXCLUSIVE : STATE_SHARED, cycle + 4 * i);
      u_host.send_data(ids[i], 1'b0, cycle + 4 * i + 1);
      u_host.set_manual(lines[i], 1'b0);
    end
    settle(2000, "park_full");
    apb_read(REG_PARK, park, error);
    check(!error && park[4:0] == 5'd0 && (park[12:8] == 5'd16 || park[12:8] == 5'd17),
          $sformatf("PARK reads %08h after the park drained", park));
    case_park_peak();
    case_answer_backlog();
    case_replay_in_stream();
  endtask

  // a parked SnpData is woken by its GO in the middle of a snoop stream that never pauses.
  // a SnpInv of the same line follows 60 cycles after the GO, by when the parked snoop must
  // have been looked up again and answered from the granted state
  task automatic case_replay_in_stream();
    line_addr_t line;
    int id;
    int parked;
    int late;
    longint go_due;
    longint start;
    note("CASE replay_in_stream");
    line = line_of(fresh_region());
    u_host.set_manual(line);
    post(byte_of(line), 64);
    wait_read(line, -1, id);
    step(4);
    parked = model.snoops.size();
    u_snoop.send(SNP_DATA, line, cycle);
    step(20);

    go_due = cycle + 20;
    for (int i = 0; i < 160; i++)
      u_snoop.send(i % 2 ? SNP_CUR : SNP_DATA, u_snoop.never_read_line(), cycle + i);
    u_snoop.send(SNP_INV, line, go_due + 60);
    u_host.send_go(id, STATE_EXCLUSIVE, go_due);
    start = cycle;
    while ((!u_snoop.idle() || model.outstanding_snoops > 0) && cycle < start + 1000)
      step();

    late = -1;
    foreach (model.snoops_of[line][i])
      if (model.snoops_of[line][i] != parked)
        late = model.snoops_of[line][i];
    check(model.snoops.size() > parked && model.snoops[parked].answered && late >= 0 && model.snoops[late].answered,
          "replay_in_stream: the two snoops of the line were not both answered");
    if (model.snoops.size() > parked && late >= 0 && model.snoops[parked].answered && model.snoops[late].answered) begin
      note($sformatf("replay_in_stream: GO at cycle %0d, parked SnpData answered at %0d, SnpInv accepted at %0d",
                     model.fetches[id].t_go, model.snoops[parked].t_first, model.snoops[late].t_accept));
      check(model.snoops[parked].response == RSP_S_HIT_SE,
            $sformatf("replay_in_stream: parked SnpData answered %s at cycle %0d, GO Exclusive at %0d, SnpInv accepted at %0d",
                      opcode_name(model.snoops[parked].response), model.snoops[parked].t_first,
                      model.fetches[id].t_go, model.snoops[late].t_accept));
      check(model.snoops[late].response == RSP_I_HIT_SE,
            $sformatf("replay_in_stream: SnpInv after the GO answered %s", opcode_name(model.snoops[late].response)));
    end
    u_host.send_data(id, 1'b0, cycle);
    u_host.set_manual(line, 1'b0);
    settle(1000, "replay_in_stream");
  endtask

  // rounds of four and five answers alternate, so that the waiting answers start at every
  // position of the design's response queue
  task automatic case_answer_backlog();
    note("CASE answer_backlog");
    u_snoop.ready_rule_on = 1'b0;
    for (int round = 0; round < 6; round++) begin
      int count;
      count = 4 + round % 2;
      rsp_ready_pct = 0;
      step(2);
      for (int i = 0; i < count; i++)
        u_snoop.send(u_snoop.pick_opcode(), u_snoop.never_read_line(), cycle);
      step(40);
      rsp_ready_pct = 100;
      settle(200, "answer_backlog");
    end
    step(20);
    u_snoop.ready_rule_on = 1'b1;
  endtask

  // park admission

  localparam int WAIT_SLOTS = 17;

  line_addr_t held_lines [20];
  int held_ids [20];

  // twenty one-line packets five lines apart, with their data sent and every GO held
  task automatic hold_twenty(output bit ok);
    logic [63:0] base;
    ok = 1'b0;
    base = fresh_region();
    for (int i = 0; i < 20; i++) begin
      held_lines[i] = line_of(base) + line_addr_t'(5 * i);
      u_host.set_manual(held_lines[i]);
      post(byte_of(held_lines[i]), 64);
    end
    for (int i = 0; i < 20; i++) begin
      wait_read(held_lines[i], -1, held_ids[i]);
      if (held_ids[i] < 0)
        return;
      u_host.send_data(held_ids[i], 1'b0, cycle);
    end
    ok = 1'b1;
  endtask

  task automatic release_twenty();
    for (int i = 0; i < 20; i++) begin
      u_host.send_go(held_ids[i], i % 2 ? STATE_EXCLUSIVE : STATE_SHARED, cycle + 2 * i);
      u_host.set_manual(held_lines[i], 1'b0);
    end
  endtask

  // parked SnpData to the first lines, then a burst of SnpCur to the rest, each presented in the
  // cycle after the one before was taken. with others set, the burst stops at the line that
  // fills the recirculation register and snoops to lines not held follow it.
  task automatic park_admission_trial(input int parked, input bit others);
    int first;
    int burst;
    int taken;
    int other_first;
    longint filled;
    longint high_at;
    int high;
    logic [31:0] park;
    bit error;
    bit ok;
    string where;
    where = $sformatf("park_admission with %0d parked%s", parked,
                      choose(others, " and snoops to lines not held", ""));
    hold_twenty(ok);
    if (!ok)
      return;
    first = model.snoops.size();
    for (int i = 0; i < parked; i++)
      u_snoop.send(SNP_DATA, held_lines[i], cycle);
    step(parked + 20);
    check(model.outstanding_snoops == parked,
          $sformatf("%s: %0d snoops open, %0d parked expected", where, model.outstanding_snoops, parked));
    if (parked == 16 && !others) begin
      apb_read(REG_PARK, park, error);
      check(!error && park == 32'h1010, $sformatf("%s: PARK reads %08h, expected 00001010", where, park));
    end

    // the burst
    burst = others ? WAIT_SLOTS - parked : 20 - parked;
    for (int i = parked; i < parked + burst; i++)
      u_snoop.send(SNP_CUR, held_lines[i], cycle);
    other_first = first + parked + burst;
    if (others) begin
      u_snoop.send(SNP_DATA, u_snoop.never_read_line(), cycle);
      u_snoop.send(SNP_INV, u_snoop.never_read_line(), cycle);
      u_snoop.send(SNP_CUR, u_snoop.never_read_line(), cycle);
    end

    // every GO held for 40 cycles
    filled = -1;
    high = 0;
    high_at = -1;
    repeat (40) begin
      step();
      if (filled < 0 && model.snoops.size() >= first + WAIT_SLOTS)
        filled = model.snoops[first + WAIT_SLOTS - 1].t_accept;
      if (filled >= 0 && cycle > filled && h2d_req_ready) begin
        high++;
        if (high_at < 0)
          high_at = cycle;
      end
    end
    check(filled >= 0, $sformatf("%s: the 17th snoop was not taken", where));
    check(high == 0,
          $sformatf("%s: h2d_req_ready high in %0d cycles from cycle %0d, the 17th snoop waiting for a GO was taken at %0d",
                    where, high, high_at, filled));
    taken = (model.snoops.size() < other_first ? model.snoops.size() : other_first) - first;
    apb_read(REG_PARK, park, error);
    check(taken <= WAIT_SLOTS && !error && park[4:0] == 5'(WAIT_SLOTS),
          $sformatf("%s: %0d snoops to Pending lines taken with every GO held, PARK reads %08h", where, taken, park));
    for (int s = other_first; s < model.snoops.size(); s++) begin
      snoop_t other;
      other = model.snoops[s];
      check(other.answered && other.t_first - other.t_accept <= 6,
            $sformatf("%s: %s line %012h taken at cycle %0d, %s %0d cycles later", where, snoop_name(other.opcode),
                      other.addr, other.t_accept, choose(other.answered, "answered", "not answered"),
                      (other.answered ? other.t_first : cycle) - other.t_accept));
    end

    // every snoop answered once after the GOs
    release_twenty();
    settle(1000, where);
    for (int s = first; s < model.snoops.size(); s++)
      check(model.snoops[s].answered, $sformatf("%s: %s line %012h uqid %03h never answered", where,
                                                snoop_name(model.snoops[s].opcode), model.snoops[s].addr,
                                                model.snoops[s].uqid));
    check(model.snoops.size() - first == (others ? WAIT_SLOTS + 3 : 20),
          $sformatf("%s: %0d snoops taken in all", where, model.snoops.size() - first));
  endtask

  task automatic case_park_admission();
    note("CASE park_admission");
    park_admission_trial(16, 1'b0);
    for (int parked = 13; parked < 16; parked++)
      park_admission_trial(parked, 1'b0);
    park_admission_trial(16, 1'b1);
  endtask

  // a sixth snoop parks while the link side reads PARK, taken at a cycle swept across the read.
  // every pass starts with CTRL.CLEAR and five snoops parked.
  localparam int PEAK_FIRST = -9;
  localparam int PEAK_LAST = 2;

  task automatic case_park_peak();
    line_addr_t lines [6 + PEAK_LAST - PEAK_FIRST];
    int ids [6 + PEAK_LAST - PEAK_FIRST];
    logic [63:0] base;
    logic [31:0] park;
    bit error;
    int seen [2];
    note("CASE park_peak");
    base = fresh_region();
    foreach (lines[i]) begin
      lines[i] = line_of(base) + line_addr_t'(3 * i);
      u_host.set_manual(lines[i]);
      post(byte_of(lines[i]), 64);
    end
    foreach (lines[i]) begin
      wait_read(lines[i], -1, ids[i]);
      if (ids[i] < 0)
        return;
      u_host.send_data(ids[i], 1'b0, cycle);
    end
    for (int i = 0; i < 5; i++)
      u_snoop.send(SNP_DATA, lines[i], cycle);
    step(30);
    seen = '{0, 0};

    for (int offset = PEAK_FIRST; offset <= PEAK_LAST; offset++) begin
      int line;
      int index;
      longint sampled_at;
      longint taken_at;
      line = 5 + offset - PEAK_FIRST;
      write_register(REG_CTRL, 32'h101, "CTRL");
      model.clear_counters();

      index = model.snoops.size();
      align_request(sampled_at);
      u_snoop.send(SNP_DATA, lines[line], sampled_at + offset);
      apb_read(REG_PARK, park, error);
      taken_at = model.snoops.size() > index ? model.snoops[index].t_accept : -1;
      note($sformatf("park_peak: sixth snoop taken %0d cycles from the request edge, PARK %08h", taken_at - sampled_at,
                     park));
      check(!error && park[12:8] >= park[4:0] && park[12:8] >= 5'd5,
            $sformatf("park_peak: PARK reads %08h, sixth snoop taken %0d cycles from the request edge", park,
                      taken_at - sampled_at));
      if (park[4:0] == 5'd5)
        seen[0]++;
      if (park[4:0] == 5'd6)
        seen[1]++;

      // the sixth snoop answered, five stay parked
      step(10);
      u_host.send_go(ids[line], STATE_SHARED, cycle);
      u_host.set_manual(lines[line], 1'b0);
      wait_snoop(index, 100);
      step(10);
    end
    check(seen[0] > 0 && seen[1] > 0,
          $sformatf("bench: park_peak read five parked %0d times and six %0d times, so the sweep did not cross the read",
                    seen[0], seen[1]));
    for (int i = 0; i < 5; i++) begin
      u_host.send_go(ids[i], STATE_EXCLUSIVE, cycle + i);
      u_host.set_manual(lines[i], 1'b0);
    end
    settle(1000, "park_peak");
  endtask

  // displaced-line table

  localparam int TABLE_SLOTS = 64;

  line_addr_t table_base;
  line_addr_t table_lines[$];
  int table_ids[$];
  logic [5:0] table_sets[4];

  function automatic logic [5:0] set_of_read(int id);
    return model.fetches[id].cqid[5:0];
  endfunction

  // four adjacent lines fall in four sets. four held descriptors of those lines fill the four
  // sets, and every further descriptor of the same sets displaces four lines. the lines stay
  // Pending until release_table, so their entries and slots stay taken. a set that must stay
  // free of displaced lines has to be full before this is called.
  // the lines keep address bits 17:12 of the line near and differ from it in bit 11, so that
  // the fold puts them in four sets other than the line's own.
  task automatic fill_table(input line_addr_t near);
    int displaced;
    int id;
    table_base = line_of(fresh_region());
    table_base[11:0] = {near[11:6], (near[5:0] ^ 6'h20) & 6'h3C};
    table_lines.delete();
    table_ids.delete();
    for (int j = 0; j < 4 + TABLE_SLOTS / 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        table_lines.push_back(table_base + (line_addr_t'(j) << 26) + line_addr_t'(i));
        u_host.set_manual(table_lines[table_lines.size() - 1]);
      end
      post(byte_of(table_base + (line_addr_t'(j) << 26)), 256);
    end
    foreach (table_lines[k]) begin
      wait_read(table_lines[k], -1, id, 600);
      if (id < 0)
        return;
      table_ids.push_back(id);
    end

    // home sets from the first four descriptors
    for (int i = 0; i < 4; i++) begin
      bit [3:0] ways;
      table_sets[i] = set_of_read(table_ids[i]);
      ways = '0;
      for (int j = 0; j < 4; j++) begin
        check(set_of_read(table_ids[4 * j + i]) == table_sets[i],
              $sformatf("bench: table line %012h took set %0d, the other lines of its set took %0d", table_lines[4 * j + i],
                        set_of_read(table_ids[4 * j + i]), table_sets[i]));
        ways[model.fetches[table_ids[4 * j + i]].cqid[7:6]] = 1'b1;
      end
      check(ways == 4'hF, $sformatf("bench: the table's set %0d was not filled by its own lines", table_sets[i]));
    end

    displaced = 0;
    for (int k = 16; k < table_ids.size(); k++)
      if (set_of_read(table_ids[k]) != table_sets[k % 4])
        displaced++;
    check(displaced == TABLE_SLOTS,
          $sformatf("displaced-line table: %0d of %0d lines of full sets were read in another set", displaced,
                    TABLE_SLOTS));
  endtask

  // the displaced lines are read again behind the current reads and share their entries, so the
  // table stays full after the first uses are released
  task automatic share_table();
    for (int j = 4; j < 4 + TABLE_SLOTS / 4; j++)
      post(byte_of(table_base + (line_addr_t'(j) << 26)), 256);
  endtask

  task automatic release_table();
    foreach (table_ids[k]) begin
      u_host.send_go(table_ids[k], k % 3 == 0 ? STATE_EXCLUSIVE : STATE_SHARED, cycle + k / 2);
      u_host.send_data(table_ids[k], 1'b0, cycle + k / 2);
      u_host.set_manual(table_lines[k], 1'b0);
    end
  endtask

  function automatic bit table_set(logic [5:0] set);
    foreach (table_sets[i])
      if (table_sets[i] == set)
        return 1'b1;
    return 1'b0;
  endfunction

  // collisions

  task automatic case_shared_line();
    logic [63:0] base;
    line_addr_t blocker;
    int blocker_id;
    note("CASE shared_line");
    base = fresh_region();
    post(base, 100);
    post(base + 100, 200);
    settle(1000, "shared_line");
    check(model.reads_of(line_of(base) + 1) == 1,
          $sformatf("shared_line: the shared line was read %0d times", model.reads_of(line_of(base) + 1)));

    // second descriptor after the first one's data has arrived
    base = fresh_region() + 64'd17;
    post_blocker(blocker, blocker_id);
    post(base, 90);
    step(host_latency_max + 20);
    post(base + 90, 300);
    step(40);
    free_blocker(blocker, blocker_id);
    settle(1000, "shared_line");
    check(model.reads_of(line_of(base) + 1) == 1,
          $sformatf("shared_line: the held shared line was read %0d times", model.reads_of(line_of(base) + 1)));
  endtask

  task automatic case_shared_line_snpinv();
    logic [63:0] base;
    line_addr_t blocker;
    line_addr_t line;
    int blocker_id;
    int id;
    int index;
    note("CASE shared_line_snpinv");

    // snoop between the two reads
    base = fresh_region();
    line = line_of(base) + 1;
    post_blocker(blocker, blocker_id);
    post(base, 100);
    wait_read(line, -1, id);
    while (model.fetches[id].t_go < 0 || model.fetches[id].t_data < 0)
      step();
    step(10);
    index = model.snoops.size();
    u_snoop.send(SNP_INV, line, cycle);
    wait_snoop(index);
    check(model.snoops[index].response == RSP_I_HIT_SE,
          $sformatf("shared_line_snpinv: SnpInv to a held line answered %s", opcode_name(model.snoops[index].response)));
    post(base + 100, 200);
    step(60);
    check(model.reads_of(line) == 1, "shared_line_snpinv: the invalidated line was read again before it was freed");
    free_blocker(blocker, blocker_id);
    settle(1000, "shared_line_snpinv");
    check(model.reads_of(line) == 2,
          $sformatf("shared_line_snpinv: the invalidated line was read %0d times, expected 2", model.reads_of(line)));

    // snoop after both reads shared the line
    base = fresh_region();
    line = line_of(base) + 1;
    post_blocker(blocker, blocker_id);
    post(base, 100);
    post(base + 100, 200);
    wait_read(line, -1, id);
    while (model.fetches[id].t_go < 0 || model.fetches[id].t_data < 0)
      step();
    step(10);
    index = model.snoops.size();
    u_snoop.send(SNP_INV, line, cycle);
    wait_snoop(index);
    post(byte_of(line) + 8, 40);
    step(30);
    free_blocker(blocker, blocker_id);
    settle(1000, "shared_line_snpinv");
    check(model.reads_of(line) == 2,
          $sformatf("shared_line_snpinv: line read %0d times, expected 2 after the SnpInv", model.reads_of(line)));
  endtask

  // with the table full, the lines of a full set must wait in the retry buffer for a way of
  // their own set. the fills are posted ahead of the table so that their release frees the ways.
  task automatic case_retry_order(input bit full);
    line_addr_t base;
    line_addr_t lines [6];
    line_addr_t other;
    logic [5:0] set;
    int ids [4];
    int first;
    int second;
    string where;
    where = full ? "retry_order with the table full" : "retry_order";
    note({"CASE ", where});
    base = line_of(fresh_region());
    for (int k = 0; k < 6; k++)
      lines[k] = base + (line_addr_t'(k) << 26);
    for (int k = 0; k < 4; k++) begin
      u_host.set_manual(lines[k]);
      post(byte_of(lines[k]), 64);
    end
    for (int k = 0; k < 4; k++)
      wait_read(lines[k], -1, ids[k]);
    set = set_of_read(ids[0]);
    if (full) begin
      fill_table(lines[0]);
      check(!table_set(set), $sformatf("bench: %s filled set %0d is one of the table's sets", where, set));
    end

    post(byte_of(lines[4]), 64);
    post(byte_of(lines[5]) + 3, 61);
    post(byte_of(lines[4]) + 32, 20);
    other = base + 1;
    post(byte_of(other), 128);
    wait_read(other + 1, -1, first, 300);
    if (full)
      check(model.reads_of(lines[4]) == 0 && model.reads_of(lines[5]) == 0,
            {where, ": a line of a full set was read before a way was freed"});
    else
      check(model.reads_in_set(lines[4], set) == 0 && model.reads_in_set(lines[5], set) == 0,
            {where, ": a line of a full set took a way before one was freed"});
    for (int k = 0; k < 4; k++) begin
      u_host.send_go(ids[k], STATE_SHARED, cycle + 3 * k);
      u_host.send_data(ids[k], 1'b0, cycle + 3 * k);
      u_host.set_manual(lines[k], 1'b0);
    end

    if (full) begin
      wait_read(lines[4], -1, first, 600);
      wait_read(lines[5], -1, second, 600);
      check(model.reads_in_set(lines[4], set) == 1 && model.reads_in_set(lines[5], set) == 1,
            $sformatf("%s: the waiting lines took sets %0d and %0d, not a freed way of set %0d", where,
                      first >= 0 ? set_of_read(first) : -1, second >= 0 ? set_of_read(second) : -1, set));
      release_table();
    end
    settle(2000, where);
    check(model.reads_of(lines[4]) == 1 && model.reads_of(lines[5]) == 1,
          $sformatf("%s: queued lines read %0d and %0d times, expected once each", where, model.reads_of(lines[4]),
                    model.reads_of(lines[5])));
    first = model.latest_fetch(lines[4]);
    second = model.latest_fetch(lines[5]);
    check(first >= 0 && second >= 0 && first < second, {where, ": the retry buffer did not serve the oldest line first"});
  endtask

  // the waiting line's order slot must not be released while it is unwritten. with the table
  // full, the fills and the table lines are read again ahead of and behind the waiting line, so
  // that every earlier slot can be released while the table stays full.
  task automatic case_unwritten_slot(input bit full);
    line_addr_t base;
    line_addr_t lines [5];
    logic [5:0] set;
    int ids [4];
    string where;
    where = full ? "unwritten_slot with the table full" : "unwritten_slot";
    note({"CASE ", where});
    host_latency_min = 30;
    host_latency_max = 30;
    if (!full) begin
      post(fresh_region(), 300 * 64);
      settle(3000, where);
    end
    for (int pass = 0; pass < 2; pass++) begin
      base = line_of(fresh_region());
      for (int k = 0; k < 5; k++)
        lines[k] = base + (line_addr_t'(k) << 26);
      for (int k = 0; k < 4; k++) begin
        u_host.set_manual(lines[k]);
        post(byte_of(lines[k]), 64);
      end
      for (int k = 0; k < 4; k++)
        wait_read(lines[k], -1, ids[k]);
      set = set_of_read(ids[0]);
      if (full) begin
        fill_table(lines[0]);
        check(!table_set(set), $sformatf("bench: %s filled set %0d is one of the table's sets", where, set));
        for (int k = 0; k < 4; k++)
          post(byte_of(lines[k]), 64);
      end

      post(byte_of(lines[4]) + 5, 8 * 64);
      step(80);
      if (full) begin
        check(model.reads_of(lines[4]) == 0, {where, ": a line of a full set was read before a way was freed"});
        share_table();
        step(120);
        for (int k = 16; k < table_lines.size(); k++)
          check(model.reads_of(table_lines[k]) == 1,
                $sformatf("%s: displaced line %012h read %0d times, the second use must share its entry", where,
                          table_lines[k], model.reads_of(table_lines[k])));
        for (int k = 0; k < 4; k++)
          check(model.reads_of(lines[k]) == 1, $sformatf("%s: fill %012h read %0d times", where, lines[k],
                                                         model.reads_of(lines[k])));
        check(model.reads_of(lines[4]) == 0, {where, ": a line of a full set was read before a way was freed"});
        release_table();
      end else begin
        check(model.reads_in_set(lines[4], set) == 0, {where, ": a line of a full set took a way before one was freed"});
      end
      for (int k = 0; k < 4; k++) begin
        int order;
        order = pass == 0 ? k : 3 - k;
        u_host.send_go(ids[order], STATE_EXCLUSIVE, cycle + k);
        u_host.send_data(ids[order], 1'b0, cycle);
        u_host.set_manual(lines[order], 1'b0);
      end
      settle(2000, where);
      if (full)
        check(model.reads_in_set(lines[4], set) == 1 && model.reads_of(lines[4]) == 1,
              $sformatf("%s: waiting line read %0d times, %0d of them in its own set %0d", where,
                        model.reads_of(lines[4]), model.reads_in_set(lines[4], set), set));
    end
    host_latency_min = 100;
    host_latency_max = 100;
  endtask

  task automatic case_go_over_invalid();
    note("CASE go_over_invalid");
    for (int position = -2; position <= 4; position += 2) begin
      line_addr_t blocker;
      line_addr_t line;
      int blocker_id;
      int id;
      int index;
      longint start;
      post_blocker(blocker, blocker_id);
      line = line_of(fresh_region());
      u_host.set_manual(line);
      post(byte_of(line), 64);
      wait_read(line, -1, id);
      u_host.send_data(id, 1'b0, cycle);
      step(4);

      // lookups of the line's set every cycle keep its GO waiting
      start = cycle + 2;
      index = -1;
      for (int k = 0; k < 24; k++) begin
        if (k == 8 + position) begin
          index = model.snoops.size() + k;
          u_snoop.send(SNP_INV, line, start + k);
        end else begin
          u_snoop.send(SNP_CUR, line + (line_addr_t'(k + 1) << 26), start + k);
        end
      end
      u_host.send_go(id, STATE_SHARED, start + 8);
      step(40);
      wait_snoop(index);
      check(model.snoops[index].response == RSP_I_HIT_SE,
            $sformatf("go_over_invalid: SnpInv %0d cycles from the GO answered %s", position,
                      opcode_name(model.snoops[index].response)));
      u_host.set_manual(line, 1'b0);
      free_blocker(blocker, blocker_id);
      settle(1000, "go_over_invalid");
      post(byte_of(line), 64);
      settle(1000, "go_over_invalid");
      check(model.reads_of(line) == 2,
            $sformatf("go_over_invalid: line read %0d times, expected a new RdShared after the SnpInv",
                      model.reads_of(line)));
    end
  endtask

  task automatic case_share_free_race();
    note("CASE share_free_race");
    for (int offset = -4; offset <= 10; offset++) begin
      line_addr_t line;
      int id;
      longint go;
      line = line_of(fresh_region());
      u_host.set_manual(line);
      post(byte_of(line), 64);
      wait_read(line, -1, id);
      u_host.send_data(id, 1'b0, cycle);
      go = cycle + 6;
      u_host.send_go(id, STATE_SHARED, go);
      u_host.set_manual(line, 1'b0);
      post(byte_of(line) + 16, 32, go + offset);
      post(byte_of(line + (line_addr_t'(1) << 26)), 64, go + offset);
      settle(1000, "share_free_race");
    end

    // a share in the cycle another use of the entry is released
    for (int offset = -4; offset <= 10; offset++) begin
      logic [63:0] base;
      line_addr_t line;
      int id;
      longint go;
      base = fresh_region();
      line = line_of(base) + 1;
      u_host.set_manual(line);
      post(base, 100);
      post(base + 100, 100);
      wait_read(line, -1, id);
      step(host_latency_max + 20);
      u_host.send_data(id, 1'b0, cycle);
      go = cycle + 6;
      u_host.send_go(id, STATE_EXCLUSIVE, go);
      u_host.set_manual(line, 1'b0);
      post(base + 120, 30, go + offset);
      settle(1000, "share_free_race");
    end
  endtask

  // a page read once or twice with its first line held by the host, then read again offset
  // cycles after that line's GO, so that the new reads meet the releases of the first ones.
  // pages 32 KiB above it fall in the same sets and are held while the page takes its
  // entries, which moves the page one way on per holder.
  int race_pages = 0;

  task automatic race_page(input int lines, input int holders, input bit twice, input int offset,
                           output line_addr_t first);
    logic [63:0] page;
    int id;
    race_pages++;
    page = 64'h0000_06A0_0000_0000 + (64'(race_pages) << 20);
    first = line_of(page);
    for (int h = 1; h <= holders; h++)
      for (int k = 0; k < lines; k++)
        u_host.set_manual(first + line_addr_t'(512 * h + k));
    u_host.set_manual(first);
    for (int h = 1; h <= holders; h++)
      post(page + 64'(h) * 32768, lines * 64);
    post(page, lines * 64);
    for (int k = 0; k < lines; k++)
      wait_read(first + line_addr_t'(k), -1, id);

    // holders go, then the second read shares every line
    for (int h = 1; h <= holders; h++)
      for (int k = 0; k < lines; k++) begin
        line_addr_t line;
        line = first + line_addr_t'(512 * h + k);
        id = model.latest_fetch(line);
        u_host.send_go(id, STATE_SHARED, cycle);
        u_host.send_data(id, 1'b0, cycle);
        u_host.set_manual(line, 1'b0);
      end
    if (twice)
      post(page, lines * 64);
    for (int k = 1; k < lines; k++) begin
      id = model.latest_fetch(first + line_addr_t'(k));
      while (model.fetches[id].t_go < 0 || model.fetches[id].t_data < 0)
        step();
    end
    while (model.expected.size() > lines * (twice ? 2 : 1) || !u_engine.idle())
      step();
    step(lines + 40);

    // release and third read
    id = model.latest_fetch(first);
    u_host.send_go(id, STATE_SHARED, cycle);
    u_host.send_data(id, 1'b0, cycle + 1);
    u_host.set_manual(first, 1'b0);
    post(page, lines * 64, cycle + longint'(offset));
    settle(3000, "share_release");
  endtask

  task automatic case_share_release_every_entry();
    line_addr_t first;
    int offset;
    bit raced [int];
    note("CASE share_release_every_entry");
    host_latency_min = 20;
    host_latency_max = 20;

    // the last offset at which a line read once is still shared puts each lookup in the
    // cycle of its line's release
    offset = -1;
    for (int trial = 0; trial < 40; trial++) begin
      int again;
      race_page(8, 0, 1'b0, trial, first);
      again = 0;
      for (int k = 0; k < 8; k++)
        if (model.reads_of(first + line_addr_t'(k)) > 1)
          again++;
      if (again > 0) begin
        offset = trial - 1;
        break;
      end
    end
    check(offset >= 0, "bench: share_release found no offset at which the third read is still shared");
    note($sformatf("share_release: third read %0d cycles after the first line's GO", offset));

    // every entry, one way per pass
    for (int holders = 0; holders < 4 && offset >= 0; holders++) begin
      race_page(64, holders, 1'b1, offset, first);
      for (int k = 0; k < 64; k++) begin
        line_addr_t line;
        line = first + line_addr_t'(k);
        check(model.reads_of(line) == 1,
              $sformatf("share_release: line %012h read %0d times while a second slot held it", line,
                        model.reads_of(line)));
        raced[int'(model.fetches[model.fetches_of[line][0]].cqid)] = 1'b1;
      end
      expect_register(REG_STATUS, 32'h2, $sformatf("STATUS after share_release pass %0d", holders), 32'h01FF_0003);
    end
    check(raced.size() == 256, $sformatf("bench: share_release reached %0d of 256 entries", raced.size()));
    host_latency_min = 100;
    host_latency_max = 100;
  endtask

  task automatic case_use_count_saturation();
    logic [63:0] base;
    int lengths [5];
    int offsets [5];
    note("CASE use_count_saturation");
    for (int pass = 0; pass < 2; pass++) begin
      base = fresh_region();
      lengths = '{512, 500, 448, 512, 300};
      offsets = '{0, 4, 0, 12, 0};
      for (int i = 0; i < 5; i++)
        if (pass == 0)
          post(base, 512);
        else
          post(base + 64'(offsets[i]), lengths[i]);
      settle(2000, "use_count_saturation");
      for (int k = 0; k < 8; k++)
        check(model.reads_of(line_of(base) + line_addr_t'(k)) == 1,
              $sformatf("use_count_saturation: line %0d of the buffer read %0d times", k,
                        model.reads_of(line_of(base) + line_addr_t'(k))));
    end
  endtask

  task automatic case_park_wake_after_release();
    logic [2:0] opcodes [3];
    opcodes[0] = SNP_DATA;
    opcodes[1] = SNP_CUR;
    opcodes[2] = SNP_INV;
    note("CASE park_wake_after_release");
    for (int pass = 0; pass < 2; pass++) begin
      line_addr_t line;
      int id;
      line = line_of(fresh_region());
      u_host.set_manual(line);
      post(byte_of(line), 64);
      wait_read(line, -1, id);
      for (int i = 0; i < 3; i++)
        u_snoop.send(opcodes[i], line, cycle + i);
      step(20);
      check(model.outstanding_snoops == 3, "park_wake_after_release: a snoop to a pending line was answered before its GO");
      u_snoop.ready_rule_on = 1'b0;
      rsp_ready_pct = 0;
      step(2);
      if (pass == 0) begin
        u_host.send_data(id, 1'b0, cycle);
        u_host.send_go(id, STATE_SHARED, cycle + 2);
      end else begin
        u_host.send_go(id, STATE_EXCLUSIVE, cycle);
        u_host.send_data(id, 1'b0, cycle + 3);
      end
      u_host.set_manual(line, 1'b0);
      for (int i = 0; i < 300 && model.expected.size() > 0; i++)
        step();
      if (model.expected.size() > 0)
        note("park_wake_after_release: the line was not released while d2h_rsp_ready was low");
      step(60);
      rsp_ready_pct = 100;
      settle(300, "park_wake_after_release");
      step(20);
      u_snoop.ready_rule_on = 1'b1;
    end
  endtask

  task automatic case_same_bank_and_way();
    logic [63:0] base;
    line_addr_t chosen [$];
    int way_count [4];
    int common_way;
    note("CASE same_bank");
    host_latency_min = 30;
    host_latency_max = 30;
    base = fresh_region();
    post(base, 256 * 64);
    settle(3000, "same_bank warm-up");
    for (int k = 0; k < 256; k++) begin
      line_addr_t line;
      line = line_of(base) + line_addr_t'(k);
      if (model.set_of.exists(line[11:0]) && model.set_of[line[11:0]][1:0] == 2'd0)
        chosen.push_back(line);
    end
    check(chosen.size() >= 16, $sformatf("same_bank: only %0d lines found in bank 0", chosen.size()));
    host_spread = 0;
    foreach (chosen[i])
      post(byte_of(chosen[i]), 64);
    settle(3000, "same_bank");

    note("CASE same_way");
    foreach (way_count[i])
      way_count[i] = 0;
    for (int k = 0; k < 256; k++) begin
      int id;
      id = model.latest_fetch(line_of(base) + line_addr_t'(k));
      if (id >= 0)
        way_count[model.fetches[id].cqid[7:6]]++;
    end
    common_way = 0;
    foreach (way_count[i])
      if (way_count[i] > way_count[common_way])
        common_way = i;
    chosen.delete();
    for (int k = 0; k < 256; k++) begin
      int id;
      id = model.latest_fetch(line_of(base) + line_addr_t'(k));
      if (id >= 0 && model.fetches[id].cqid[7:6] == 2'(common_way))
        chosen.push_back(line_of(base) + line_addr_t'(k));
    end
    host_latency_min = 6;
    host_latency_max = 6;
    foreach (chosen[i]) begin
      post(byte_of(chosen[i]), 64);
      if (i % 2 == 0)
        u_snoop.send(SNP_CUR, chosen[i], cycle + 4 + i);
    end
    settle(3000, "same_way");
    host_spread = 3;
    host_latency_min = 100;
    host_latency_max = 100;
  endtask

  int retry_wake_offset = -100;

  // a line whose data is held back is read again offset cycles after the data is sent, so that
  // the read's lookup meets the release that frees the entry. variant 0 grants Shared, variant 1
  // grants Invalid, and variant 2 grants Shared and then invalidates the line with a SnpInv.
  // with the table full, the other three ways of the set are held as well, so a read that does
  // not look up again at once waits until the bench frees them.
  task automatic retry_wake_trial(input int variant, input int offset, input bit full, output line_addr_t line);
    line_addr_t fills [3];
    int fill_ids [3];
    int id;
    int index;
    int reads;
    longint data_at;
    string where;
    where = $sformatf("retry_wake variant %0d offset %0d%s", variant, offset, choose(full, " table full", ""));
    line = line_of(fresh_region());
    u_host.set_manual(line);
    post(byte_of(line), 64);
    wait_read(line, -1, id);
    if (full) begin
      for (int k = 0; k < 3; k++) begin
        fills[k] = line + (line_addr_t'(k + 1) << 26);
        u_host.set_manual(fills[k]);
        post(byte_of(fills[k]), 64);
      end
      for (int k = 0; k < 3; k++) begin
        wait_read(fills[k], -1, fill_ids[k]);
        check(set_of_read(fill_ids[k]) == set_of_read(id),
              $sformatf("bench: %s fill %012h took set %0d, the line took %0d", where, fills[k],
                        set_of_read(fill_ids[k]), set_of_read(id)));
      end
      fill_table(line);
    end
    u_host.send_go(id, variant == 1 ? STATE_INVALID : STATE_SHARED, cycle);
    step(10);
    if (variant == 2) begin
      index = model.snoops.size();
      u_snoop.send(SNP_INV, line, cycle);
      wait_snoop(index);
      check(model.snoops[index].response == RSP_I_HIT_SE,
            $sformatf("retry_wake: SnpInv to line %012h granted Shared answered %s", line,
                      opcode_name(model.snoops[index].response)));
    end
    u_host.set_manual(line, 1'b0);
    data_at = cycle + 2;
    u_host.send_data(id, 1'b0, data_at);
    post(byte_of(line) + 8, 32, data_at + longint'(offset));

    if (full) begin
      while (cycle < data_at + longint'(offset) + 80)
        step();
      reads = model.reads_of(line);
      check(variant == 0 || reads == 2,
            $sformatf("%s: line %012h held Invalid not read again after its entry was freed", where, line));
      for (int k = 0; k < 3; k++) begin
        u_host.send_go(fill_ids[k], STATE_SHARED, cycle + k);
        u_host.send_data(fill_ids[k], 1'b0, cycle + k);
        u_host.set_manual(fills[k], 1'b0);
      end
      release_table();
    end
    settle(1200, where);
    if (full)
      check(model.reads_of(line) == reads,
            $sformatf("%s: line %012h read again only after a later release in its set", where, line));
  endtask

  task automatic case_retry_wake(input bit full);
    line_addr_t line;
    note(full ? "CASE retry_wake with the table full" : "CASE retry_wake");
    host_latency_min = 20;
    host_latency_max = 20;

    // the last offset at which a Shared line is still shared puts the lookup on the release
    if (!full) begin
      retry_wake_offset = -100;
      for (int offset = -2; offset <= 40; offset++) begin
        retry_wake_trial(0, offset, 1'b0, line);
        if (model.expected.size() > 0) begin
          fail($sformatf("retry_wake: read of line %012h granted Shared, posted %0d cycles after its data, never completed",
                         line, offset));
          return;
        end
        if (model.reads_of(line) > 1)
          break;
        retry_wake_offset = offset;
      end
      check(retry_wake_offset > -2 && retry_wake_offset < 40,
            $sformatf("bench: retry_wake found no offset at which the read stops sharing (last shared %0d)",
                      retry_wake_offset));
      note($sformatf("retry_wake: the read meets the release %0d cycles after the data is sent", retry_wake_offset));
    end

    for (int variant = full ? 0 : 1; variant <= 2; variant++)
      for (int offset = retry_wake_offset - (full ? 1 : 3); offset <= retry_wake_offset + (full ? 2 : 4); offset++) begin
        retry_wake_trial(variant, offset, full, line);
        if (model.expected.size() > 0) begin
          fail($sformatf("retry_wake: read of line %012h variant %0d, posted %0d cycles after its data, never completed",
                         line, variant, offset));
          return;
        end
        if (variant > 0)
          check(model.reads_of(line) == 2,
                $sformatf("retry_wake: line %012h held Invalid by %s read %0d times, expected a new RdShared",
                          line, choose(variant == 1, "GO Invalid", "SnpInv"), model.reads_of(line)));
      end
    host_latency_min = 100;
    host_latency_max = 100;
  endtask

  // the splitter issues the lines of one descriptor in consecutive cycles, but takes a new
  // descriptor only every second cycle. two reads of one set one cycle apart therefore need
  // two adjacent lines of one set, so the pair that crosses a 256 KiB boundary is used. two
  // fills of each line show on their CQIDs that the pair shares one set.
  // with the table not full the pair is read at once, in order, in free entries of other sets
  // unless a way of its own set is free. with the table full it waits in the retry buffer.
  task automatic retry_inflight_trial(input int order, input int delay, input bit early, input int shift, input bit full);
    logic [63:0] base;
    line_addr_t low;
    line_addr_t waiting;
    line_addr_t other;
    line_addr_t fills [4];
    logic [5:0] set;
    bit [3:0] ways;
    int ids [4];
    int first;
    int second;
    longint start;
    string where;
    where = $sformatf("retry_inflight_order order %0d delay %0d %s%s", order, delay,
                      early ? $sformatf("first way freed at %0d", shift) : "set full", choose(full, " table full", ""));
    base = (fresh_region() & ~64'hF_FFFF) + 64'h4_0000 - 64;
    low = line_of(base);
    waiting = order == 0 ? low + 1 : low;
    other = order == 0 ? low : low + 1;
    for (int k = 0; k < 4; k++) begin
      fills[k] = low + line_addr_t'(k / 2) + (line_addr_t'(k + 1) << 30);
      u_host.set_manual(fills[k]);
      post(byte_of(fills[k]), 64);
    end
    for (int k = 0; k < 4; k++)
      wait_read(fills[k], -1, ids[k]);
    set = set_of_read(ids[0]);
    ways = '0;
    for (int k = 0; k < 4; k++)
      if (set_of_read(ids[k]) == set)
        ways[model.fetches[ids[k]].cqid[7:6]] = 1'b1;
    check(ways == 4'hF, $sformatf("bench: %s lines %012h and %012h do not fill one set (fills took %03h %03h %03h %03h)",
                                  where, low, low + 1, model.fetches[ids[0]].cqid, model.fetches[ids[1]].cqid,
                                  model.fetches[ids[2]].cqid, model.fetches[ids[3]].cqid));
    if (full)
      fill_table(low);

    // order 0 reads low+1, then low and low+1; order 1 reads low and low+1, then low
    start = cycle + 4;
    if (order == 0) begin
      post(byte_of(low + 1), 64, start);
      post(byte_of(low) + 32, 64, start + longint'(delay));
    end else begin
      post(byte_of(low) + 32, 64, start);
      post(byte_of(low) + 8, 40, start + longint'(delay));
    end
    // one way freed while the reads are on their way in
    if (early) begin
      u_host.send_go(ids[0], STATE_SHARED, start + longint'(shift) - 2);
      u_host.send_data(ids[0], 1'b0, start + longint'(shift));
      u_host.set_manual(fills[0], 1'b0);
    end
    step(40);
    if (!early && full)
      check(model.reads_of(waiting) == 0 && model.reads_of(other) == 0,
            {where, ": a line of a full set was read before a way was freed"});
    if (!early && !full)
      check(model.reads_of(waiting) == 1 && model.reads_of(other) == 1 &&
            model.reads_in_set(waiting, set) == 0 && model.reads_in_set(other, set) == 0,
            $sformatf("%s: lines %012h and %012h read %0d and %0d times, %0d and %0d of them in the full set %0d, expected once each in another set",
                      where, waiting, other, model.reads_of(waiting), model.reads_of(other),
                      model.reads_in_set(waiting, set), model.reads_in_set(other, set), set));

    for (int k = 0; k < 4; k++)
      if (!early || k > 0) begin
        u_host.send_go(ids[k], STATE_SHARED, cycle + k);
        u_host.send_data(ids[k], 1'b0, cycle + 3 - k);
        u_host.set_manual(fills[k], 1'b0);
      end
    if (full) begin
      wait_read(waiting, -1, first, 300);
      wait_read(other, -1, second, 300);
      release_table();
    end
    settle(1500, where);
    if (model.expected.size() > 0)
      return;

    first = model.reads_of(waiting) > 0 ? model.fetches_of[waiting][0] : -1;
    second = model.latest_fetch(other);
    check(first >= 0 && second >= 0 && first < second && model.reads_of(other) == 1,
          $sformatf("%s: line %012h, which waited first, read %0d times, line %012h read %0d times, the older read must fetch first",
                    where, waiting, model.reads_of(waiting), other, model.reads_of(other)));
    if (first >= 0 && second >= 0)
      if (full)
        check(set_of_read(first) == set && set_of_read(second) == set,
              $sformatf("%s: lines %012h and %012h took sets %0d and %0d with the table full, the filled set is %0d",
                        where, waiting, other, set_of_read(first), set_of_read(second), set));
      else
        check(model.reads_in_set(waiting, set) + model.reads_in_set(other, set) <= int'(early),
              $sformatf("%s: lines %012h and %012h took sets %0d and %0d, more ways of the filled set %0d than were free",
                        where, waiting, other, set_of_read(first), set_of_read(second), set));
  endtask

  task automatic case_retry_inflight_order(input bit full);
    note(full ? "CASE retry_inflight_order with the table full" : "CASE retry_inflight_order");
    host_latency_min = 20;
    host_latency_max = 20;
    for (int order = 0; order < 2; order++)
      for (int delay = 0; delay <= 3; delay++)
        for (int trial = 0; trial < (full ? 6 : 10); trial++) begin
          retry_inflight_trial(order, delay, trial > 0, trial - 4, full);
          if (model.expected.size() > 0)
            return;
        end
    host_latency_min = 100;
    host_latency_max = 100;
  endtask

  // a SnpInv to a displaced line meets the release of the line's last use, while displaced reads
  // of full sets stream past it, so that one of them takes the freed table slot right behind the
  // snoop. the fills of the four sets are read again behind a blocker, which keeps the sets full
  // after their first uses are released. a third sweep sends a read of the line in place of the
  // snoop, with the stream behind it.
  // each sweep must see the outcome turn from held to freed between two lookups one cycle apart,
  // because one of the two then met the release.
  localparam int SLOT_REUSE_FIRST = 2;
  localparam int SLOT_REUSE_LAST = 8;
  localparam int SLOT_REUSE_LEAD = 8;
  localparam int SLOT_REUSE_READ_LEAD = 2;

  task automatic slot_reuse_trial(input bit read, input int offset, input logic [3:0] state, output bit freed,
                                  output longint latency);
    line_addr_t base;
    line_addr_t line;
    line_addr_t blocker;
    line_addr_t fills [16];
    line_addr_t reads [12];
    int fill_ids [16];
    int read_ids [12];
    int id;
    int blocker_id;
    int index;
    int probes;
    bit [3:0] ways;
    longint start;
    string where;
    where = $sformatf("snoop_slot_reuse %s %s offset %0d", choose(read, "read", "SnpInv"),
                      choose(state == STATE_SHARED, "Shared", "Exclusive"), offset);
    freed = 1'b0;
    latency = -1;

    // four full sets and one displaced line
    base = line_of(fresh_region()) & ~line_addr_t'(3);
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        fills[4 * j + i] = base + (line_addr_t'(j) << 26) + line_addr_t'(i);
        u_host.set_manual(fills[4 * j + i]);
      end
      post(byte_of(base + (line_addr_t'(j) << 26)), 256);
    end
    line = base + (line_addr_t'(4) << 26);
    u_host.set_manual(line);
    post(byte_of(line), 64);
    foreach (fills[k])
      wait_read(fills[k], -1, fill_ids[k]);
    wait_read(line, -1, id);
    if (id < 0)
      return;
    for (int i = 0; i < 4; i++) begin
      ways = '0;
      for (int j = 0; j < 4; j++)
        if (set_of_read(fill_ids[4 * j + i]) == set_of_read(fill_ids[i]))
          ways[model.fetches[fill_ids[4 * j + i]].cqid[7:6]] = 1'b1;
      check(ways == 4'hF, $sformatf("bench: %s fills of line %012h do not fill one set", where, fills[i]));
    end
    check(set_of_read(id) != set_of_read(fill_ids[0]),
          $sformatf("bench: %s line %012h took a way of its own full set", where, line));

    // second uses of the fills behind the blocker, then the first uses released
    post_blocker(blocker, blocker_id);
    for (int j = 0; j < 4; j++)
      post(byte_of(base + (line_addr_t'(j) << 26)), 256);
    foreach (fill_ids[k]) begin
      u_host.send_go(fill_ids[k], STATE_SHARED, cycle + k);
      u_host.send_data(fill_ids[k], 1'b0, cycle + k);
      u_host.set_manual(fills[k], 1'b0);
    end
    step(60);

    // the line's release, the snoop or read, and the stream of displaced reads
    start = cycle + 4;
    u_host.send_go(id, state, start);
    u_host.send_data(id, 1'b0, start);
    u_host.set_manual(line, 1'b0);
    index = model.snoops.size();
    if (read)
      post(byte_of(line) + 8, 32, start + longint'(offset - SLOT_REUSE_READ_LEAD));
    else
      u_snoop.send(SNP_INV, line, start + longint'(offset));
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 4; i++) begin
        reads[4 * j + i] = base + (line_addr_t'(5 + j) << 26) + line_addr_t'(i);
        u_host.set_manual(reads[4 * j + i]);
      end
      post(byte_of(base + (line_addr_t'(5 + j) << 26)), 256,
           start + longint'(offset - (read ? SLOT_REUSE_READ_LEAD : SLOT_REUSE_LEAD)));
    end
    if (!read) begin
      wait_snoop(index);
      if (!model.snoops[index].answered)
        return;
      freed = model.snoops[index].response == RSP_I_HIT_I;
      latency = model.snoops[index].t_first - model.snoops[index].t_accept;
    end
    foreach (reads[k])
      wait_read(reads[k], -1, read_ids[k], 300);
    foreach (read_ids[k])
      if (read_ids[k] >= 0)
        check(set_of_read(read_ids[k]) != set_of_read(fill_ids[k % 4]),
              $sformatf("bench: %s read of line %012h took a way of its own full set", where, reads[k]));

    // the new lines stay Pending, so snoops park and second reads share
    probes = model.snoops.size();
    foreach (reads[k])
      u_snoop.send(SNP_CUR, reads[k], cycle + k);
    for (int j = 0; j < 3; j++)
      post(byte_of(base + (line_addr_t'(5 + j) << 26)) + 4, 252);
    step(40);
    foreach (reads[k]) begin
      check(!model.snoops[probes + k].answered,
            $sformatf("%s: SnpCur to Pending line %012h answered %s before its GO", where, reads[k],
                      opcode_name(model.snoops[probes + k].response)));
      check(model.reads_of(reads[k]) == 1,
            $sformatf("%s: Pending line %012h read %0d times, its second use must share the entry", where, reads[k],
                      model.reads_of(reads[k])));
    end
    foreach (read_ids[k])
      if (read_ids[k] >= 0) begin
        u_host.send_go(read_ids[k], STATE_SHARED, cycle + k);
        u_host.send_data(read_ids[k], 1'b0, cycle + k);
        u_host.set_manual(reads[k], 1'b0);
      end
    free_blocker(blocker, blocker_id);
    settle(1000, where);
    foreach (reads[k])
      check(model.snoops[probes + k].answered && model.snoops[probes + k].response == RSP_V_HIT_V,
            $sformatf("%s: SnpCur to line %012h held Shared answered %s", where, reads[k],
                      opcode_name(model.snoops[probes + k].response)));
    if (read) begin
      check(model.reads_of(line) <= 2,
            $sformatf("%s: line %012h read %0d times", where, line, model.reads_of(line)));
      freed = model.reads_of(line) == 2;
      latency = 0;
    end
  endtask

  task automatic case_snoop_slot_reuse();
    int met;
    note("CASE snoop_slot_reuse");
    host_latency_min = 20;
    host_latency_max = 20;
    met = 0;
    for (int pass = 0; pass < 3; pass++) begin
      logic [3:0] state;
      bit freed;
      bit last_freed;
      longint latency;
      longint last_latency;
      bit turned;
      state = pass == 1 ? STATE_EXCLUSIVE : STATE_SHARED;
      last_freed = 1'b1;
      last_latency = -1;
      turned = 1'b0;
      for (int offset = SLOT_REUSE_FIRST; offset <= SLOT_REUSE_LAST; offset++) begin
        slot_reuse_trial(pass == 2, offset, state, freed, latency);
        if (latency < 0)
          return;
        note($sformatf("snoop_slot_reuse: %s at offset %0d found the line %s", choose(pass == 2, "read", "SnpInv"),
                       offset, choose(freed, "freed", "held")));
        check(!turned || freed,
              $sformatf("snoop_slot_reuse: %s at offset %0d found the line held after an earlier one found it freed",
                        choose(pass == 2, "read", "SnpInv"), offset));
        if (!turned && freed && !last_freed && latency == last_latency) begin
          turned = 1'b1;
          met++;
        end
        if (freed)
          turned = 1'b1;
        last_freed = freed;
        last_latency = latency;
      end
    end
    note($sformatf("snoop_slot_reuse: cover, the lookup met the release of its line in %0d sweeps", met));
    check(met == 3, $sformatf("snoop_slot_reuse: the lookup met the release of its line in %0d of 3 sweeps", met));
    host_latency_min = 100;
    host_latency_max = 100;
  endtask

  // entry target first holds a line of its own set and is freed. then every other entry that
  // could be the free-entry candidate is held, so that a read of a full set must displace into
  // target, and a read of the entry's old line follows. the macro word of target still holds
  // the old tag, so that read must miss it and be fetched again.
  // sets are taken as bits 11:6 of the line XORed with a function of bits 17:12, so every
  // 4 KiB page covers each set once and the set of one line gives the set of every other.
  task automatic displaced_stale_trial(input logic [7:0] target);
    line_addr_t base;
    line_addr_t old_line;
    line_addr_t line;
    logic [5:0] set;
    logic [5:0] offset;
    logic [1:0] way;
    int ahead;
    int id;
    int displaced_id;
    int first;
    int fill_ids[$];
    line_addr_t fills[$];
    string where;
    set = target[5:0];
    way = target[7:6];
    ahead = int'(2'(way - set[1:0]));
    where = $sformatf("displaced_stale_tag entry %0d", target);

    // offset of the set in these pages
    base = line_of(fresh_region() & ~64'hFFF);
    post(byte_of(base), 64);
    wait_read(base, -1, id);
    if (id < 0)
      return;
    offset = set ^ set_of_read(id);
    settle(1000, where);

    // the old line takes target behind the ways searched ahead of it
    for (int k = 0; k <= ahead; k++) begin
      fills.push_back(base + (line_addr_t'(k) << 26) + line_addr_t'(offset));
      u_host.set_manual(fills[k]);
      post(byte_of(fills[k]), 64);
    end
    foreach (fills[k]) begin
      wait_read(fills[k], -1, id);
      if (id < 0)
        return;
      fill_ids.push_back(id);
    end
    old_line = fills[ahead];
    check(model.fetches[fill_ids[ahead]].cqid[7:0] == target,
          $sformatf("bench: %s old line %012h took cqid %03h", where, old_line, model.fetches[fill_ids[ahead]].cqid));
    foreach (fills[k]) begin
      u_host.send_go(fill_ids[k], STATE_SHARED, cycle + k);
      u_host.send_data(fill_ids[k], 1'b0, cycle + k);
      u_host.set_manual(fills[k], 1'b0);
    end
    settle(1000, where);

    // every set full but the target's, which keeps the ways searched ahead of target
    fills.delete();
    fill_ids.delete();
    first = model.fetches.size();
    for (int k = 0; k < 4; k++) begin
      line = base + (line_addr_t'(k) << 26);
      for (int i = 0; i < 64; i++)
        if (k < ahead || i != offset) begin
          fills.push_back(line + line_addr_t'(i));
          u_host.set_manual(line + line_addr_t'(i));
        end
      if (k < ahead) begin
        post(byte_of(line), 4096);
      end else begin
        if (offset > 0)
          post(byte_of(line), int'(offset) * 64);
        if (offset < 63)
          post(byte_of(line + line_addr_t'(offset) + 1), (63 - int'(offset)) * 64);
      end
    end
    foreach (fills[k]) begin
      wait_read(fills[k], first - 1, id, 1500);
      if (id < 0)
        return;
      fill_ids.push_back(id);
    end

    // a read of a full set must displace into target
    line = base + (line_addr_t'(4) << 26) + line_addr_t'(offset ^ 6'd1);
    u_host.set_manual(line);
    post(byte_of(line), 64);
    wait_read(line, -1, displaced_id, 300);
    if (displaced_id < 0)
      return;
    if (model.fetches[displaced_id].cqid[7:0] != target) begin
      fail($sformatf("%s: entry was never taken by a displaced line, the read of line %012h in full set %0d took cqid %03h",
                     where, line, set ^ 6'd1, model.fetches[displaced_id].cqid));
    end else begin
      u_host.send_go(displaced_id, STATE_SHARED, cycle);
      u_host.send_data(displaced_id, 1'b0, cycle + 1);
      while (model.fetches[displaced_id].t_go < 0 || model.fetches[displaced_id].t_data < 0)
        step();
      step(10);

      // the old line's tag is still in target's word
      post(byte_of(old_line) + 8, 32);
      step(host_latency_max + 40);
      check(model.reads_of(old_line) == 2,
            $sformatf("%s: read of line %012h, held in the entry before displaced line %012h, sent no RdShared (%0d reads)",
                      where, old_line, line, model.reads_of(old_line)));
    end
    u_host.set_manual(line, 1'b0);
    foreach (fills[k]) begin
      u_host.send_go(fill_ids[k], STATE_SHARED, cycle + k / 4);
      u_host.send_data(fill_ids[k], 1'b0, cycle + k / 4);
      u_host.set_manual(fills[k], 1'b0);
    end
    if (model.fetches[displaced_id].cqid[7:0] != target) begin
      u_host.send_go(displaced_id, STATE_SHARED, cycle);
      u_host.send_data(displaced_id, 1'b0, cycle);
    end
    settle(3000, where);
  endtask

  // way 1 of set 59 first, then entries whose set and way let them be the lowest free entry
  task automatic case_displaced_stale_tag();
    logic [7:0] targets [4];
    note("CASE displaced_stale_tag");
    host_latency_min = 20;
    host_latency_max = 20;
    targets = '{8'd123, 8'd55, 8'd100, 8'd144};
    foreach (targets[i]) begin
      displaced_stale_trial(targets[i]);
      if (model.expected.size() > 0)
        return;
    end
    host_latency_min = 100;
    host_latency_max = 100;
  endtask

  // every entry below lowest is held, and target, at or above lowest, is taken by a read in its
  // own set. the next line of the same descriptor, of a full set, reaches T2 in the next cycle
  // and must be displaced into the lowest free entry other than target, because the status table
  // still shows target free in that cycle.
  // full pages hold the low ways first when target is in way 2 or 3. the ways searched ahead of
  // target in its own set are then held, and a run of eight sets behind it in the page is filled.
  // every entry still free below lowest takes a displaced line of the run.
  localparam int OWN_RUN = 8;

  task automatic own_way_trial(input logic [7:0] target, input logic [7:0] lowest);
    line_addr_t base;
    line_addr_t page;
    line_addr_t own_line;
    line_addr_t full_line;
    line_addr_t lines[$];
    int ids[$];
    int id;
    int ahead;
    int full_pages;
    int displaced;
    int rounds;
    int lowest_free;
    int expected;
    int own_id;
    int full_id;
    int first;
    int start;
    int count;
    bit found;
    logic [5:0] set;
    logic [5:0] offset;
    logic [7:0] taken;
    logic [255:0] held;
    string where;
    set = target[5:0];
    ahead = int'(2'(target[7:6] - set[1:0]));
    full_pages = target[7] ? ahead : 0;
    where = $sformatf("own_way_candidate entry %0d, lowest %0d", target, lowest);

    // a page with room for the run behind the line of target's set
    base = line_of(fresh_region() & ~64'hF_FFFF);
    found = 1'b0;
    for (int p = 0; p < 8 && !found; p++) begin
      page = base + line_addr_t'(p) * 64;
      post(byte_of(page), 64);
      wait_read(page, -1, id);
      if (id < 0)
        return;
      offset = set ^ set_of_read(id);
      found = int'(offset) + OWN_RUN <= 63;
      if (lowest != target)
        found &= int'(lowest[5:0] ^ set ^ offset) > int'(offset) + OWN_RUN || (lowest[5:0] ^ set ^ offset) < offset;
    end
    settle(1000, where);
    if (!found) begin
      fail($sformatf("bench: %s: no page of eight leaves room for the run", where));
      return;
    end

    // own ways
    first = model.fetches.size();
    for (int k = 0; k < 4; k++) begin
      if (k < full_pages) begin
        start = 0;
        count = 64;
      end else begin
        start = int'(offset) + (k < ahead ? 0 : 1);
        count = int'(offset) + OWN_RUN + 1 - start;
      end
      for (int i = start; i < start + count; i++) begin
        lines.push_back(page + (line_addr_t'(k) << 26) + line_addr_t'(i));
        u_host.set_manual(lines[lines.size() - 1]);
      end
      post(byte_of(page + (line_addr_t'(k) << 26) + line_addr_t'(start)), count * 64);
    end
    foreach (lines[k]) begin
      wait_read(lines[k], first - 1, id, 1000);
      if (id < 0)
        return;
      ids.push_back(id);
    end

    // displaced lines below target
    held = '0;
    foreach (ids[k])
      held[model.fetches[ids[k]].cqid[7:0]] = 1'b1;
    displaced = 0;
    for (int e = 0; e < int'(lowest); e++)
      if (!held[e])
        displaced++;
    check(displaced < TABLE_SLOTS, $sformatf("bench: %s: %0d entries below it left for the table", where, displaced));
    rounds = (displaced + OWN_RUN - 1) / OWN_RUN;
    for (int j = 0; j < rounds; j++) begin
      count = displaced - j * OWN_RUN < OWN_RUN ? displaced - j * OWN_RUN : OWN_RUN;
      for (int i = 1; i <= count; i++) begin
        lines.push_back(page + (line_addr_t'(4 + j) << 26) + line_addr_t'(offset) + line_addr_t'(i));
        u_host.set_manual(lines[lines.size() - 1]);
      end
      post(byte_of(page + (line_addr_t'(4 + j) << 26) + line_addr_t'(offset) + 1), count * 64);
    end
    for (int k = ids.size(); k < lines.size(); k++) begin
      wait_read(lines[k], first - 1, id, 1000);
      if (id < 0)
        return;
      ids.push_back(id);
      held[model.fetches[id].cqid[7:0]] = 1'b1;
    end
    lowest_free = -1;
    expected = -1;
    for (int e = 255; e >= 0; e--)
      if (!held[e]) begin
        lowest_free = e;
        if (e != int'(target))
          expected = e;
      end
    check(lowest_free == int'(lowest) && !held[target], $sformatf("bench: %s: lowest free entry %0d, target %s", where,
                                                                  lowest_free, choose(held[target], "held", "free")));

    // target's set and a full set in consecutive cycles
    own_line = page + (line_addr_t'(4 + rounds) << 26) + line_addr_t'(offset);
    full_line = own_line + 1;
    lines.push_back(own_line);
    lines.push_back(full_line);
    u_host.set_manual(own_line);
    u_host.set_manual(full_line);
    post(byte_of(own_line), 128);
    wait_read(own_line, first - 1, own_id, 300);
    wait_read(full_line, first - 1, full_id, 300);
    if (own_id < 0 || full_id < 0)
      return;
    ids.push_back(own_id);
    ids.push_back(full_id);
    taken = model.fetches[full_id].cqid[7:0];
    check(model.fetches[own_id].cqid[7:0] == target && model.fetches[full_id].t_valid == model.fetches[own_id].t_valid + 1,
          $sformatf("bench: %s: line %012h took cqid %03h, and line %012h followed %0d cycles later", where, own_line,
                    model.fetches[own_id].cqid, full_line, model.fetches[full_id].t_valid - model.fetches[own_id].t_valid));
    check(int'(taken) == expected,
          $sformatf("%s: line %012h of a full set, in T2 one cycle after line %012h took entry %0d in its own set, was given entry %0d%s, %0d expected",
                    where, full_line, own_line, target, taken, choose(taken == target, " as well", ""), expected));
    note($sformatf("%s: %0d lines held, %0d of them displaced, the next read of a full set took entry %0d", where,
                   ids.size(), displaced + 1, taken));

    foreach (ids[k]) begin
      u_host.send_go(ids[k], STATE_SHARED, cycle + k / 4);
      u_host.send_data(ids[k], 1'b0, cycle + k / 4);
      u_host.set_manual(lines[k], 1'b0);
    end
    settle(3000, where);
  endtask

  // every bit of way and set is 1 in one of entries 63, 64 and 131 and 0 in another. the compare
  // for entry 70 must not match a read that takes entry 78, which differs in bit 3.
  task automatic case_own_way_candidate();
    logic [7:0] targets [4];
    logic [7:0] lowest [4];
    note("CASE own_way_candidate");
    host_latency_min = 20;
    host_latency_max = 20;
    targets = '{8'd63, 8'd64, 8'd131, 8'd78};
    lowest = '{8'd63, 8'd64, 8'd131, 8'd70};
    foreach (targets[i]) begin
      own_way_trial(targets[i], lowest[i]);
      if (model.expected.size() > 0)
        return;
    end
    host_latency_min = 100;
    host_latency_max = 100;
  endtask

  // a blocker keeps every line from release while 20 packets of 16 lines take every entry. from
  // 0xEC0 into a page the 254th line takes the last way of its set, and the 255th, of a full set,
  // follows it into T2 in the next cycle and must still find the one entry left. the host answers
  // after 400 cycles, so that no GO meets the lookups of the fill.
  task automatic case_last_free_entry();
    line_addr_t blocker;
    logic [63:0] region;
    logic [63:0] base;
    logic [31:0] status;
    bit error;
    int blocker_id;
    int first;
    int reads;
    longint last_read;
    note("CASE last_free_entry");
    region = fresh_region() & ~64'hFFFF;
    blocker = line_of(region);
    u_host.set_manual(blocker);
    post(byte_of(blocker), 64);
    wait_read(blocker, -1, blocker_id);
    if (blocker_id < 0)
      return;
    host_latency_min = 400;
    host_latency_max = 400;
    base = region + 64'h1_0EC0;
    first = model.fetches.size();
    for (int i = 0; i < 20; i++)
      post(base + 64'(i) * 1024, 1024);

    // fill
    last_read = cycle;
    reads = 0;
    while (cycle < last_read + 200) begin
      step();
      if (model.fetches.size() - first != reads) begin
        reads = model.fetches.size() - first;
        last_read = cycle;
      end
    end
    apb_read(REG_STATUS, status, error);
    check(reads == 255 && !error && status[24:16] == 9'd256,
          $sformatf("last_free_entry: %0d of 320 lines read with none released, 255 expected, STATUS %08h", reads,
                    status));

    host_latency_min = 100;
    host_latency_max = 100;
    free_blocker(blocker, blocker_id);
    settle(3000, "last_free_entry");
  endtask

  // the blocker, a line held Invalid and 251 lines fill every entry but three ways of the held
  // line's set, which a second read of that line keeps out of the candidate while it waits for
  // the entry to be freed. a read of a full set is posted at a cycle swept across the blocker's
  // release, the only release in another set, and must be read once the blocker's entry is free.
  // four pages with equal address bits 17:12 give every set one line per page.
  // the read is allowed 16 cycles from the later of its post and the blocker's data, because the
  // second read of the held line is ahead of it in the retry buffer and is looked up first.
  localparam int CANDIDATE_READ_CYCLES = 16;

  task automatic candidate_wake_trial(input int offset);
    logic [63:0] region;
    logic [63:0] pages [4];
    line_addr_t blocker;
    line_addr_t held;
    line_addr_t late;
    line_addr_t fills[$];
    int fill_ids[$];
    int blocker_id;
    int held_id;
    int again_id;
    int late_id;
    int first;
    longint data_at;
    longint latest;
    logic [31:0] status;
    bit error;
    string where;
    where = $sformatf("candidate_wake offset %0d", offset);
    region = fresh_region() & ~64'hF_FFFF;
    foreach (pages[p])
      pages[p] = region + 64'(p) * 64'h4_0000;
    blocker = line_of(pages[0]);
    held = line_of(pages[0]) + 63;
    late = line_of(fresh_region() & ~64'hF_FFFF) + 1;
    u_host.set_manual(blocker);
    u_host.set_manual(held);
    u_host.set_manual(late);
    first = model.fetches.size();

    // blocker and the line held Invalid
    post(byte_of(blocker), 64);
    post(byte_of(held), 64);
    wait_read(blocker, -1, blocker_id);
    wait_read(held, -1, held_id);
    if (blocker_id < 0 || held_id < 0)
      return;
    u_host.send_go(held_id, STATE_INVALID, cycle);
    u_host.send_data(held_id, 1'b0, cycle);

    // every other set full
    for (int p = 0; p < 4; p++)
      for (int k = (p == 0 ? 1 : 0); k < 63; k++) begin
        fills.push_back(line_of(pages[p]) + line_addr_t'(k));
        u_host.set_manual(fills[fills.size() - 1]);
      end
    post(pages[0] + 64, 62 * 64);
    for (int p = 1; p < 4; p++)
      post(pages[p], 63 * 64);
    foreach (fills[k]) begin
      int id;
      wait_read(fills[k], -1, id, 1000);
      if (id < 0)
        return;
      fill_ids.push_back(id);
    end

    // the second read of the held line waits for its entry
    post(byte_of(held), 64);
    step(20);
    apb_read(REG_STATUS, status, error);
    check(model.fetches.size() - first == 253 && !error && status[24:16] == 9'd253,
          $sformatf("bench: %s: %0d lines read before the release, 253 expected, STATUS %08h", where,
                    model.fetches.size() - first, status));

    // the blocker's release against the read of a full set
    u_host.send_go(blocker_id, STATE_SHARED, cycle);
    step(10);
    data_at = cycle + 2;
    u_host.send_data(blocker_id, 1'b0, data_at);
    post(byte_of(late), 64, data_at + longint'(offset));
    while (cycle < data_at + longint'(offset) + 80)
      step();
    late_id = model.fetch_after(late, -1);
    latest = offset > 0 ? data_at + longint'(offset) : data_at;
    check(late_id >= 0 && model.fetches[late_id].t_valid <= latest + CANDIDATE_READ_CYCLES,
          $sformatf("%s: line %012h of a full set %s %0d cycles after the blocker's data and its own post, %0d allowed",
                    where, late, choose(late_id >= 0, "read", "not read"),
                    (late_id >= 0 ? model.fetches[late_id].t_valid : cycle) - latest, CANDIDATE_READ_CYCLES));

    // every line answered
    again_id = model.fetch_after(held, held_id);
    foreach (fill_ids[k]) begin
      u_host.send_go(fill_ids[k], k % 3 == 0 ? STATE_EXCLUSIVE : STATE_SHARED, cycle + k / 2);
      u_host.send_data(fill_ids[k], 1'b0, cycle + k / 2);
      u_host.set_manual(fills[k], 1'b0);
    end
    if (again_id >= 0) begin
      u_host.send_go(again_id, STATE_SHARED, cycle);
      u_host.send_data(again_id, 1'b0, cycle);
    end
    u_host.set_manual(held, 1'b0);
    u_host.set_manual(blocker, 1'b0);
    if (late_id < 0)
      wait_read(late, -1, late_id, 1000);
    if (late_id >= 0) begin
      u_host.send_go(late_id, STATE_SHARED, cycle);
      u_host.send_data(late_id, 1'b0, cycle);
    end
    u_host.set_manual(late, 1'b0);
    settle(2000, where);
  endtask

  // offset retry_wake_offset puts the read's T2 on the release and the next offset one cycle
  // after it, when the candidate still shows the entry as taken
  task automatic case_candidate_wake();
    note("CASE candidate_wake");
    host_latency_min = 100;
    host_latency_max = 100;
    for (int offset = retry_wake_offset - 2; offset <= retry_wake_offset + 3; offset++)
      candidate_wake_trial(offset);
  endtask

  task automatic test_collisions();
    wait_quarantine();
    host_latency_min = 100;
    host_latency_max = 100;
    case_shared_line();
    case_shared_line_snpinv();
    case_retry_order(1'b0);
    case_unwritten_slot(1'b0);
    case_go_over_invalid();
    case_share_free_race();
    case_share_release_every_entry();
    case_use_count_saturation();
    case_park_wake_after_release();
    case_same_bank_and_way();
    case_retry_wake(1'b0);
    case_retry_inflight_order(1'b0);
    case_snoop_slot_reuse();
    case_displaced_stale_tag();
    case_own_way_candidate();

    // the same cases with the table of displaced lines full
    case_retry_order(1'b1);
    case_unwritten_slot(1'b1);
    case_retry_inflight_order(1'b1);
    case_retry_wake(1'b1);
    case_last_free_entry();
    case_candidate_wake();
  endtask

  // the host reads a line for a GO Invalid, then writes it, which it may do without a snoop
  // because it granted the line to nobody. a read posted after the write shares the entry while
  // it is still Pending, and must still see the new data.
  task automatic test_invalid_go_share();
    wait_quarantine();
    host_latency_min = 20;
    host_latency_max = 20;
    note("CASE invalid_go_share");
    for (int pass = 0; pass < 2; pass++) begin
      line_addr_t line;
      int id;
      int version;
      line = line_of(fresh_region());
      u_host.set_manual(line);
      post(byte_of(line), 64);
      wait_read(line, -1, id);
      if (pass == 0)
        u_host.send_data(id, 1'b0, cycle);
      else
        void'(model.grant(id));
      step(2);
      version = model.host_write(line);
      note($sformatf("invalid_go_share: host wrote line %012h, now version %0d", line, version));
      step(2);
      post(byte_of(line) + 4, 100);
      step(30);
      check(model.reads_of(line) == 1, $sformatf("invalid_go_share: line %012h fetched again while Pending", line));
      u_host.send_go(id, STATE_INVALID, cycle);
      if (pass == 1)
        u_host.send_data(id, 1'b0, cycle + 3);
      u_host.set_manual(line, 1'b0);
      settle(1000, "invalid_go_share");
      check(model.reads_of(line) == 2,
            $sformatf("invalid_go_share: line %012h read %0d times, so the use posted after the host wrote version %0d got version %0d",
                      line, model.reads_of(line), version, model.fetches[id].version));
    end
  endtask

  // resets

  task automatic pulse_link_reset(input int cycles);
    link_pause = 1'b1;
    link_rst_n = 1'b0;
    step(cycles);
    link_rst_n = 1'b1;
  endtask

`ifdef TXF_TEST_MODE
  // test mode is built only into a bench of its own. once test_mode is written anywhere, the
  // clock root muxes are no longer folded away, the simulator evaluates the clock gate
  // enables at every process wake-up, and each run becomes three to four times slower.

  // the request channel keeps a RdShared waiting into test mode, where the link reset acts
  // straight from its port
  task automatic case_test_mode();
    longint start;
    note("CASE test_mode");

    // the pass-through would see scan_clk edges, so its domain stays in reset throughout
    @(negedge mac_clk);
    mac_rst_n = 1'b0;

    // a RdShared waiting on d2h_req
    req_ready_pct = 0;
    post(fresh_region(), 192);
    start = cycle;
    while (!d2h_req_valid && cycle < start + 1000)
      step();
    step(10);
    check(d2h_req_valid, "bench: no RdShared waiting on d2h_req before test mode");

    // switch while link_clk and scan_clk are low, so that no clock root sees a rising edge.
    // the link monitors count link_clk edges, which the block no longer uses, so they rest
    // until the link reset below turns them on again.
    link_monitor_on = 1'b0;
    link_pause = 1'b1;
    test_mode = 1'b1;
    @(negedge apb_clk);
    scan_follow = 1'b1;
    repeat (4) @(negedge apb_clk);

    // registers over APB, every domain on scan_clk
    expect_register(REG_ID, ID_VALUE, "ID in test mode");
    write_register(REG_QUARANTINE, 32'h1234, "QUARANTINE in test mode");
    expect_register(REG_QUARANTINE, 32'h1234, "QUARANTINE in test mode");
    check(d2h_req_valid, "bench: the waiting RdShared left d2h_req in test mode");

    // link reset from the port
    @(negedge apb_clk);
    link_rst_n = 1'b0;
    repeat (6) begin
      @(negedge apb_clk);
      check(!d2h_req_valid && !line_valid && !d2h_rsp_valid,
            $sformatf("valid with link_rst_n low in test mode: d2h_req %0d line %0d d2h_rsp %0d", d2h_req_valid,
                      line_valid, d2h_rsp_valid));
      check(!desc_ready && !h2d_req_ready && !h2d_rsp_ready && !h2d_data_ready,
            $sformatf("ready with link_rst_n low in test mode: desc %0d h2d_req %0d h2d_rsp %0d h2d_data %0d",
                      desc_ready, h2d_req_ready, h2d_rsp_ready, h2d_data_ready));
    end

    // functional clocks again with the link and mac resets held. scan_clk and apb_clk are low
    // here, and link_clk is low at the switch
    scan_follow = 1'b0;
    step();
    test_mode = 1'b0;
    step(8);
    @(negedge mac_clk);
    mac_rst_n = 1'b1;
    step();
    link_rst_n = 1'b1;
    req_ready_pct = 100;
    wait_quarantine();
    expect_register(REG_QUARANTINE, 32'h800, "QUARANTINE after the link reset in test mode");
    post(fresh_region() + 64'h20, 300);
    settle(3000, "test_mode");
  endtask

  task automatic test_test_mode();
    longint bytes;
    wait_quarantine();
    host_latency_min = 100;
    host_latency_max = 100;
    bytes = 0;
    for (int i = 0; i < 8; i++)
      post_layout(0, i, bytes);
    settle(4000, "test_mode traffic");
    case_test_mode();
  endtask
`endif

  task automatic test_resets();
    longint start;
    longint rise;
    longint stale;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit read_done;
    bit read_error;
    logic [31:0] read_data;
    longint bytes;
    int index;

    wait_quarantine();
    host_latency_min = 400;
    host_latency_max = 400;
    u_snoop.period = 24;
    u_snoop.periodic = 1'b0;
    u_snoop.recent_pct = 50;
    bytes = 0;
    index = 0;

    // link reset alone with reads outstanding
    note("CASE link_reset");
    start = cycle;
    while (cycle < start + 1200) begin
      if (u_engine.queue.size() < 2) begin
        post_layout(0, index, bytes);
        index++;
      end
      step();
    end
    read_done = 1'b0;
    fork
      begin
        apb_read(REG_ID, read_data, read_error);
        read_done = 1'b1;
      end
    join_none
    @(negedge apb_clk);
    @(negedge apb_clk);
    step(2);
    link_pause = 1'b1;
    link_rst_n = 1'b0;
    step(8);
    post(64'h0000_0abc_0000_0040, 300);
    u_snoop.send(SNP_DATA, line_of(64'h0000_0abc_0000_0040), cycle);
    step(300);
    link_rst_n = 1'b1;
    step();
    rise = link_rise_edge;
    stale = model.stale_messages;

    // the read that was crossing, then the first access after the reset
    start = cycle;
    while (!read_done && cycle < start + 3000)
      step();
    check(read_done, "APB read of ID across the link reset never completed");
    check(read_error ? read_data == 32'h0 : read_data == ID_VALUE,
          $sformatf("APB read of ID across the link reset returned %08h with PSLVERR %0d", read_data, read_error));
    apb_read(REG_ID, data, error);
    check(error ? data == 32'h0 : data == ID_VALUE,
          $sformatf("APB read of ID just after the link reset returned %08h with PSLVERR %0d", data, error));
    while (cycle < rise + 600)
      step();
    expect_register(REG_STATUS, 32'h1, "STATUS.QUARANTINE after link reset", 32'h1);
    check(model.read_count == 0, "RdShared issued during the quarantine");
    wait_quarantine();
    note($sformatf("%0d responses to reads from before the link reset were dropped", model.stale_messages - stale));
    check(model.stale_messages - stale > 0, "bench: no response from before the link reset reached the design");
    expect_register(REG_DROP_COUNT, 32'(model.drop_count), "DROP_COUNT after the late responses");
    expect_register(REG_ERROR, 32'h5, "ERROR after the late responses", 32'h5);
    start = cycle;
    while (cycle < start + 800) begin
      if (u_engine.queue.size() < 2) begin
        post_layout(0, index, bytes);
        index++;
      end
      step();
    end
    check(model.read_count > 0, "no RdShared after the quarantine");

    // APB accesses while the APB side sees the link domain in reset
    note("CASE apb_during_link_reset");
    link_pause = 1'b1;
    link_rst_n = 1'b0;
    repeat (6) @(negedge apb_clk);
    apb_read(REG_DESC_COUNT, data, error);
    check(error && data == 32'h0, $sformatf("APB read during link reset returned %08h with PSLVERR %0d", data, error));
    apb_write(REG_CTRL, 32'h0, error);
    check(error, "APB write during link reset completed without PSLVERR");
    step(10);
    link_rst_n = 1'b1;
    wait_quarantine();
    expect_register(REG_CTRL, 32'h1, "CTRL after a write during link reset");
    start = cycle;
    while (cycle < start + 800) begin
      if (u_engine.queue.size() < 2) begin
        post_layout(0, index, bytes);
        index++;
      end
      step();
    end

    // mac reset alone in traffic
    note("CASE mac_reset");
    for (int i = 0; i < 20; i++) begin
      post_layout(0, index, bytes);
      index++;
    end
    step(300);
    @(negedge mac_clk);
    mac_rst_n = 1'b0;
    repeat (6) @(negedge mac_clk);
    mac_rst_n = 1'b1;
    expect_register(REG_ID, ID_VALUE, "ID during mac reset");
    step(200);

    // apb reset alone during a write to a link register
    note("CASE apb_reset");
    fork
      begin
        bit aborted;
        logic [31:0] unused;
        u_apb.access(1'b1, REG_QUARANTINE, 32'h1234, unused, error, aborted);
      end
    join_none
    repeat (3) @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (5) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (2) @(negedge apb_clk);
    apb_read(REG_QUARANTINE, value, error);
    check(!error && (value == 32'h800 || value == 32'h1234),
          $sformatf("QUARANTINE after an APB reset during its write reads %08h (PSLVERR %0d)", value, error));
    expect_register(REG_ID, ID_VALUE, "ID after APB reset");
    write_register(REG_QUARANTINE, 32'h800, "QUARANTINE");

    // apb reset during a read
    fork
      begin
        bit aborted;
        logic [31:0] unused;
        u_apb.access(1'b0, REG_LINE_COUNT, '0, unused, error, aborted);
      end
    join_none
    repeat (3) @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (2) @(negedge apb_clk);
    expect_register(REG_ID, ID_VALUE, "ID in the first access after APB reset");
    expect_register(REG_QUARANTINE, 32'h800, "QUARANTINE after APB reset");

    u_snoop.period = 0;
    settle(4000, "resets");
    case_short_link_reset();
  endtask

  // a link reset shorter than an apb_clk period, from the falling link_clk edge offset after the
  // request edge. an access that the link side makes after the reset ends with PSLVERR, returns
  // 0 and writes nothing, and one made before it keeps its own result. a read needs a count that
  // the reset changes, so it starts with a released line.
  task automatic short_reset_trial(input int kind, input int length, input int offset, inout int outcomes [2]);
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] kept;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit value_error;
    longint sampled_at;
    string what;
    case (kind)
      0: begin
        addr = REG_LINE_COUNT;
        wdata = '0;
        what = "read of LINE_COUNT";
      end
      1: begin
        addr = REG_QUARANTINE;
        wdata = 32'h1234;
        what = "write of QUARANTINE";
      end
      default: begin
        addr = REG_CTRL;
        wdata = 32'h0;
        what = "write of CTRL";
      end
    endcase
    what = $sformatf("short_link_reset: %s with a %0d-cycle link reset from falling edge %0d after the request", what,
                     length, offset);
    if (kind == 0) begin
      write_register(REG_QUARANTINE, 32'h10, "QUARANTINE");
      post(fresh_region(), 64);
      settle(500, what);
      kept = 32'(model.line_count);
    end

    align_request(sampled_at);
    fork
      apb_transfer(kind != 0, addr, wdata, data, error);
      begin
        wait (apb_penable);
        @(posedge apb_clk);
        check(cycle == sampled_at, $sformatf("bench: request edge before cycle %0d, %0d expected", cycle, sampled_at));
        step(offset);
        pulse_link_reset(length);
      end
    join
    outcomes[error]++;
    step(4);

    if (kind == 0) begin
      check(error ? data == 32'h0 : data == kept,
            $sformatf("%s returned %08h with PSLVERR %0d, the count before the reset was %08h", what, data, error, kept));
    end else begin
      kept = kind == 1 ? 32'h800 : 32'h1;
      apb_read(addr, value, value_error);
      check(!value_error && value == kept,
            $sformatf("%s completed with PSLVERR %0d and left the register at %08h, reset value %08h", what, error,
                      value, kept));
      if (value != kept)
        write_register(addr, kept, "register after the reset");
    end
  endtask

  task automatic case_short_link_reset();
    int reads [2];
    int writes [2];
    note("CASE short_link_reset");
    host_latency_min = 20;
    host_latency_max = 20;

    // each read shortens the quarantine to 16 cycles
    quarantine_cycles = 16;
    reads = '{0, 0};
    writes = '{0, 0};
    for (int length = 4; length <= 16; length++)
      for (int offset = 1; offset <= 2; offset++) begin
        short_reset_trial(0, length, offset, reads);
        short_reset_trial(1 + length % 2, length, offset, writes);
      end
    note($sformatf("short_link_reset: reads %0d without and %0d with PSLVERR, writes %0d without and %0d with PSLVERR",
                   reads[0], reads[1], writes[0], writes[1]));
    check(reads[0] > 0 && reads[1] > 0,
          "bench: short_link_reset made every read on one side of the reset, so the offsets did not cross it");
    quarantine_cycles = QUARANTINE_RESET;
    host_latency_min = 400;
    host_latency_max = 400;
  endtask

  // errors

  task automatic test_errors();
    line_addr_t line;
    line_addr_t blocker;
    logic [63:0] base;
    int id;
    int blocker_id;
    int index;
    longint lines_before;

    wait_quarantine();
    host_latency_min = 50;
    host_latency_max = 50;

    note("CASE unexpected");
    u_host.send_raw_rsp(MESSAGE_GO, -1, RSP_GO, STATE_SHARED, 12'h0FF, cycle);
    u_host.send_raw_rsp(MESSAGE_GO, -1, RSP_GO, STATE_EXCLUSIVE, 12'h1A5, cycle);
    u_host.send_raw_data(-1, 12'h013, 1'b0, cycle);
    u_host.send_raw_data(-1, 12'h800, 1'b1, cycle + 1);
    settle(200, "unexpected");
    check_counters("unexpected GO and data");
    write_register(REG_ERROR, 32'h1, "ERROR");
    model.expected_error[ERR_GO_UNEXPECTED] = 1'b0;
    expect_register(REG_ERROR, 32'h4, "ERROR after clearing GO_UNEXPECTED");
    write_register(REG_ERROR, 32'h0, "ERROR");
    expect_register(REG_ERROR, 32'h4, "ERROR after writing 0");
    clear_errors();
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing");

    note("CASE duplicate");
    line = line_of(fresh_region());
    u_host.set_manual(line);
    post(byte_of(line), 64);
    wait_read(line, -1, id);
    u_host.send_go(id, STATE_SHARED, cycle);
    u_host.send_go(id, STATE_INVALID, cycle + 3);
    step(20);
    u_host.send_data(id, 1'b0, cycle);
    u_host.set_manual(line, 1'b0);
    settle(200, "duplicate GO");
    line = line_of(fresh_region());
    u_host.set_manual(line);
    post(byte_of(line), 64);
    wait_read(line, -1, id);
    u_host.send_data(id, 1'b0, cycle);
    u_host.send_data(id, 1'b1, cycle + 2, {8{64'h0000_0000_FFFF_0000}});
    step(20);
    u_host.send_go(id, STATE_EXCLUSIVE, cycle);
    u_host.set_manual(line, 1'b0);
    settle(200, "duplicate data");
    check_counters("duplicate GO and data");
    clear_errors();

    note("CASE poison");
    base = fresh_region();
    line = line_of(base) + 1;
    u_host.set_manual(line);
    post(base, 100);
    post(base + 100, 100);
    wait_read(line, -1, id);
    u_host.send_go(id, STATE_SHARED, cycle);
    u_host.send_data(id, 1'b1, cycle + 1);
    u_host.set_manual(line, 1'b0);
    lines_before = model.poisoned_lines;
    settle(400, "poison");
    check(model.poisoned_lines - lines_before == 2, "poison: both lines of the shared entry must carry line_error");
    check_counters("poisoned data");
    clear_errors();

    note("CASE go_error");
    for (int i = 0; i < 3; i++) begin
      logic [3:0] states [3];
      states = '{STATE_ERROR, 4'b0000, 4'b1011};
      line = line_of(fresh_region());
      u_host.set_manual(line);
      post(byte_of(line), 64);
      wait_read(line, -1, id);
      u_host.send_data(id, 1'b0, cycle);
      u_host.send_go(id, states[i], cycle + 1);
      u_host.set_manual(line, 1'b0);
      lines_before = model.poisoned_lines;
      settle(400, "go_error");
      check(model.poisoned_lines - lines_before == 1,
            $sformatf("GO with state %04b: line_error not set", states[i]));
    end
    check_counters("GO with state Error");
    clear_errors();

    note("CASE rsp_opcode");
    line = line_of(fresh_region());
    u_host.set_manual(line);
    post(byte_of(line), 64);
    wait_read(line, -1, id);
    u_host.send_data(id, 1'b0, cycle);
    u_host.send_raw_rsp(MESSAGE_BAD_OPCODE, id, 4'b0001, STATE_SHARED, model.fetches[id].cqid, cycle + 2);
    u_host.send_raw_rsp(MESSAGE_BAD_OPCODE, id, 4'b1100, STATE_EXCLUSIVE, model.fetches[id].cqid, cycle + 3);
    step(40);
    check(model.expected.size() == 1, "rsp_opcode: a response that is not a GO completed the read");
    u_host.send_go(id, STATE_SHARED, cycle);
    u_host.set_manual(line, 1'b0);
    settle(300, "rsp_opcode");
    check_counters("response opcode");
    clear_errors();

    note("CASE snoop_opcode");
    index = model.snoops.size();
    u_snoop.send(3'b000, u_snoop.never_read_line(), cycle);
    u_snoop.send(3'b110, u_snoop.never_read_line(), cycle + 1);
    settle(200, "snoop opcode");
    check(model.snoops[index].response == RSP_I_HIT_I && model.snoops[index + 1].response == RSP_I_HIT_I,
          "unknown snoop opcode to a line not held not answered RspIHitI");
    post_blocker(blocker, blocker_id);
    line = line_of(fresh_region());
    post(byte_of(line), 64);
    wait_read(line, -1, id);
    while (model.fetches[id].t_go < 0 || model.fetches[id].t_data < 0)
      step();
    step(8);
    index = model.snoops.size();
    u_snoop.send(3'b111, line, cycle);
    wait_snoop(index);
    check(model.snoops[index].response == RSP_I_HIT_SE,
          $sformatf("unknown snoop opcode to a held line answered %s", opcode_name(model.snoops[index].response)));
    post(byte_of(line), 64);
    step(30);
    free_blocker(blocker, blocker_id);
    settle(400, "snoop opcode");
    check(model.reads_of(line) == 2, "unknown snoop opcode did not invalidate the line");
    check_counters("snoop opcode");
    clear_errors();

    note("CASE desc_zero");
    base = fresh_region();
    post(base, 64);
    post(base + 64, 0);
    post(base + 128, 64);
    post(base + 4000, 0);
    settle(400, "zero length");
    check_counters("zero-length descriptor");
    clear_errors();

    note("CASE go_invalid");
    post_blocker(blocker, blocker_id);
    line = line_of(fresh_region());
    u_host.set_manual(line);
    post(byte_of(line), 64);
    wait_read(line, -1, id);
    u_host.send_go(id, STATE_INVALID, cycle);
    u_host.send_data(id, 1'b0, cycle);
    u_host.set_manual(line, 1'b0);
    step(20);
    post(byte_of(line) + 10, 20);
    step(30);
    free_blocker(blocker, blocker_id);
    settle(400, "GO Invalid");
    check(model.reads_of(line) == 2,
          $sformatf("a line granted Invalid was shared (%0d reads)", model.reads_of(line)));
    check_counters("GO Invalid");
  endtask

  // blocked request path

  // the host holds d2h_req_ready low while the RdShared queue and the descriptor queue are full,
  // and snoops sent meanwhile must still be answered. a blocker ahead of the lines keeps them held.
  localparam int BLOCKED_FILL_RUN = 32;
  localparam int BLOCKED_SPACING = 8;
  localparam int BLOCKED_SNOOPS = 29;
  localparam int SNOOP_BOUND = 6;

  typedef enum int {
    TARGET_NOT_HELD,
    TARGET_HELD,
    TARGET_PENDING,
    TARGET_UNSENT
  } target_t;

  bit blocked_watch = 1'b0;
  logic [62:0] blocked_payload = '0;
  longint blocked_cycles = 0;
  longint blocked_request_faults = 0;
  longint blocked_descriptors = 0;
  longint blocked_snoop_stalls = 0;

  always @(posedge link_clk) begin
    if (blocked_watch) begin
      blocked_cycles++;
      if (!d2h_req_valid || d2h_req_ready || {d2h_req_opcode, d2h_req_addr, d2h_req_cqid} != blocked_payload)
        blocked_request_faults++;
      if (desc_valid && desc_ready)
        blocked_descriptors++;
      if (!h2d_req_ready)
        blocked_snoop_stalls++;
    end
  end

  task automatic case_request_blocked();
    line_addr_t blocker;
    line_addr_t held [8];
    line_addr_t sent [8];
    line_addr_t targets [BLOCKED_SNOOPS];
    target_t kinds [BLOCKED_SNOOPS];
    logic [2:0] opcodes [BLOCKED_SNOOPS];
    int held_ids [8];
    int sent_ids [8];
    int blocker_id;
    int first_snoop;
    int run;
    int waiting;
    logic [63:0] base;
    logic [31:0] decided_first;
    logic [31:0] decided_last;
    bit error_first;
    bit error;
    bit granted;
    longint start;
    longint blocked_from;
    longint fill;
    longint go_start;
    longint window_end;
    longint worst;
    note("CASE request_blocked");
    desc_gap_max = 0;
    host_latency_min = 40;
    host_latency_max = 40;

    // lines held Shared or Exclusive behind a blocker
    post_blocker(blocker, blocker_id);
    base = fresh_region();
    post(base, 8 * 64);
    foreach (held[i]) begin
      held[i] = line_of(base) + line_addr_t'(i);
      wait_read(held[i], -1, held_ids[i]);
    end
    start = cycle;
    granted = 1'b0;
    while (!granted && cycle - start < 500) begin
      granted = 1'b1;
      foreach (held_ids[i])
        if (held_ids[i] >= 0 && (model.fetches[held_ids[i]].t_go < 0 || model.fetches[held_ids[i]].t_data < 0))
          granted = 1'b0;
      step();
    end
    check(granted, "request_blocked: the held lines did not get their GOs and data within 500 cycles");

    // lines whose RdShared has left, answered by hand later
    base = fresh_region();
    foreach (sent[i]) begin
      sent[i] = line_of(base) + line_addr_t'(i);
      u_host.set_manual(sent[i]);
    end
    post(base, 8 * 64);
    foreach (sent[i])
      wait_read(sent[i], -1, sent_ids[i]);

    // the host stops taking requests while new lines keep missing
    req_ready_pct = 0;
    blocked_from = cycle;
    step(2);
    base = fresh_region();
    for (int i = 0; i < 24; i++)
      post(base + 64'(i) * 256, 256);

    // full once desc_ready has stayed low behind a refused RdShared
    start = cycle;
    run = 0;
    while (run < BLOCKED_FILL_RUN && cycle - start < 400) begin
      step();
      run = d2h_req_valid && desc_valid && !desc_ready ? run + 1 : 0;
    end
    fill = cycle;
    if (run < BLOCKED_FILL_RUN) begin
      fail($sformatf("request_blocked: the request path did not fill within %0d cycles of d2h_req_ready falling (d2h_req_valid %0d, desc_ready %0d)",
                     fill - start, d2h_req_valid, desc_ready));
      req_ready_pct = 100;
      foreach (sent_ids[i])
        if (sent_ids[i] >= 0) begin
          u_host.send_go(sent_ids[i], STATE_SHARED, cycle);
          u_host.send_data(sent_ids[i], 1'b0, cycle);
          u_host.set_manual(sent[i], 1'b0);
        end
      free_blocker(blocker, blocker_id);
      settle(6000, "request_blocked");
      return;
    end
    blocked_payload = {d2h_req_opcode, d2h_req_addr, d2h_req_cqid};
    blocked_cycles = 0;
    blocked_request_faults = 0;
    blocked_descriptors = 0;
    blocked_snoop_stalls = 0;
    blocked_watch = 1'b1;

    // snoop plan
    for (int k = 0; k < BLOCKED_SNOOPS; k++) begin
      opcodes[k] = k % 3 == 0 ? SNP_DATA : (k % 3 == 1 ? SNP_INV : SNP_CUR);
      if (k < 8) begin
        targets[k] = sent[k];
        kinds[k] = TARGET_PENDING;
      end else if (k == 8) begin
        targets[k] = d2h_req_addr;
        kinds[k] = TARGET_UNSENT;
      end else if (k < 17) begin
        targets[k] = u_snoop.never_read_line();
        kinds[k] = TARGET_NOT_HELD;
      end else if (k < 25) begin
        targets[k] = held[k - 17];
        kinds[k] = TARGET_HELD;
      end else begin
        targets[k] = line_of(base) + line_addr_t'(23 * 4 + k - 25);
        kinds[k] = TARGET_NOT_HELD;
      end
    end
    check(u_engine.queue.size() > 0,
          "bench: request_blocked expects the last miss descriptor to wait in the packet engine");

    // snoops eight cycles apart, so that none competes with another for the lookup, and every
    // snoop to a line not Pending is answered before the first GO arrives
    first_snoop = model.snoops.size();
    foreach (targets[k])
      u_snoop.send(opcodes[k], targets[k], fill + 2 + longint'(k * BLOCKED_SPACING));
    go_start = fill + 2 + longint'(BLOCKED_SNOOPS * BLOCKED_SPACING) + 40;
    foreach (sent_ids[i])
      if (sent_ids[i] >= 0) begin
        u_host.send_go(sent_ids[i], i % 2 ? STATE_EXCLUSIVE : STATE_SHARED, go_start + 4 * i);
        u_host.send_data(sent_ids[i], 1'b0, go_start + 4 * i + 1);
        u_host.set_manual(sent[i], 1'b0);
      end
    window_end = go_start + 200;

    // decided RdShared counted twice in the window
    apb_read(REG_READ_COUNT, decided_first, error_first);
    while (cycle < window_end - 150)
      step();
    apb_read(REG_READ_COUNT, decided_last, error);
    waiting = int'(decided_last) - model.read_count;
    check(!error_first && !error && decided_last == decided_first && waiting > 0,
          $sformatf("request_blocked: READ_COUNT went from %0d to %0d in the window with %0d RdShared taken, so the request path was not full",
                    decided_first, decided_last, model.read_count));
    while (cycle < window_end)
      step();
    blocked_watch = 1'b0;

    check(blocked_request_faults == 0,
          $sformatf("request_blocked: d2h_req_valid fell, changed or was taken in %0d of %0d cycles of the window",
                    blocked_request_faults, blocked_cycles));
    check(blocked_descriptors == 0,
          $sformatf("request_blocked: %0d descriptors accepted while the request path was full", blocked_descriptors));
    check(blocked_snoop_stalls == 0,
          $sformatf("request_blocked: h2d_req_ready low for %0d cycles with d2h_req blocked", blocked_snoop_stalls));
    foreach (sent_ids[i])
      if (sent_ids[i] >= 0)
        check(model.fetches[sent_ids[i]].t_go >= 0 && model.fetches[sent_ids[i]].t_data >= 0,
              $sformatf("request_blocked: GO or data of line %012h not taken while d2h_req was blocked", sent[i]));
    note($sformatf("request_blocked: d2h_req_ready low for %0d cycles and the request path full for %0d, %0d RdShared decided and not taken",
                   window_end - blocked_from, window_end - fill, waiting));

    // the host takes requests again
    req_ready_pct = 100;
    host_latency_min = 100;
    host_latency_max = 100;
    free_blocker(blocker, blocker_id);
    settle(6000, "request_blocked");

    // every answer against the window
    worst = 0;
    foreach (targets[k]) begin
      int index;
      int id;
      snoop_t snoop;
      string where;
      index = first_snoop + k;
      where = $sformatf("request_blocked: %s to line %012h", snoop_name(opcodes[k]), targets[k]);
      if (index >= model.snoops.size() || model.snoops[index].addr != targets[k]) begin
        fail({where, " was not accepted in order"});
        continue;
      end
      snoop = model.snoops[index];
      if (!snoop.answered) begin
        fail({where, " was never answered"});
        continue;
      end
      case (kinds[k])
        TARGET_NOT_HELD, TARGET_HELD: begin
          if (snoop.t_first - snoop.t_accept > worst)
            worst = snoop.t_first - snoop.t_accept;
          if (snoop.t_first - snoop.t_accept > SNOOP_BOUND || snoop.t_first >= window_end)
            fail($sformatf("%s %s answered %0d cycles after it was accepted at cycle %0d, d2h_req_ready low until %0d",
                           where, choose(kinds[k] == TARGET_HELD, "held", "not held"), snoop.t_first - snoop.t_accept,
                           snoop.t_accept, window_end));
          else
            check(snoop.response == (kinds[k] == TARGET_HELD ? held_response(opcodes[k]) : RSP_I_HIT_I),
                  $sformatf("%s %s answered %s", where, choose(kinds[k] == TARGET_HELD, "held", "not held"),
                            opcode_name(snoop.response)));
        end
        TARGET_PENDING: begin
          id = sent_ids[k];
          check(id >= 0 && model.fetches[id].t_go >= 0 && snoop.t_first > model.fetches[id].t_go &&
                snoop.t_first < window_end && snoop.response == held_response(opcodes[k]),
                $sformatf("%s Pending answered %s at cycle %0d, GO at %0d, d2h_req_ready low until %0d", where,
                          opcode_name(snoop.response), snoop.t_first, id >= 0 ? model.fetches[id].t_go : -1,
                          window_end));
        end
        default: begin
          id = model.fetch_after(targets[k], -1);
          check(id >= 0 && model.fetches[id].t_go >= 0 && snoop.t_first > model.fetches[id].t_go &&
                snoop.t_first >= window_end && snoop.response == held_response(opcodes[k]),
                $sformatf("%s, whose RdShared waited on d2h_req, answered %s at cycle %0d, GO at %0d", where,
                          opcode_name(snoop.response), snoop.t_first, id >= 0 ? model.fetches[id].t_go : -1));
        end
      endcase
    end
    note($sformatf("request_blocked: snoops to lines not Pending answered within %0d cycles", worst));
  endtask

  // backpressure

  task automatic test_backpressure();
    logic [63:0] base;
    longint start;
    wait_quarantine();
    host_latency_min = 40;
    host_latency_max = 400;
    host_invalid_pct = 10;
    host_gap_pct = 30;
    req_ready_pct = 75;
    rsp_ready_pct = 75;
    line_ready_pct = 60;
    desc_gap_max = 6;
    u_snoop.ready_rule_on = 1'b0;
    u_snoop.period = 12;
    u_snoop.periodic = 1'b0;
    u_snoop.recent_pct = 50;
    u_snoop.released_pct = 25;
    u_engine.noise_pct = 20;
    base = fresh_region();
    start = cycle;
    while (cycle < start + 15000) begin
      if (u_engine.queue.size() < 3)
        post(base + 64'(random_range(0, 65535)), random_range(1, 600));
      step();
    end
    u_snoop.period = 0;
    settle(5000, "backpressure");
    req_ready_pct = 100;
    rsp_ready_pct = 100;
    line_ready_pct = 100;
    host_gap_pct = 0;
    host_invalid_pct = 0;
    note($sformatf("%0d lines, %0d reads, %0d snoops", model.line_count, model.read_count, model.snoop_count));
    case_request_blocked();
  endtask

  // descriptors

  task automatic test_descriptors();
    logic [63:0] base;
    longint stopped;
    longint reads;
    longint lines;
    int count;
    int offset;
    int length;
    wait_quarantine();
    host_latency_min = 100;
    host_latency_max = 100;
    desc_gap_max = 0;

    note("CASE maximal");
    post(fresh_region(), 65535);
    post(fresh_region() + 63, 65535);
    post(fresh_region() + 1, 65535);
    settle(12000, "maximal descriptors");

    note("CASE single_line");
    base = fresh_region();
    offset = 0;
    length = 1;
    for (int k = 0; k < 2080; k++) begin
      post(base + 64'(k) * 64 + 64'(offset), length);
      length++;
      if (offset + length > 64) begin
        offset++;
        length = 1;
      end
    end
    settle(12000, "single-line packets");

    note("CASE crossing");
    u_engine.noise_pct = 50;
    base = fresh_region();
    for (int k = 0; k < 128; k++) begin
      offset = k / 2;
      if (k % 2 == 0)
        post(base + 64'(offset) * 512 + 64'(offset), 64 - offset + random_range(1, 63));
      else
        post(base + 64'(offset) * 512 + 256 + 64'(offset), 128 - offset + random_range(1, 64));
    end
    settle(4000, "crossing packets");
    u_engine.noise_pct = 0;

    note("CASE fetch_enable");
    base = fresh_region();
    reads = model.read_count;
    lines = model.line_count;
    post(base, 65535);
    while (model.read_count < reads + 200)
      step();
    write_register(REG_CTRL, 32'h0, "CTRL");
    stopped = cycle;
    step(16);
    count = model.read_count;
    step(700);
    check(model.read_count == count,
          $sformatf("%0d RdShared after CTRL.FETCH_EN was cleared", model.read_count - count));
    check(model.line_count - lines == model.read_count - reads,
          $sformatf("with fetch stopped, %0d lines released for %0d reads", model.line_count - lines,
                    model.read_count - reads));
    expect_register(REG_CTRL, 32'h0, "CTRL");
    write_register(REG_CTRL, 32'h1, "CTRL");
    settle(6000, "fetch enable");
    note($sformatf("fetch held off from cycle %0d for %0d cycles", stopped, cycle - stopped));
  endtask

  // registers

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [6];
    line_addr_t lines [10];
    int ids [10];
    logic [63:0] base;
    longint stalls;
    longint rise;

    // reset values during the quarantine
    note("CASE reset_values");
    expect_register(REG_STATUS, 32'h3, "STATUS in the quarantine");
    expect_register(REG_CTRL, 32'h1, "CTRL");
    expect_register(REG_QUARANTINE, 32'h800, "QUARANTINE");
    expect_register(REG_ERROR, 32'h0, "ERROR");
    expect_register(REG_DESC_COUNT, 32'h0, "DESC_COUNT");
    expect_register(REG_READ_COUNT, 32'h0, "READ_COUNT");
    expect_register(REG_LINE_COUNT, 32'h0, "LINE_COUNT");
    expect_register(REG_SNOOP_COUNT, 32'h0, "SNOOP_COUNT");
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT");
    expect_register(REG_PARK, 32'h0, "PARK");
    expect_register(REG_STALL_COUNT, 32'h0, "STALL_COUNT");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");

    note("CASE unmapped");
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      check(error && data == 32'h0, $sformatf("read of unmapped %03h returned %08h with PSLVERR %0d", unmapped[i], data, error));
      apb_write(unmapped[i], 32'h0, error);
      check(error, $sformatf("write of unmapped %03h completed without PSLVERR", unmapped[i]));
    end
    expect_register(REG_CTRL, 32'h1, "CTRL after writes to unmapped addresses");
    expect_register(REG_QUARANTINE, 32'h800, "QUARANTINE after writes to unmapped addresses");

    note("CASE read_write");
    write_register(REG_QUARANTINE, 32'hABCD_1234, "QUARANTINE");
    expect_register(REG_QUARANTINE, 32'h1234, "QUARANTINE");
    write_register(REG_QUARANTINE, 32'h800, "QUARANTINE");
    expect_register(REG_QUARANTINE, 32'h800, "QUARANTINE");
    write_register(REG_CTRL, 32'hFFFF_FEFE, "CTRL");
    expect_register(REG_CTRL, 32'h0, "CTRL with FETCH_EN cleared");
    write_register(REG_CTRL, 32'h1, "CTRL");
    expect_register(REG_CTRL, 32'h1, "CTRL");
    write_register(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    write_register(REG_DESC_COUNT, 32'hFFFF_FFFF, "DESC_COUNT");
    write_register(REG_READ_COUNT, 32'h1234_5678, "READ_COUNT");
    write_register(REG_LINE_COUNT, 32'hFFFF_FFFF, "LINE_COUNT");
    write_register(REG_SNOOP_COUNT, 32'hFFFF_FFFF, "SNOOP_COUNT");
    write_register(REG_DROP_COUNT, 32'hFFFF_FFFF, "DROP_COUNT");
    write_register(REG_PARK, 32'hFFFF_FFFF, "PARK");
    write_register(REG_STALL_COUNT, 32'hFFFF_FFFF, "STALL_COUNT");
    write_register(REG_ID, 32'h0, "ID");
    expect_register(REG_STATUS, 32'h2, "STATUS after a write", 32'hFFFF_FFFE);
    expect_register(REG_DESC_COUNT, 32'h0, "DESC_COUNT after a write");
    expect_register(REG_READ_COUNT, 32'h0, "READ_COUNT after a write");
    expect_register(REG_LINE_COUNT, 32'h0, "LINE_COUNT after a write");
    expect_register(REG_SNOOP_COUNT, 32'h0, "SNOOP_COUNT after a write");
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    expect_register(REG_PARK, 32'h0, "PARK after a write");
    expect_register(REG_STALL_COUNT, 32'h0, "STALL_COUNT after a write");
    expect_register(REG_ID, ID_VALUE, "ID after a write");

    wait_quarantine();
    expect_register(REG_STATUS, 32'h2, "STATUS after the quarantine", 32'h1FF_0003);

    note("CASE status_and_park");
    host_latency_min = 60;
    host_latency_max = 60;
    base = fresh_region();
    for (int i = 0; i < 10; i++) begin
      lines[i] = line_of(base) + line_addr_t'(i);
      u_host.set_manual(lines[i]);
    end
    post(base + 8, 10 * 64 - 8);
    for (int i = 0; i < 10; i++)
      wait_read(lines[i], -1, ids[i]);
    for (int i = 0; i < 3; i++)
      u_snoop.send(SNP_DATA, lines[i], cycle + i);
    step(20);
    expect_register(REG_STATUS, 32'h000A_0000, "STATUS with ten entries held");
    expect_register(REG_PARK, 32'h0000_0303, "PARK with three snoops parked");
    for (int i = 0; i < 10; i++) begin
      u_host.send_go(ids[i], STATE_SHARED, cycle + i);
      u_host.send_data(ids[i], 1'b0, cycle + i);
      u_host.set_manual(lines[i], 1'b0);
    end
    settle(400, "status");
    expect_register(REG_STATUS, 32'h2, "STATUS when idle");
    expect_register(REG_PARK, 32'h0000_0300, "PARK after the snoops were answered");

    note("CASE error_w1c");
    u_host.send_raw_rsp(MESSAGE_GO, -1, RSP_GO, STATE_SHARED, 12'h0FF, cycle);
    u_host.send_raw_data(-1, 12'h0FE, 1'b0, cycle);
    post(fresh_region(), 0);
    u_snoop.send(3'b100, u_snoop.never_read_line(), cycle);
    settle(200, "error bits");
    expect_register(REG_ERROR, 32'h145, "ERROR");
    write_register(REG_ERROR, 32'hFFFF_FE00, "ERROR");
    expect_register(REG_ERROR, 32'h145, "ERROR after writing ones to unused bits");
    write_register(REG_ERROR, 32'h0000_0104, "ERROR");
    expect_register(REG_ERROR, 32'h041, "ERROR after clearing two bits");
    model.expected_error = 9'h041;
    write_register(REG_CTRL, 32'h0000_0101, "CTRL");
    expect_register(REG_ERROR, 32'h041, "ERROR after CTRL.CLEAR");
    model.clear_counters();
    expect_register(REG_CTRL, 32'h1, "CTRL after CLEAR");
    expect_register(REG_PARK, 32'h0, "PARK after CLEAR");
    check_counters("after CLEAR");
    clear_errors();

    note("CASE counters");
    host_latency_min = 60;
    host_latency_max = 200;
    u_snoop.period = 20;
    u_snoop.periodic = 1'b0;
    u_snoop.recent_pct = 50;
    base = fresh_region();
    for (int i = 0; i < 60; i++)
      post(base + 64'(random_range(0, 16383)), random_range(1, 700));
    u_host.send_raw_rsp(MESSAGE_GO, -1, RSP_GO, STATE_SHARED, 12'h9A0, cycle + 300);
    settle(6000, "counters");
    u_snoop.period = 0;
    settle(500, "counters");
    check_counters("counters after traffic");
    clear_errors();

    note("CASE stall_count");
    write_register(REG_CTRL, 32'h0000_0101, "CTRL");
    model.clear_counters();
    stalls = u_snoop.stall_cycles;
    base = fresh_region();
    for (int i = 0; i < 18; i++)
      u_host.set_manual(line_of(base) + line_addr_t'(i));
    post(base, 18 * 64);
    for (int i = 0; i < 18; i++) begin
      int id;
      wait_read(line_of(base) + line_addr_t'(i), -1, id);
    end
    for (int i = 0; i < 18; i++)
      u_snoop.send(SNP_CUR, line_of(base) + line_addr_t'(i), cycle);
    for (int i = 0; i < 4; i++)
      u_snoop.send(SNP_DATA, u_snoop.never_read_line(), cycle);
    step(100);
    for (int i = 0; i < 18; i++) begin
      int id;
      id = model.latest_fetch(line_of(base) + line_addr_t'(i));
      u_host.send_go(id, STATE_SHARED, cycle + 2 * i);
      u_host.send_data(id, 1'b0, cycle + 2 * i);
      u_host.set_manual(line_of(base) + line_addr_t'(i), 1'b0);
    end
    settle(1000, "stall count");
    step(10);
    expect_register(REG_STALL_COUNT, 32'(u_snoop.stall_cycles - stalls), "STALL_COUNT");
    apb_read(REG_PARK, data, error);
    check(!error && data[4:0] == 5'd0 && (data[12:8] == 5'd16 || data[12:8] == 5'd17),
          $sformatf("PARK reads %08h after sixteen parked", data));
    check_counters("after stalls");

    note("CASE quarantine_after_reset");
    write_register(REG_CTRL, 32'h0, "CTRL");
    write_register(REG_QUARANTINE, 32'h40, "QUARANTINE");
    post(fresh_region(), 0);
    settle(100, "before link reset");
    pulse_link_reset(6);
    step(8);
    base = fresh_region();
    post(base, 256);
    step(200);
    expect_register(REG_STATUS, 32'h1, "STATUS with a descriptor waiting in the quarantine", 32'h01FF_0003);
    wait_read(line_of(base), -1, ids[0], 4000);
    rise = link_rise_edge;
    note($sformatf("first RdShared %0d cycles after the link reset port rose", model.fetches[ids[0]].t_valid - rise));
    check(model.fetches[ids[0]].t_valid <= rise + 2048 + 40,
          $sformatf("first RdShared %0d cycles after the link reset, quarantine is 2,048",
                    model.fetches[ids[0]].t_valid - rise));
    expect_register(REG_CTRL, 32'h1, "CTRL after link reset");
    expect_register(REG_QUARANTINE, 32'h800, "QUARANTINE after link reset");
    settle(1000, "after link reset");
    check_counters("after link reset");
  endtask

  // run

  bit finished = 1'b0;

  task automatic finish_run(input bit watchdog);
    if (finished)
      return;
    finished = 1'b1;
    if (!watchdog)
      model.final_check();
    u_mac.finish();
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("reads outside the set learned from address bits 17:6: %0d", model.other_set_reads));
    note($sformatf("summary: %0d descriptors, %0d lines, %0d RdShared, %0d snoops, %0d host messages, %0d checks, %0d failures",
                   model.descriptors, model.release_edge.size(), model.fetches.size(), model.snoops.size(),
                   u_host.messages_taken, checks, failures));
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    note($sformatf("test %s, link_clk period %0.4f ns", test_name, link_period));

    // every reset from time zero, released in turn
    #60;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge mac_clk);
    mac_rst_n = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    step(4);

    // each run is a process of its own, because the C++ compiler copes far better with
    // twelve small coroutines than with one that holds every test
    case (test_name)
      "workload": fork test_workload(); join
      "snoop_workload": fork test_snoop_workload(); join
      "packed": fork test_packed(); join
      "buffers_4k": fork test_buffers_4k(); join
      "snoop_latency": fork test_snoop_latency(); join
      "park_full": fork test_park_full(); join
      "collisions": fork test_collisions(); join
      "resets": fork test_resets(); join
      "errors": fork test_errors(); join
      "backpressure": fork test_backpressure(); join
      "descriptors": fork test_descriptors(); join
      "registers": fork test_registers(); join
      "invalid_go_share": fork test_invalid_go_share(); join
`ifdef TXF_TEST_MODE
      "test_mode": fork test_test_mode(); join
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle(4000, "end of run");
    check_counters("end of run");
    expect_register(REG_STATUS, 32'h2, "STATUS at the end of the run", 32'h01FF_0002);
    finish_run(1'b0);
  end

endmodule
