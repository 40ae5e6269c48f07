module txf_apb_bridge (
  // apb side
  input  logic        apb_clk,
  input  logic        apb_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // link side
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic        link_apb_reset,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request_q;
  logic        write_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        acknowledge_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        reset_open_q;
  logic        link_access;

  logic        acknowledge_apb;
  logic        link_reset_apb;
  logic        request_link;

  logic        access_phase;
  logic        start_error;
  logic        start_request;
  logic        complete;
  logic        complete_error;

  // crossing synchronizers
  txf_sync #(
    .WIDTH (2)
  ) u_apb_sync (
    .clk (apb_clk),
    .d   ({acknowledge_q, link_reset}),
    .q   ({acknowledge_apb, link_reset_apb})
  );

  txf_sync #(
    .WIDTH (1)
  ) u_link_sync (
    .clk (link_clk),
    .d   (request_q),
    .q   (request_link)
  );

  // apb side
  assign access_phase   = apb_psel & apb_penable & ~pready_q & ~request_q;
  assign start_error    = access_phase & link_reset_apb;
  assign start_request  = access_phase & ~link_reset_apb & ~acknowledge_apb;
  assign complete       = request_q & acknowledge_apb;
  assign complete_error = error_q;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q <= start_error | complete;
      if (start_request) begin
        request_q <= 1'b1;
      end else if (complete) begin
        request_q <= 1'b0;
      end
      if (start_error) begin
        pslverr_q <= 1'b1;
        prdata_q  <= '0;
      end else if (complete) begin
        pslverr_q <= complete_error;
        prdata_q  <= complete_error ? '0 : rdata_q;
      end
    end
  end

  // held while the request is open
  always_ff @(posedge apb_clk) begin
    if (start_request) begin
      write_q <= apb_pwrite;
      addr_q  <= apb_paddr[11:2];
      wdata_q <= apb_pwdata;
    end
  end

  assign apb_pready  = pready_q & ~apb_reset;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // link side. An access waits while the link domain is in reset and is
  // made once it ends, so it is never lost and never made twice. A link
  // reset that begins while the request is held open is recorded here,
  // because the APB side can miss one shorter than its clock period, and
  // the access after it is answered with an error and writes nothing.
  assign link_access  = request_link & ~acknowledge_q & ~link_reset & ~link_apb_reset;
  assign access_valid = link_access & ~reset_open_q;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

  // the acknowledge is cleared by the apb reset only, so a link reset never
  // reopens a finished access
  always_ff @(posedge link_clk) begin
    if (link_apb_reset) begin
      acknowledge_q <= 1'b0;
    end else if (link_access) begin
      acknowledge_q <= 1'b1;
    end else if (!request_link) begin
      acknowledge_q <= 1'b0;
    end
  end

  // read data has no reset, so that an access that completes while the apb
  // reset is on its way still returns its own register
  always_ff @(posedge link_clk) begin
    if (link_apb_reset) begin
      reset_open_q <= 1'b0;
    end else if (link_reset && request_link && !acknowledge_q) begin
      reset_open_q <= 1'b1;
    end else if (link_access) begin
      reset_open_q <= 1'b0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_access) begin
      rdata_q <= access_rdata;
      error_q <= access_error | reset_open_q;
    end
  end

endmodule
