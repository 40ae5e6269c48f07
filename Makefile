SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad
KLAYOUT ?= klayout

SYNTH := build/synth
FLOW ?= build/flow
export FLOW_DIR := $(FLOW)
NETLIST := $(SYNTH)/results/asap7/txf/base/1_2_yosys.v
export NETLIST
RTL := rtl/files.f $(shell cat rtl/files.f 2>/dev/null)

DESC_DEPTH ?= 8
TIMING_DRIVEN ?= 1
export TIMING_DRIVEN
REPAIR ?= 1
export REPAIR
# ECO=1 runs the ECO stage on the routed database; ECO=0 passes the routed
# database to stream-out unchanged. On run eco_routed, sign-off on the ECO
# stage's database read setup -135.2 ps on 209 endpoints against -152.5 ps on
# 1,165, hold in func -4.6 ps at FF against -46.1 ps at SS, hold in shift
# -166.8 ps against -294.4 ps, no register output over its load limit against
# nine, and 1,254 pins over the slew limit against 1,915. GRT_REPAIR=1
# adds a repair on global routes. It is off because on run trunk_chains it
# took 72 minutes and left setup at -162.5 ps against -83.6 ps before it,
# once the 4,502 hold buffers had been legalised and routed incrementally.
ECO ?= 1
export ECO
GRT_REPAIR ?= 0
export GRT_REPAIR
# The platform's own list is replaced on the command line, so it is repeated
# here with DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/synth.mk WORK_HOME=$(CURDIR)/$(SYNTH) NUM_CORES=8 \
	"DONT_USE_CELLS=$(DONT_USE)" "VERILOG_TOP_PARAMS=DESC_DEPTH $(DESC_DEPTH)"

STAGE_SCRIPTS := flow/setup.tcl constraints/func.sdc

.PHONY: synth floorplan pdn gpl place cts grt route eco vt edges gds skew-plan check-floorplan clean FORCE

synth: $(SYNTH)/txf_top.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
gpl: $(SYNTH)/txf_top.v $(FLOW)/6_scan_stitch.odb $(FLOW)/shift.checked
place: $(SYNTH)/txf_top.v $(FLOW)/7_dpl.odb $(FLOW)/7_dpl.png $(FLOW)/7_dpl.overflow
cts: place $(FLOW)/8_cts.odb
grt: cts $(FLOW)/9_grt.odb
route: grt $(FLOW)/10_route.odb
eco: route $(FLOW)/11_eco.odb
vt: eco $(FLOW)/12_vt.odb
edges: vt $(FLOW)/13_edges.odb
gds: edges $(FLOW)/final.gds $(FLOW)/final.png
skew-plan: $(FLOW)/skew_plan.rpt

# A stamp holds the checksums of a step's inputs and is rewritten only when
# they change, so that a new date alone reruns nothing.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH)/inputs.md5: FORCE
	$(call stamp,$(RTL) flow/synth.mk constraints/func.sdc,$(DESC_DEPTH) $(DONT_USE))

$(NETLIST): $(SYNTH)/inputs.md5
	$(ORFS) clean_synth
	$(ORFS) synth

$(SYNTH)/txf_top.v: $(NETLIST)
	cp $< $@

# placement stages, each from the database before it
define stage
$(FLOW)/$(1).md5: FORCE | $(2)
	$$(call stamp,$(2) $(3) $(5) $(STAGE_SCRIPTS),$(4))

$(FLOW)/$(1).odb: $(FLOW)/$(1).md5
	$(OPENROAD) -no_splash -exit $(3) 2>&1 | tee $(FLOW)/$(1).log
endef

$(eval $(call stage,2_floorplan,$(NETLIST),flow/floorplan.tcl))
$(eval $(call stage,3_pdn,$(FLOW)/2_floorplan.odb,flow/pdn.tcl))
$(eval $(call stage,4_scan_swap,$(FLOW)/3_pdn.odb,flow/scan_swap.tcl))
$(eval $(call stage,5_gpl,$(FLOW)/4_scan_swap.odb,flow/global_place.tcl,$(TIMING_DRIVEN)))
$(eval $(call stage,6_scan_stitch,$(FLOW)/5_gpl.odb,flow/scan_stitch.tcl))
$(eval $(call stage,7_dpl,$(FLOW)/6_scan_stitch.odb,flow/detail_place.tcl))
$(eval $(call stage,8_cts,$(FLOW)/7_dpl.odb,flow/clock_tree.tcl,$(REPAIR),flow/clock_procs.tcl $(FLOW)/schedule.rows))
$(eval $(call stage,9_grt,$(FLOW)/8_cts.odb,flow/global_route.tcl,$(GRT_REPAIR),flow/global_route_layers.tcl flow/extraction.tcl flow/clock_procs.tcl $(FLOW)/schedule.rows))
$(eval $(call stage,10_route,$(FLOW)/9_grt.odb,flow/detail_route.tcl,,flow/extraction.tcl))
$(eval $(call stage,11_eco,$(FLOW)/10_route.odb,flow/eco.tcl,$(ECO),flow/global_route_layers.tcl flow/extraction.tcl flow/clock_procs.tcl flow/eco_clocks.tcl))
$(eval $(call stage,12_vt,$(FLOW)/11_eco.odb,flow/vt_swap.tcl,$(ECO),flow/extraction.tcl))
# The macro edge stage exits with status 3 when the detailed router stops on
# a pin without an access point, having listed that pin's net for the next
# start (flow/macro_edges.tcl), and is started again, up to six times.
$(FLOW)/13_edges.md5: FORCE | $(FLOW)/12_vt.odb
	$(call stamp,$(FLOW)/12_vt.odb flow/macro_edges.tcl flow/extraction.tcl $(STAGE_SCRIPTS),)

