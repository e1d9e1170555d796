# TOP LEVEL
# Each stage restarts only on the scripts that it runs.
TOP_FLOW := $(ROOT)/flow/bbe
top_FLOORPLAN_INPUTS = $(addprefix $(TOP_FLOW)/,netlist.tcl scan_swap.tcl reset_split.tcl macros.tcl pdn.tcl pins.tcl seam_straps.tcl) \
  $(ROOT)/flow/lib/scan.tcl $(ROOT)/flow/lib/pins.tcl
top_PLACE_INPUTS = $(TOP_FLOW)/scan_stitch.tcl $(ROOT)/flow/lib/scan_stitch.tcl
top_CTS_INPUTS = $(addprefix $(TOP_FLOW)/,clock.tcl clock_buffers.tcl clock_repair.tcl scan_enable.tcl scan_restitch.tcl) \
  $(ROOT)/flow/lib/fanout_tree.tcl
$(eval $(call orfs_level,bbe,top))

# ROUTING AND FINISH
# Global and detailed routing with fill cells give 5_route.odb, and density
# fill, extraction and the GDS give 6_final. Each stage keeps its database.
top_ROUTE_INPUTS = $(wildcard $(TOP_FLOW)/route*.tcl)
top_FINAL_INPUTS = $(TOP_FLOW)/final_rc.tcl

.PHONY: top-route top-final top-signoff
top-route: top-cts
	@$(call config_section,$(top_CONFIG),ROUTING) > $(top_WORK)/route.cfg
	@$(call refresh_stage,$(top_WORK),route,$(top_ROUTE_INPUTS) $(top_WORK)/route.cfg,$(top_RESULTS)/5_1_grt.odb)
	$(top_RUN) route

top-final: top-route
	@$(call config_section,$(top_CONFIG),FINISH) > $(top_WORK)/final.cfg
	@$(call refresh_stage,$(top_WORK),final,$(top_FINAL_INPUTS) $(top_WORK)/final.cfg,$(top_RESULTS)/6_1_fill.odb)
	$(top_RUN) finish

# The whole sign-off run on the variant that top-signoff-files chooses. The
# slice's own run must have passed or be open (its report under
# build/signoff/bbe_slice).
top-signoff: top-signoff-files
	signoff run signoff/bbe.toml -j $(NUM_CORES) --out build/signoff/bbe

# SLICE VIEWS
# The top reads the slice as its abstract LEF and its SS, FF and TT Liberty, written
# from the newest slice database from placement on.
SLICE_VIEWS ?= $(slice_WORK)/views
SLICE_VIEW_DB = $(lastword $(slice_RESULTS)/3_place.odb $(wildcard \
  $(slice_RESULTS)/4_cts.odb $(slice_RESULTS)/5_route.odb $(slice_RESULTS)/6_final.odb))
SLICE_VIEW_FILES = $(SLICE_VIEWS)/bbe_slice.lef $(SLICE_VIEWS)/bbe_slice_ss.lib \
  $(SLICE_VIEWS)/bbe_slice_ff.lib $(SLICE_VIEWS)/bbe_slice_tt.lib

# Each view is written in a session with one corner loaded. With several loaded,
# the fast view gets the slow clock-to-output.
SLICE_VIEW_RUN = $(slice_RUN) CORNERS= RUN_SCRIPT=$(ROOT)/flow/bbe/slice_views.tcl \
  VIEW_DB=$(SLICE_VIEW_DB) VIEW_SDC=$(ROOT)/constraints/bbe_slice.func.sdc VIEW_DIR=$(SLICE_VIEWS)

$(SLICE_VIEWS)/bbe_slice.lef $(SLICE_VIEWS)/bbe_slice_ss.lib &: $(SLICE_VIEW_DB)
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_VIEW_RUN) CORNER=WC VIEW_CORNER=ss RUN_LOG_NAME_STEM=views_ss run

$(SLICE_VIEWS)/bbe_slice_ff.lib: $(SLICE_VIEW_DB)
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_VIEW_RUN) CORNER=BC VIEW_CORNER=ff RUN_LOG_NAME_STEM=views_ff run

# Sign-off also times the top at the typical corner.
$(SLICE_VIEWS)/bbe_slice_tt.lib: $(SLICE_VIEW_DB)
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_VIEW_RUN) CORNER=TC VIEW_CORNER=tt RUN_LOG_NAME_STEM=views_tt run

.PHONY: slice-views
slice-views: $(SLICE_VIEW_FILES)

top-synth: $(SLICE_VIEW_FILES)

# RUN RECORD
# Report excerpts and the layout picture of one stage of the top go to runs/,
# for example make top-record TOP_RECORD_STAGE=6_final TOP_RECORD_NAME=route.
# The stage is read from the base results folder, so ../signoff/6_final
# records the variant that sign-off judged.
TOP_RECORD_STAGE ?= 3_place
TOP_RECORD_NAME ?= place

.PHONY: top-record
top-record:
	RECORD_ODB=$(top_RESULTS)/$(TOP_RECORD_STAGE).odb RECORD_STAGE=$(TOP_RECORD_STAGE) \
	  RECORD_PREFIX=$(ROOT)/runs/bbe_$(TOP_RECORD_NAME) \
	  $(top_RUN) run RUN_SCRIPT=$(ROOT)/flow/bbe/record.tcl RUN_LOG_NAME_STEM=record_$(TOP_RECORD_NAME)
	RECORD_ODB=$(top_RESULTS)/$(TOP_RECORD_STAGE).odb RECORD_BOXES=$(top_WORK)/$(TOP_RECORD_NAME)_boxes.txt \
	  $(OPENROAD) -exit $(ROOT)/flow/bbe/image.tcl
	python3 $(ROOT)/flow/bbe/layout_png.py $(top_WORK)/$(TOP_RECORD_NAME)_boxes.txt \
	  $(ROOT)/runs/bbe_$(TOP_RECORD_NAME).png 1600

