XCHECK := build/xcheck
SCAN_DB ?= build/flow/6_scan_stitch.odb
SCAN_SIM := build/scan_sim/$(basename $(notdir $(SCAN_DB)))
XCHECK_NETLIST ?= build/synth/txf_top.v
XCHECK_TB := scripts/reset_xcheck.sh tests/cases/reset_xcheck_tb.sv
SCAN_TB := scripts/scan_shift.sh scripts/scan_chains.py tests/cases/scan_shift_tb.sv
COUPLING_DB ?= $(FLOW)/final.odb
COUPLING := $(FLOW)/coupling

.PHONY: xcheck xcheck-netlist scan-sim coupling

xcheck: $(XCHECK)/rtl.pass
xcheck-netlist: $(XCHECK)/$(basename $(notdir $(XCHECK_NETLIST))).pass
scan-sim: $(SCAN_SIM)/shift.pass

# reset x check, rtl
$(XCHECK)/rtl.pass: $(XCHECK_TB) rtl/sim_files.f $(shell cat rtl/sim_files.f 2>/dev/null)
	scripts/reset_xcheck.sh -o $(XCHECK)/rtl
	touch $@

# reset x check, netlist
$(XCHECK)/$(basename $(notdir $(XCHECK_NETLIST))).pass: $(XCHECK_TB) $(XCHECK_NETLIST) rtl/model/fakeram7_64x256.sv rtl/model/fakeregfile_64x64.sv
	scripts/reset_xcheck.sh -o $(XCHECK)/$(basename $(notdir $(XCHECK_NETLIST))) $(XCHECK_NETLIST)
	touch $@

# scan shift, stitched database
$(SCAN_SIM)/shift.pass: $(SCAN_TB) $(SCAN_DB) rtl/model/fakeram7_64x256.sv rtl/model/fakeregfile_64x64.sv
	scripts/scan_shift.sh -o $(SCAN_SIM) $(SCAN_DB)
	touch $@

# parallel run of mac_clk beside link_clk, routed database
# The log is kept whatever the verdict, and the target fails unless the
# check passes.
coupling:
	@mkdir -p $(COUPLING)
	$(OPENROAD) -python -no_splash scripts/clock_coupling.py $(COUPLING_DB) 2>&1 \
		| tee $(COUPLING)/$(basename $(notdir $(COUPLING_DB))).log
