NUM_CORES ?= 4
export NUM_CORES

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD := openroad -no_init -threads $(NUM_CORES)

# The platform overwrites DONT_USE_CELLS from a design's config.mk, so it is
# given here on make's command line. DFFHQx4 has no scan twin.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Sign-off's sdc.tcl, which gives the SDC its at_mean_arrival
SIGNOFF_SDC_TCL ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SIGNOFF_SDC_TCL

# STAGE STAMPS
# ORFS rebuilds a stage when an input is newer than its result. On top of
# that, each stage keeps a checksum of its inputs, and a changed checksum (or
# FORCE=stage) removes the stage's first result, so ORFS runs it and every
# later stage again. $(1) work folder, $(2) stage, $(3) inputs, $(4) result.
define refresh_stage
mkdir -p $(1)/stamps; \
sum=$$( { cat $(3); echo '$(ASAP7_DONT_USE)'; } | sha1sum | cut -c1-40); \
if [ "$(FORCE)" = $(2) ] || [ "$$sum" != "$$(cat $(1)/stamps/$(2) 2>/dev/null)" ]; then \
  rm -f $(4); echo "$(2): inputs changed, stage will run"; \
fi; \
echo $$sum > $(1)/stamps/$(2)
endef

# Lines of a level's config.mk that a stage reads: the common head and the
# stage's own section, marked by a comment in capitals.
config_section = awk -v want='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3); next } section == "" || section == want' $(1)