$(FLOW)/13_edges.odb: $(FLOW)/13_edges.md5
	@rm -f $(FLOW)/13_edges.log
	for start in 1 2 3 4 5 6; do \
		$(OPENROAD) -no_splash -exit flow/macro_edges.tcl > $(FLOW)/13_edges.start.log 2>&1; status=$$?; \
		cat $(FLOW)/13_edges.start.log >> $(FLOW)/13_edges.log; \
		if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "13_edges: six starts stopped on pins without access points"; exit 1
$(eval $(call stage,final,$(FLOW)/13_edges.odb,flow/final.tcl,,flow/extraction.tcl))

# The tree and global route stages read only the sink and offset of each row
# of the Skew schedule, so its measured figures and prose rerun neither.
$(FLOW)/schedule.rows: FORCE
	@mkdir -p $(@D)
	@grep -A1 -E '^ +\* - ``[^`]+/[^`]+`` *$$' doc/skew_schedule.rst | grep -v '^--$$' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/8_cts.md5 $(FLOW)/9_grt.md5: $(FLOW)/schedule.rows

# stream out
# The stock merge step reads the DEF from its own results folder, since its
# layer file finds the LEFs relative to that folder.
ORFS_RESULTS := $(SYNTH)/results/asap7/txf/base
$(FLOW)/final.gds: $(FLOW)/final.odb
	cp $(FLOW)/final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds 2>&1 | tee $(FLOW)/final_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

# The feed points that sign-off judges the static drop from, written into
# signoff/power_sources.toml, which is committed beside its generator.
.PHONY: power-sources
power-sources: $(FLOW)/3_pdn.odb
	$(OPENROAD) -no_splash -exit flow/power_sources.tcl 2>&1 | tee $(FLOW)/power_sources.log

$(FLOW)/skew_plan.rpt: $(FLOW)/7_dpl.odb flow/skew_plan.tcl
	$(OPENROAD) -no_splash -exit flow/skew_plan.tcl 2>&1 | tee $(FLOW)/skew_plan.log

$(FLOW)/7_dpl.def: $(FLOW)/7_dpl.odb

$(FLOW)/7_dpl.overflow: $(FLOW)/7_dpl.odb flow/congestion_map.tcl
	$(OPENROAD) -no_splash -exit flow/congestion_map.tcl 2>&1 | tee $(FLOW)/7_dpl.congestion.log

$(FLOW)/shift.checked: $(FLOW)/6_scan_stitch.odb flow/shift_check.tcl constraints/shift.sdc
	$(OPENROAD) -no_splash -exit flow/shift_check.tcl 2>&1 | tee $(FLOW)/shift_check.log
	touch $@

$(FLOW)/7_dpl.png: $(FLOW)/7_dpl.def flow/picture.py
	$(KLAYOUT) -zz -rd def_file=$(FLOW)/7_dpl.def -rd png_file=$@ -r flow/picture.py

$(FLOW)/final.png: $(FLOW)/final.odb flow/picture.py
	$(KLAYOUT) -zz -rd def_file=$(FLOW)/final.def -rd png_file=$@ -r flow/picture.py

# floorplan and scan plan, on the database that CI places
check-floorplan: gpl
	FLOORPLAN_DB=$(FLOW)/2_floorplan.odb PLACED_DB=$(FLOW)/6_scan_stitch.odb \
		$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/check_floorplan.log

clean:
	rm -rf $(SYNTH) $(FLOW)

# verification
.PHONY: ci model fold bench
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

fold:
	$(MAKE) -C model -f fold.mk fold overflow

bench:
	signoff run signoff/txf.toml --only lock,design,bench --out build/signoff/bench -j 8

# the whole sign-off on the final layout, then the project's own checks
.PHONY: signoff own-checks
# The own checks run whatever the verdict, and the target fails if either does.
SIGNOFF_ARGS ?=
# Sign-off's figures do not follow its job count; fewer jobs leave cores to a
# flow run beside it.
SIGNOFF_JOBS ?= 14
signoff: gds views
	status=0; signoff run signoff/txf.toml -D layout=$(FLOW)/final --out build/signoff/txf -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_txf.log || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The clock targets read sign-off's extraction of the final layout; the
# slow and fast corners share its one set of RC rules.
own-checks: gds
	status=0; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(FLOW)/final.v || status=1; \
	$(MAKE) scan-sim SCAN_DB=$(FLOW)/final.odb || status=1; \
	$(MAKE) coupling COUPLING_DB=$(FLOW)/final.odb || status=1; \
	$(MAKE) targets BENCH_LOGS=build/signoff/txf/bench TARGET_SPEF=build/signoff/txf/parasitics/SS.spef || status=1; \
	exit $$status

include flow/checks.mk
include flow/targets.mk
include flow/views.mk
