include = ["signoff/txf.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# a run on an earlier database: -D layout=build/flow/7_dpl
[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/txf_top.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.sv"]

# test mode on scan_clk, built apart because a bench that writes test_mode runs several
# times slower in every run
[[extra_bench]]
top = "txf_tb"
files = ["tb/txf_tb_pkg.sv", "tb/txf_tb_model.sv", "tb/txf_tb_host.sv", "tb/txf_tb_snoop.sv", "tb/txf_tb_engine.sv",
    "tb/txf_tb_apb.sv", "tb/txf_tb_mac.sv", "tb/txf_tb.sv"]
defines = ["TXF_TEST_MODE"]
plusargs = ["+test=test_mode"]

# hand-off views of make views, committed beside their generator
[[rebuilt]]
committed = "views/txf_top.lef"
built = "build/flow/views/txf_top.lef"

[[rebuilt]]
committed = "views/txf_top_SS.lib"
built = "build/flow/views/txf_top_SS.lib"

[[rebuilt]]
committed = "views/txf_top_FF.lib"
built = "build/flow/views/txf_top_FF.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the flow after placement"

# scan ports in functional mode: the specification gives them a budget only in
# shift, so the functional SDC holds each chain's ports to the budget of its
# clock domain's edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ports that the specification leaves unused or fixed
[[allow]]
what = "unread_input"
names = ["desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]",
    "apb_paddr[0]", "apb_paddr[1]"]
reason = "descriptor bits 127:96 are reserved and not kept, and APB accesses are word aligned"

[[allow]]
what = "constant_output"
names = ["d2h_req_opcode[0]", "d2h_req_opcode[1]", "d2h_req_opcode[2]", "d2h_req_opcode[3]", "d2h_req_opcode[4]",
    "d2h_req_cqid[8]", "d2h_req_cqid[9]", "d2h_req_cqid[10]", "d2h_req_cqid[11]"]
reason = "the block sends RdShared alone, and its CQID is an entry number of 8 bits"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "mac_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_apb_bridge.acknowledge_q", "u_link_rst_sync.u_sync.q"]
reason = "the APB bridge's four-phase request and acknowledge, and the link reset state seen by the APB side, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_addr", "u_apb_bridge.access_wdata", "u_apb_bridge.access_write"]
reason = "address, write data and direction are held from the APB access phase until the acknowledge returns, and the link side reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_q", "u_apb_bridge.complete_error"]
reason = "read data and error are held on the link side from the acknowledge until the request falls, and the APB side takes them only behind the synchronized acknowledge; the error register is error_q in the RTL, and synthesis names it after complete_error, the net that it drives"