# The static IR drop of both rails from the top's last sign-off run, the
# worse rail per pixel, coloured up to the top's 2.0% share
TOP_DROP_NAME ?= drop
.PHONY: top-drop-map
top-drop-map:
	python3 $(ROOT)/flow/bbe/drop_png.py $(ROOT)/build/signoff/bbe/ir/VDD.voltage.csv \
	  $(ROOT)/build/signoff/bbe/ir/VSS.voltage.csv $(ROOT)/build/signoff/bbe/layout/final.def \
	  $(ROOT)/runs/bbe_$(TOP_DROP_NAME).png 2.0 800

# EARLY SIGN-OFF ON THE NETLIST
# CI does not place the top, so its constraints are judged on the synthesized
# netlist with the slice's views.
.PHONY: top-early-synth
top-early-synth: top-synth
	signoff run signoff/bbe.toml -j $(NUM_CORES) --early $(top_RESULTS)/1_2_yosys.v --out build/signoff-early-top-synth

# SIGN-OFF OF BOTH LEVELS
# From a clean checkout: the slice to GDS and its sign-off run, then the top,
# whose synthesis waits for views written from the final slice, its ECO
# stage, its sign-off run on the variant chosen, the project's own checks and
# simulations, and the hand-off views with their check. The slice is signed
# off on its base variant, which its views and GDS in the top are written
# from. A failing step does not stop the next, and the target fails at the
# end if any step failed.
# Steps that read nothing of each other run side by side: the slice's
# sign-off run beside the top's flow up to its routed database, the base
# variant's finish beside the ECO stage, and the own checks, simulations and
# hand-off views beside each other once the top is signed off (make -j 4,
# each target's lines together). A branch never walks a stage chain that
# another branch walks at the same time (-o top-route), since each stage's
# recipe rewrites its checksum files. Every tool keeps NUM_CORES threads, so
# each result is the one that the steps give one after another. The branch
# logs are in build/logs/signoff.
# make release runs the same steps with the sign-off command's release bars
# (signoff run --release) for both levels' runs, each into its own folder.
# The recipe's shell writes its process id to build/signoff.pid, so that a
# run is stopped by that id (make signoff-stop) and never by a pattern that
# another run's command line can match.
.PHONY: signoff release
SIGNOFF_PID := $(ROOT)/build/signoff.pid
SIGNOFF_LOGS := $(ROOT)/build/logs/signoff
SIGNOFF_RUN_FLAGS ?=
signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	if [ -f $(SIGNOFF_PID) ] && kill -0 $$(cat $(SIGNOFF_PID)) 2>/dev/null; then \
	  echo "make signoff is already running in this checkout (process $$(cat $(SIGNOFF_PID)))"; exit 1; \
	fi; \
	echo $$$$ > $(SIGNOFF_PID); \
	echo "make signoff: process $$$$ (stop it with make signoff-stop)"; \
	status=0; \
	$(MAKE) --no-print-directory slice-final || status=1; \
	signoff run signoff/bbe_slice.toml -j $(NUM_CORES) $(SIGNOFF_RUN_FLAGS) --out build/signoff/bbe_slice \
	  > $(SIGNOFF_LOGS)/bbe_slice.log 2>&1 & slice_run=$$!; \
	$(MAKE) --no-print-directory top-route || status=1; \
	$(MAKE) --no-print-directory -o top-route top-final > $(SIGNOFF_LOGS)/top-final.log 2>&1 & base_final=$$!; \
	$(MAKE) --no-print-directory -o top-route top-eco || status=1; \
	wait $$base_final || { status=1; echo "top-final failed, see $(SIGNOFF_LOGS)/top-final.log"; }; \
	tail -3 $(SIGNOFF_LOGS)/top-final.log; \
	wait $$slice_run || status=1; \
	cat $(SIGNOFF_LOGS)/bbe_slice.log; \
	$(MAKE) --no-print-directory top-signoff-files || status=1; \
	signoff run signoff/bbe.toml -j $(NUM_CORES) $(SIGNOFF_RUN_FLAGS) --out build/signoff/bbe || status=1; \
	$(MAKE) --no-print-directory -j 4 -Otarget own-checks scan-shift xcheck handoff handoff-check || status=1; \
	rm -f $(SIGNOFF_PID); \
	exit $$status

release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_RUN_FLAGS=--release

# Ends the make signoff of this checkout: the process named in
# build/signoff.pid and every process under it, found by parent id.
.PHONY: signoff-stop
signoff-stop:
	@pid=$$(cat $(SIGNOFF_PID) 2>/dev/null); \
	if [ -z "$$pid" ] || ! kill -0 $$pid 2>/dev/null; then \
	  echo "no make signoff is running in this checkout"; rm -f $(SIGNOFF_PID); exit 1; \
	fi; \
	tree() { echo $$1; for child in $$(ps -o pid= --ppid $$1); do tree $$child; done; }; \
	pids=$$(tree $$pid); \
	echo "stopping make signoff (process $$pid and $$(( $$(echo $$pids | wc -w) - 1 )) under it)"; \
	kill $$pids 2>/dev/null; rm -f $(SIGNOFF_PID)