# LEVELS
# $(1) level (design name), $(2) target prefix. A level's config.mk lives in
# flow/$(1) and ORFS works in build/$(1). $(2)_DEPENDS names what synthesis
# waits for (a hardened block's views), and $(2)_*_INPUTS may be set ahead of
# the call to narrow what restarts a stage.
define orfs_level
$(2)_WORK := $(ROOT)/build/$(1)
$(2)_CONFIG := $(ROOT)/flow/$(1)/config.mk
$(2)_RESULTS = $$($(2)_WORK)/results/asap7/$(1)/base
$(2)_REPORTS = $$($(2)_WORK)/reports/asap7/$(1)/base
$(2)_RUN = $(ORFS) DESIGN_CONFIG=$$($(2)_CONFIG) WORK_HOME=$$($(2)_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

$(2)_SYNTH_INPUTS ?= $$(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/constraints/$(1).func.sdc
$(2)_FLOORPLAN_INPUTS ?= $$(wildcard $(ROOT)/flow/$(1)/*.tcl $(ROOT)/flow/lib/*.tcl)
$(2)_PLACE_INPUTS ?= $$(wildcard $(ROOT)/flow/$(1)/*.tcl $(ROOT)/flow/lib/*.tcl)
$(2)_CTS_INPUTS ?= $$(wildcard $(ROOT)/flow/$(1)/*.tcl $(ROOT)/flow/lib/*.tcl)

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-early $(2)-clean

$(2)-synth: $$($(2)_DEPENDS)
	@mkdir -p $$($(2)_WORK)
	@$$(call config_section,$$($(2)_CONFIG),SYNTHESIS) > $$($(2)_WORK)/synth.cfg
	@$$(call refresh_stage,$$($(2)_WORK),synth,$$($(2)_SYNTH_INPUTS) $$($(2)_WORK)/synth.cfg,$$($(2)_RESULTS)/1_1_yosys_canonicalize.rtlil)
	$$($(2)_RUN) synth

$(2)-floorplan: $(2)-synth
	@$$(call config_section,$$($(2)_CONFIG),FLOORPLAN) > $$($(2)_WORK)/floorplan.cfg
	@$$(call refresh_stage,$$($(2)_WORK),floorplan,$$($(2)_FLOORPLAN_INPUTS) $$($(2)_WORK)/floorplan.cfg,$$($(2)_RESULTS)/2_1_floorplan.odb)
	$$($(2)_RUN) floorplan

$(2)-place: $(2)-floorplan
	@$$(call config_section,$$($(2)_CONFIG),PLACEMENT) > $$($(2)_WORK)/place.cfg
	@$$(call refresh_stage,$$($(2)_WORK),place,$$($(2)_PLACE_INPUTS) $$($(2)_WORK)/place.cfg,$$($(2)_RESULTS)/3_1_place_gp_skip_io.odb)
	$$($(2)_RUN) place

$(2)-cts: $(2)-place
	@$$(call config_section,$$($(2)_CONFIG),CLOCK TREE) > $$($(2)_WORK)/cts.cfg
	@$$(call refresh_stage,$$($(2)_WORK),cts,$$($(2)_CTS_INPUTS) $$($(2)_WORK)/cts.cfg,$$($(2)_RESULTS)/4_1_cts.odb)
	$$($(2)_RUN) cts

# Any other ORFS target, for example $(2)-orfs-route or $(2)-orfs-gui_place
$(2)-orfs-%:
	$$($(2)_RUN) $$*

$(2)-early:
	signoff run signoff/$(1).toml -j $(NUM_CORES) --early $$($(2)_RESULTS)/3_place.odb --out build/signoff-early-$(2)

$(2)-clean:
	rm -rf $$($(2)_WORK)
endef

SLICE_FLOW := $(ROOT)/flow/bbe_slice
slice_SYNTH_INPUTS = $(wildcard $(ROOT)/rtl/bbe_slice*.sv) $(ROOT)/rtl/bbe_clock_gate.sv \
  $(ROOT)/constraints/bbe_slice.func.sdc
slice_FLOORPLAN_INPUTS = $(addprefix $(SLICE_FLOW)/,scan_swap.tcl pins.tcl pdn.tcl) \
  $(ROOT)/flow/lib/scan.tcl $(ROOT)/flow/lib/pins.tcl
slice_PLACE_INPUTS = $(SLICE_FLOW)/place.tcl $(ROOT)/flow/lib/report.tcl
slice_CTS_INPUTS = $(SLICE_FLOW)/clock.tcl $(SLICE_FLOW)/clock_repair.tcl
$(eval $(call orfs_level,bbe_slice,slice))
slice_PLACE_INPUTS += $(SLICE_FLOW)/scan_stitch.tcl $(ROOT)/flow/lib/scan_stitch.tcl
slice_CTS_INPUTS += $(ROOT)/flow/lib/fanout_tree.tcl

SLICE_PLACED = $(slice_RESULTS)/3_place.odb

# ROUTING AND FINISH
# Global and detailed routing with fill cells give 5_route.odb, and density
# fill, extraction and the GDS give 6_final. Each stage keeps its database.
slice_ROUTE_INPUTS = $(wildcard $(SLICE_FLOW)/route*.tcl)
slice_FINAL_INPUTS = $(wildcard $(SLICE_FLOW)/final*.tcl)

.PHONY: slice-route slice-final slice-signoff
slice-route: slice-cts
	@$(call config_section,$(slice_CONFIG),ROUTING) > $(slice_WORK)/route.cfg
	@$(call refresh_stage,$(slice_WORK),route,$(slice_ROUTE_INPUTS) $(slice_WORK)/route.cfg,$(slice_RESULTS)/5_1_grt.odb)
	$(slice_RUN) route

slice-final: slice-route
	@$(call config_section,$(slice_CONFIG),FINISH) > $(slice_WORK)/final.cfg
	@$(call refresh_stage,$(slice_WORK),final,$(slice_FINAL_INPUTS) $(slice_WORK)/final.cfg,$(slice_RESULTS)/6_1_fill.odb)
	$(slice_RUN) finish

# The whole sign-off run on the final database, both modes at every corner
slice-signoff: slice-final
	signoff run signoff/bbe_slice.toml -j $(NUM_CORES) --out build/signoff/bbe_slice

# FLOORPLAN CHECK
# The check reads a placed database and a level's settings. The second target
# runs it on a settings file with a wrong top routing layer and passes only if
# the check fails.
CHECK_FLOORPLAN = $(OPENROAD) -exit $(ROOT)/scripts/check_floorplan.tcl

.PHONY: slice-check top-check top-check-placed check-floorplan-bad
slice-check:
	CHECK_LEVEL=bbe_slice CHECK_ODB=$(SLICE_PLACED) CHECK_SETTINGS=$(slice_CONFIG) $(CHECK_FLOORPLAN)

# The top's floorplan in CI, and its placed database with the stitched chains
top-check:
	CHECK_LEVEL=bbe CHECK_ODB=$(top_RESULTS)/2_floorplan.odb CHECK_SETTINGS=$(top_CONFIG) $(CHECK_FLOORPLAN)

top-check-placed:
	CHECK_LEVEL="bbe bbe_placed" CHECK_ODB=$(top_RESULTS)/3_place.odb CHECK_SETTINGS=$(top_CONFIG) $(CHECK_FLOORPLAN)

check-floorplan-bad:
	@if CHECK_LEVEL=bbe_slice CHECK_ODB=$(SLICE_PLACED) \
	    CHECK_SETTINGS=$(ROOT)/tests/cases/check_floorplan/bbe_slice_top_layer_m7.mk \
	    $(CHECK_FLOORPLAN); then \
	  echo "check_floorplan passed a settings file with M7 as top layer"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad settings file, as it must"; \
	fi

# RUN RECORD
# Report excerpts and the layout picture of the placed slice go to runs/.
.PHONY: slice-record
slice-record:
	grep -E 'cells$$|Chip area' $(slice_REPORTS)/synth_stat.txt > $(ROOT)/runs/bbe_slice_place_synth.txt
	RECORD_STAGE=3_place RECORD_PREFIX=$(ROOT)/runs/bbe_slice_place \
	  $(slice_RUN) run RUN_SCRIPT=$(ROOT)/flow/lib/record.tcl RUN_LOG_NAME_STEM=record
	RECORD_STAGE=3_place RECORD_PREFIX=$(ROOT)/runs/bbe_slice_place \
	  $(slice_RUN) run RUN_SCRIPT=$(ROOT)/flow/bbe_slice/loops.tcl RUN_LOG_NAME_STEM=loops
	QT_QPA_PLATFORM=offscreen RECORD_ODB=$(SLICE_PLACED) RECORD_IMAGE=$(ROOT)/runs/bbe_slice_place.png \
	  openroad -gui -no_init $(ROOT)/flow/lib/image.tcl

# Summary, clock and scan_en reports and the layout picture of the routed
# slice go to runs/.
.PHONY: slice-route-record
slice-route-record:
	RECORD_STAGE=6_final RECORD_PREFIX=$(ROOT)/runs/bbe_slice_route \
	  $(slice_RUN) run RUN_SCRIPT=$(SLICE_FLOW)/stage_summary.tcl RUN_LOG_NAME_STEM=record_route
	QT_QPA_PLATFORM=offscreen RECORD_ODB=$(slice_RESULTS)/6_final.odb RECORD_IMAGE=$(ROOT)/runs/bbe_slice_route.png \
	  openroad -gui -no_init $(ROOT)/flow/lib/image.tcl

-include flow/bbe/bbe.mk
include flow/lib/eco.mk
include flow/lib/handoff.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

# PORT SLACK
# The worst slack of each port group in sign-off's endpoint tables of the
# top, for the port budgets of doc/integration.rst. It reads a finished
# sign-off run, by default the last one in build/signoff/bbe.
PORT_SLACK_RUN ?= $(ROOT)/build/signoff/bbe
.PHONY: port-slack
port-slack:
	python3 $(ROOT)/scripts/port_slack.py $(PORT_SLACK_RUN)

# OWN CHECKS
# Targets that sign-off does not measure, each judged by a script in scripts/
# on the final databases. Sign-off's own database, netlists and SPEF (in
# build/signoff) are read once it has run, and the flow's 6_final files until
# then. Every input can be set on the command line, for example to a placed
# database with OWN_REGFILE_SPEF=placement and OWN_FLAT_CLOCKS=ideal.
OWN_DIR := $(ROOT)/build/own_checks
OWN_SLICE_RESULTS := $(ROOT)/build/bbe_slice/results/asap7/bbe_slice/base
OWN_TOP_RESULTS := $(ROOT)/build/bbe/results/asap7/bbe/base
own_signoff_or_flow = $(firstword $(wildcard $(ROOT)/build/signoff/$(1)) $(2))

OWN_SLICE_ODB ?= $(call own_signoff_or_flow,bbe_slice/layout/final.odb,$(OWN_SLICE_RESULTS)/6_final.odb)
OWN_TOP_ODB ?= $(call own_signoff_or_flow,bbe/layout/final.odb,$(OWN_TOP_RESULTS)/6_final.odb)
OWN_SLICE_NETLIST ?= $(call own_signoff_or_flow,bbe_slice/layout/final.v,$(OWN_SLICE_RESULTS)/6_final.v)
OWN_TOP_NETLIST ?= $(call own_signoff_or_flow,bbe/layout/final.v,$(OWN_TOP_RESULTS)/6_final.v)
OWN_SLICE_SPEF_SS ?= $(call own_signoff_or_flow,bbe_slice/parasitics/SS.spef,$(OWN_SLICE_RESULTS)/6_final.spef)
OWN_SLICE_SPEF_FF ?= $(call own_signoff_or_flow,bbe_slice/parasitics/FF.spef,$(OWN_SLICE_RESULTS)/6_final.spef)
OWN_TOP_SPEF_SS ?= $(call own_signoff_or_flow,bbe/parasitics/SS.spef,$(OWN_TOP_RESULTS)/6_final.spef)
OWN_TOP_SPEF_FF ?= $(call own_signoff_or_flow,bbe/parasitics/FF.spef,$(OWN_TOP_RESULTS)/6_final.spef)
OWN_FLAT_SDC ?= $(ROOT)/constraints/bbe.func.sdc
OWN_FLAT_CLOCKS ?= propagated
OWN_REGFILE_SDC ?= $(ROOT)/constraints/bbe_slice.func.sdc
OWN_REGFILE_SPEF ?= $(OWN_SLICE_SPEF_SS)
OWN_REGFILE_CLOCKS ?= propagated
OWN_SLICE_LEF ?= $(ROOT)/build/bbe_slice/views/bbe_slice.lef

OWN_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
OWN_STA = sta -no_init -threads $(NUM_CORES) -exit
OWN_CASES = $(ROOT)/tests/cases/own_checks

# $(1) log name, $(2) command. The log keeps the whole report and the
# terminal gets the verdict line.
own_run = ( mkdir -p $(OWN_DIR); $(2) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
  if ! grep -E '^(PASS|FAIL) ' $(OWN_DIR)/$(1).log; then \
    echo "FAIL $(1): no verdict, see $(OWN_DIR)/$(1).log"; status=1; fi; \
  exit $$status )

# $(1) corner, $(2) SDC, $(3) script
flat_run = FLAT_CORNER=$(1) FLAT_SDC=$(2) FLAT_CLOCKS=$(OWN_FLAT_CLOCKS) \
  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_SLICE_NETLIST=$(OWN_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(OWN_TOP_SPEF_$(1)) FLAT_SLICE_SPEF=$(OWN_SLICE_SPEF_$(1)) \
  $(OWN_STA) $(ROOT)/scripts/$(3).tcl

regfile_run = REGFILE_ODB=$(OWN_SLICE_ODB) REGFILE_SPEF=$(OWN_REGFILE_SPEF) REGFILE_SDC=$(1) \
  REGFILE_CLOCKS=$(OWN_REGFILE_CLOCKS) $(OWN_OPENROAD) $(ROOT)/scripts/regfile_report.tcl

OWN_CHECKS := scripts-flat-timing scripts-clock-tree scripts-slvt-share \
  scripts-slice-utilization scripts-channel-width scripts-regfile-report

.PHONY: own-checks own-checks-bad $(OWN_CHECKS)
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	exit $$failed

scripts-flat-timing:
	@status=0; \
	$(call own_run,flat_timing_SS,$(call flat_run,SS,$(OWN_FLAT_SDC),flat_timing)) || status=1; \
	$(call own_run,flat_timing_FF,$(call flat_run,FF,$(OWN_FLAT_SDC),flat_timing)) || status=1; \
	exit $$status

scripts-clock-tree:
	@status=0; \
	$(call own_run,clock_tree_SS,$(call flat_run,SS,$(OWN_FLAT_SDC),clock_tree)) || status=1; \
	$(call own_run,clock_tree_FF,$(call flat_run,FF,$(OWN_FLAT_SDC),clock_tree)) || status=1; \
	exit $$status

scripts-slvt-share:
	@$(call own_run,slvt_share,SLVT_TOP_LAYOUT=$(OWN_TOP_ODB) SLVT_SLICE_LAYOUT=$(OWN_SLICE_ODB) \
	  $(OWN_OPENROAD) $(ROOT)/scripts/slvt_share.tcl)

scripts-slice-utilization:
	@$(call own_run,slice_utilization,UTILIZATION_LAYOUT=$(OWN_SLICE_ODB) \
	  $(OWN_OPENROAD) $(ROOT)/scripts/slice_utilization.tcl)

scripts-channel-width:
	@$(call own_run,channel_width,CHANNEL_LAYOUT=$(OWN_TOP_ODB) \
	  $(OWN_OPENROAD) $(ROOT)/scripts/channel_width.tcl)

scripts-regfile-report:
	@$(call own_run,regfile_report,$(call regfile_run,$(OWN_REGFILE_SDC)))

# BAD CASES
# Each check runs on an input that misses its target and must fail on it.
# A failure without a figure (an unread file) does not count.
# $(1) log name, $(2) command
own_expect_fail = ( mkdir -p $(OWN_DIR); \
  if $(2) > $(OWN_DIR)/$(1).log 2>&1; then echo "$(1): the check passed its bad case"; exit 1; fi; \
  if ! grep -E '^FAIL ' $(OWN_DIR)/$(1).log || grep -q '(not judged)' $(OWN_DIR)/$(1).log; then \
    echo "$(1): the check did not judge its bad case, see $(OWN_DIR)/$(1).log"; exit 1; fi )

own-checks-bad:
	@status=0; \
	$(call own_expect_fail,bad_flat_timing,$(call flat_run,SS,$(OWN_CASES)/clk_core_1ps.sdc,flat_timing)) || status=1; \
	$(call own_expect_fail,bad_clock_tree,$(call flat_run,SS,$(OWN_CASES)/bbe_func_slow_clock.sdc,clock_tree)) || status=1; \
	$(call own_expect_fail,bad_slvt_share,SLVT_TOP_LAYOUT=$(OWN_CASES)/slvt_heavy.def \
	  SLVT_SLICE_LAYOUT=$(OWN_CASES)/slvt_heavy.def $(OWN_OPENROAD) $(ROOT)/scripts/slvt_share.tcl) || status=1; \
	$(call own_expect_fail,bad_slice_utilization,UTILIZATION_LAYOUT=$(OWN_CASES)/slice_sparse.def \
	  $(OWN_OPENROAD) $(ROOT)/scripts/slice_utilization.tcl) || status=1; \
	$(call own_expect_fail,bad_channel_width,LAYOUT_LEFS=$(OWN_SLICE_LEF) CHANNEL_LAYOUT=$(OWN_CASES)/channel_14um.def \
	  $(OWN_OPENROAD) $(ROOT)/scripts/channel_width.tcl) || status=1; \
	$(call own_expect_fail,bad_regfile_report,$(call regfile_run,$(OWN_CASES)/clk_core_1ps.sdc)) || status=1; \
	exit $$status

# SCAN SHIFT AND FOUR-STATE RESET SIMULATIONS
# scan-shift writes the netlists of both levels, top and slice together, and
# shifts a pattern through all twelve chains in Verilator with cells from
# Liberty. It reads the databases that sign-off reads: the top's from the
# variant that make top-signoff-files chose, and the slice's final database.
# Before those exist, it reads the newest placed or later database of each
# level. SCAN_TOP_ODB and SCAN_SLICE_ODB select other databases. scan-shift-bad
# ties one scan input low in a copy of the top's netlist and passes only if
# the simulation fails.
SCAN_WORK := $(ROOT)/build/scan_shift
SCAN_SCRIPTS := $(ROOT)/scripts/scan_shift
scan_databases = $(wildcard $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
scan_newest_db = $(if $(call scan_databases,$(1)),$(firstword $(shell ls -t $(call scan_databases,$(1)))))
SCAN_TOP_ODB ?= $(or $(wildcard $(top_SIGNOFF_RESULTS)/6_final.odb),$(call scan_newest_db,$(top_RESULTS)))
SCAN_SLICE_ODB ?= $(or $(wildcard $(slice_RESULTS)/6_final.odb),$(call scan_newest_db,$(slice_RESULTS)))
scan_variant = $(if $(filter $(top_SIGNOFF_RESULTS)/%,$(SCAN_TOP_ODB)),the $(shell cat $(top_SIGNOFF_RESULTS)/variant 2>/dev/null) variant that sign-off reads,$(SCAN_TOP_ODB))
SCAN_BROKEN_FLOP ?= 1000
SCAN_MODELS := $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram_256x64.sv
SCAN_VERILATOR := verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O0 --x-initial unique --top-module scan_shift_tb -o scan_shift_sim
scan_count = $$(awk '$$1 == "$(2)" { print $$2 }' $(SCAN_WORK)/$(1).counts)
SCAN_RUN_ARGS = +slice_flops=$(call scan_count,bbe_slice,clk_core) \
  +core_flops=$(call scan_count,bbe,clk_core) +cfg_flops=$(call scan_count,bbe,clk_cfg) \
  +verilator+rand+reset+2

# The databases named are kept in a file, so that choosing an older one
# also rewrites the netlists.
.PHONY: scan-shift scan-shift-bad scan-databases
$(SCAN_WORK)/databases: scan-databases
	@mkdir -p $(SCAN_WORK)
	@echo '$(SCAN_TOP_ODB) $(SCAN_SLICE_ODB)' | cmp -s - $@ || echo '$(SCAN_TOP_ODB) $(SCAN_SLICE_ODB)' > $@

$(SCAN_WORK)/bbe.v $(SCAN_WORK)/bbe.counts &: $(SCAN_WORK)/databases $(SCAN_TOP_ODB) $(SCAN_SCRIPTS)/netlist.tcl
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_NETLIST=$(SCAN_WORK)/bbe.v SCAN_COUNTS=$(SCAN_WORK)/bbe.counts \
	  $(OPENROAD) -exit $(SCAN_SCRIPTS)/netlist.tcl > $(SCAN_WORK)/netlist_bbe.log

$(SCAN_WORK)/bbe_slice.v $(SCAN_WORK)/bbe_slice.counts &: $(SCAN_WORK)/databases $(SCAN_SLICE_ODB) $(SCAN_SCRIPTS)/netlist.tcl
	SCAN_ODB=$(SCAN_SLICE_ODB) SCAN_NETLIST=$(SCAN_WORK)/bbe_slice.v SCAN_COUNTS=$(SCAN_WORK)/bbe_slice.counts \
	  $(OPENROAD) -exit $(SCAN_SCRIPTS)/netlist.tcl > $(SCAN_WORK)/netlist_bbe_slice.log

$(SCAN_WORK)/cells.v: $(SCAN_WORK)/bbe.v $(SCAN_WORK)/bbe_slice.v $(SCAN_SCRIPTS)/cell_models.py
	python3 $(SCAN_SCRIPTS)/cell_models.py --out $@ $(SCAN_WORK)/bbe.v $(SCAN_WORK)/bbe_slice.v

$(SCAN_WORK)/bbe_broken.v: $(SCAN_WORK)/bbe.v $(SCAN_SCRIPTS)/break_link.awk
	awk -v FLOP=$(SCAN_BROKEN_FLOP) -f $(SCAN_SCRIPTS)/break_link.awk $< > $@

$(SCAN_WORK)/good/scan_shift_sim: $(SCAN_WORK)/bbe.v $(SCAN_WORK)/bbe_slice.v $(SCAN_WORK)/cells.v \
  $(SCAN_SCRIPTS)/scan_shift_tb.sv
	$(SCAN_VERILATOR) --Mdir $(SCAN_WORK)/good $(SCAN_SCRIPTS)/scan_shift_tb.sv $(filter %.v,$^) \
	  $(SCAN_MODELS) > $(SCAN_WORK)/verilator_good.log

$(SCAN_WORK)/broken/scan_shift_sim: $(SCAN_WORK)/bbe_broken.v $(SCAN_WORK)/bbe_slice.v $(SCAN_WORK)/cells.v \
  $(SCAN_SCRIPTS)/scan_shift_tb.sv
	$(SCAN_VERILATOR) --Mdir $(SCAN_WORK)/broken $(SCAN_SCRIPTS)/scan_shift_tb.sv $(filter %.v,$^) \
	  $(SCAN_MODELS) > $(SCAN_WORK)/verilator_broken.log

scan-shift: $(SCAN_WORK)/good/scan_shift_sim
	@echo "scan shift: top from $(scan_variant), slice from $(SCAN_SLICE_ODB)" | tee $(SCAN_WORK)/scan_shift.log
	$< $(SCAN_RUN_ARGS) 2>&1 | tee -a $(SCAN_WORK)/scan_shift.log

scan-shift-bad: $(SCAN_WORK)/broken/scan_shift_sim
	@if $< $(SCAN_RUN_ARGS) > $(SCAN_WORK)/scan_shift_bad.log 2>&1; then \
	  echo "scan shift passed a netlist with a broken chain"; exit 1; \
	fi
	@grep '^chain [0-9]*: expected' $(SCAN_WORK)/scan_shift_bad.log \
	  || { echo "scan shift stopped before its check, see $(SCAN_WORK)/scan_shift_bad.log"; exit 1; }
	@echo "scan shift failed on the broken chain, as it must"

# xcheck starts the RTL top from unknown state, holds both resets for five
# clk_cfg cycles and runs one tile and a few configuration accesses in Icarus.
# Icarus cannot elaborate some of the RTL's array selects, so Yosys elaborates
# the RTL first (processes only, no optimization) and the SRAM and clock gate
# models stay as written. xcheck-bad removes the reset of cov_last in a copy
# of the output buffer and passes only if the check fails on cov_last.
XCHECK_WORK := $(ROOT)/build/xcheck
XCHECK_MODELS := $(wildcard $(ROOT)/tb/models/*.sv)
XCHECK_BAD_FILE := bbe_out_buffer.sv
XCHECK_BAD_PATCH := $(ROOT)/tests/cases/xcheck/cov_last_no_reset.patch

# $(1) RTL files, $(2) run name
xcheck_run = mkdir -p $(XCHECK_WORK) && \
  yosys -q -l $(XCHECK_WORK)/$(2)_yosys.log -p 'read_slang $(1) $(XCHECK_MODELS) --top bbe \
    --blackboxed-module ICGx2_ASAP7_75t_R --blackboxed-module fakeram_256x128 \
    --blackboxed-module fakeram_256x64; hierarchy -top bbe; proc; bwmuxmap; \
    write_verilog -noattr $(XCHECK_WORK)/$(2)_bbe.v' && \
  iverilog -g2012 -o $(XCHECK_WORK)/$(2).vvp -s bbe_xcheck_tb $(ROOT)/tb/bbe_xcheck_tb.sv \
    $(XCHECK_WORK)/$(2)_bbe.v $(XCHECK_MODELS) && \
  vvp -n $(XCHECK_WORK)/$(2).vvp > $(XCHECK_WORK)/$(2).log

.PHONY: xcheck xcheck-bad
xcheck:
	$(call xcheck_run,$(wildcard $(ROOT)/rtl/*.sv),xcheck)
	@grep -v '\$$finish' $(XCHECK_WORK)/xcheck.log
	@grep -q '^XCHECK PASS$$' $(XCHECK_WORK)/xcheck.log

xcheck-bad:
	@mkdir -p $(XCHECK_WORK)/bad
	patch -s -o - $(ROOT)/rtl/$(XCHECK_BAD_FILE) $(XCHECK_BAD_PATCH) > $(XCHECK_WORK)/bad/$(XCHECK_BAD_FILE)
	-$(call xcheck_run,$(filter-out %/$(XCHECK_BAD_FILE),$(wildcard $(ROOT)/rtl/*.sv)) \
	  $(XCHECK_WORK)/bad/$(XCHECK_BAD_FILE),xcheck_bad)
	@if grep -q '^XCHECK PASS$$' $(XCHECK_WORK)/xcheck_bad.log; then \
	  echo "xcheck passed an output buffer without the reset of cov_last"; exit 1; \
	fi
	@grep -m 3 'cov_last is' $(XCHECK_WORK)/xcheck_bad.log \
	  || { echo "xcheck did not fail on cov_last, see $(XCHECK_WORK)/xcheck_bad.log"; exit 1; }
	@echo "xcheck failed on the missing reset, as it must"

# FIRST CYCLE AFTER A RESET, BAD CASE
# The bench checks that a beat waiting on the trapezoid port is taken, and a
# configuration request waiting on its port acknowledged, at the edge that
# ends the first cycle after each synchronized reset. This builds the bench
# on the RTL with a third stage in both reset synchronizers, which releases
# each reset one cycle late, and passes only if both checks fail.
BENCH_BAD_WORK := $(ROOT)/build/bench-bad
BENCH_BAD_PATCH := $(ROOT)/tests/cases/bench/late_reset_sync.patch
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/bbe.json'))['files']))")

.PHONY: bench-reset-bad
bench-reset-bad:
	@rm -rf $(BENCH_BAD_WORK) && mkdir -p $(BENCH_BAD_WORK)/rtl
	cp $(addprefix $(ROOT)/,$(BENCH_FILES)) $(BENCH_BAD_WORK)/rtl/
	patch -s -d $(BENCH_BAD_WORK) -p0 < $(BENCH_BAD_PATCH)
	verilator --binary --timing -j $(NUM_CORES) --build-jobs $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bbe_tb --timescale 1ns/1ps -Mdir $(BENCH_BAD_WORK)/obj $(ROOT)/tb/bbe_tb.sv \
	  $(XCHECK_MODELS) $(addprefix $(BENCH_BAD_WORK)/,$(BENCH_FILES)) > $(BENCH_BAD_WORK)/build.log 2>&1
	@for test in reset_core reset_cfg; do \
	  $(BENCH_BAD_WORK)/obj/Vbbe_tb +test=$$test +seed=1 +period_ns=0.941 > $(BENCH_BAD_WORK)/$$test.log 2>&1; \
	done
	@status=0; \
	grep -q '^BENCH PASS' $(BENCH_BAD_WORK)/reset_core.log $(BENCH_BAD_WORK)/reset_cfg.log && { echo "a run passed with late resets"; status=1; }; \
	grep -m 1 'trap_ready is not 1 in the first cycle after a core reset' $(BENCH_BAD_WORK)/reset_core.log \
	  || { echo "the core reset check did not fail, see $(BENCH_BAD_WORK)/reset_core.log"; status=1; }; \
	grep -m 1 'cfg_ack did not rise at the edge that ends the first cycle after a configuration reset' $(BENCH_BAD_WORK)/reset_cfg.log \
	  || { echo "the configuration reset check did not fail, see $(BENCH_BAD_WORK)/reset_cfg.log"; status=1; }; \
	[ $$status -eq 0 ] && echo "both first-cycle checks failed on late resets, as they must"; \
	exit $$status

.PHONY: help
help:
	@echo "slice-synth slice-floorplan slice-place slice-cts  ORFS stages of bbe_slice in build/bbe_slice"
	@echo "slice-check top-check top-check-placed check-floorplan-bad  floorplan and scan checks, and the bad case"
	@echo "slice-early slice-record                             early signoff, report excerpts and picture"
	@echo "slice-route slice-final                              routing, then fill, extraction and GDS"
	@echo "slice-signoff slice-route-record                     whole sign-off run, routed reports and picture"
	@echo "FORCE=synth, floorplan, place or cts reruns that stage and the later ones"
	@echo "top-route top-final top-signoff top-record           routing, GDS, sign-off and record of bbe"
	@echo "slice-eco top-eco                                    ECO stage on the routed database (eco variant)"
	@echo "top-signoff-files                                    the variant that sign-off and the hand-off views read"
	@echo "signoff                                              every level to GDS, sign-off and own checks"
	@echo "own-checks own-checks-bad                            the project's own checks and their bad cases"
	@echo "handoff handoff-check handoff-check-bad              hand-off views in build/handoff, their read-back check, bad cases"
	@echo "signoff-stop                                         ends this checkout's make signoff by its process id"
	@echo "port-slack                                           worst slack of each port group in the top's sign-off run"
	@echo "scan-shift scan-shift-bad xcheck xcheck-bad          scan shift and four-state reset simulations"
	@echo "ci                                                   the landing checks that .ci/run calls"
	@echo "NUM_CORES=$(NUM_CORES) by default"
