FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
RTL_FILE_LIST ?= $(FLOW_ROOT)/rtl/files.f
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tme/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so only the command line can add to it. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) RTL_FILE_LIST=$(RTL_FILE_LIST) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# From the ECO on, the SLVT flavour is loaded as well, for the setup repair by threshold flavour on the routed block
# (eco.tcl). LVT, the first flavour named, stays the platform's flavour for ties, fill and delay cells.
ORFS_ROUTED = $(ORFS) ASAP7_USE_VT='LVT SLVT' ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_VT_ROUNDS=$(ECO_VT_ROUNDS)
ECO_VT_MARGIN ?= 15
ECO_VT_ROUNDS ?= 8

# STAGE INPUTS
RTL_SOURCES = $(shell cd $(FLOW_ROOT) && realpath $$(grep -v '^ *\(//\|\#\|$$\)' $(RTL_FILE_LIST)))
SYNTH_INPUTS = $(RTL_FILE_LIST) $(RTL_SOURCES) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth.mk
FLOORPLAN_INPUTS = $(wildcard $(FLOW_ROOT)/constraints/*) $(FLOW_ROOT)/flow/floorplan.mk \
	$(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_ROOT)/flow/outline.tcl $(FLOW_ROOT)/flow/scan_swap.tcl $(FLOW_ROOT)/flow/bridges.tcl \
	$(FLOW_ROOT)/flow/pins.tcl $(FLOW_ROOT)/flow/macros.tcl $(FLOW_ROOT)/flow/tapcell.tcl $(FLOW_ROOT)/flow/pdn.tcl
PLACE_INPUTS = $(FLOW_ROOT)/flow/place.mk
DETAIL_PLACE_INPUTS = $(FLOW_ROOT)/flow/resize_pre.tcl $(FLOW_ROOT)/flow/place_tidy.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl \
	$(FLOW_ROOT)/flow/gate_clones.tcl $(FLOW_ROOT)/flow/supplies.tcl
CTS_INPUTS = $(wildcard $(FLOW_ROOT)/constraints/*) $(FLOW_ROOT)/flow/cts.mk $(FLOW_ROOT)/flow/cts_pre.tcl \
	$(FLOW_ROOT)/flow/cts_post.tcl $(FLOW_ROOT)/flow/cts_report.tcl $(FLOW_ROOT)/flow/hold_delays.tcl
GLOBAL_ROUTE_INPUTS = $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/route_pre.tcl $(FLOW_ROOT)/flow/route_post.tcl \
	$(FLOW_ROOT)/flow/cts_report.tcl $(FLOW_ROOT)/flow/hold_delays.tcl
DETAIL_ROUTE_INPUTS = $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/route_check.tcl
ECO_INPUTS = $(FLOW_ROOT)/flow/flow.mk $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/hold_delays.tcl $(FLOW_ROOT)/flow/route_pre.tcl $(FLOW_ROOT)/flow/net_names.tcl
FINAL_INPUTS = $(FLOW_ROOT)/flow/flow.mk $(FLOW_ROOT)/flow/final.mk $(FLOW_ROOT)/flow/final_pre.tcl $(FLOW_ROOT)/flow/final_report.tcl \
	$(FLOW_ROOT)/flow/layer_rc.tcl $(FLOW_ROOT)/flow/net_names.tcl

# CONTENT STAMPS
# A fresh checkout gives every file a new date, so each stage depends on a digest of its inputs' content. The
# stamp is rewritten only when the digest changes, and a stage is redone only then.
STAMPS = $(FLOW_WORK)/stamps
define content_stamp
	@mkdir -p $(STAMPS)
	@cd $(FLOW_ROOT) && sha1sum $(1) | sed 's# $(FLOW_ROOT)/# #' | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.sha: FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.sha: FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(STAMPS)/detail_place.sha: FORCE
	$(call content_stamp,$(DETAIL_PLACE_INPUTS))

$(STAMPS)/cts.sha: FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(STAMPS)/global_route.sha: FORCE
	$(call content_stamp,$(GLOBAL_ROUTE_INPUTS))

$(STAMPS)/detail_route.sha: FORCE
	$(call content_stamp,$(DETAIL_ROUTE_INPUTS))

$(STAMPS)/eco.sha: FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(STAMPS)/final.sha: FORCE
	$(call content_stamp,$(FINAL_INPUTS))

FORCE:

# STAGES
.PHONY: synth floorplan global-place place cts global-route detail-route route final floorplan-check FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
detail-route: $(FLOW_RESULTS)/5_3_fillcell.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

# Synthesis takes only the period from the SDC, so a constraint change restarts from the floorplan with a fresh copy.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	cp $(FLOW_ROOT)/constraints/flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(STAMPS)/detail_place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# Global routing with its repairs takes about 90 minutes and detailed routing about two hours, so each is a stage.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/global_route.sha
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/detail_route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell

# The ECO swaps the cells of failing setup paths to SLVT, adds delay cells for the hold misses of the extracted,
# routed block, routes every signal net again from its guides, and swaps once more with the routed parasitics. ECO_SKIP=1 copies the detailed route's database instead, and ECO_PIN_LIMIT caps the
# count of pins for a test.
ECO_SKIP ?= 0
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
ifeq ($(ECO_SKIP),1)
	$(ORFS_ROUTED) do-5_route do-5_route.sdc
else
	$(ORFS_ROUTED) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ROUTED) do-5_route.sdc
endif

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS_ROUTED) do-final
	$(ORFS_ROUTED) do-gds

# CHECKS
# The check reads CHECK_ODB and rebuilds nothing, so run it after the stage that wrote it.
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
floorplan-check:
	CHECK_ODB=$(CHECK_ODB) $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check
