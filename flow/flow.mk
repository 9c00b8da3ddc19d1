# Implementation flow of the block in OpenROAD-flow-scripts
#
# Each stage keeps a stamp named after a hash of its inputs' contents and of
# the stamp before it, so a stage runs again when an input changes, not when
# its date does.

LANES ?= 6
FLOW_NUM_CORES = 8

# OpenROAD-flow-scripts as installed on this machine, unless the environment names another
FLOW_HOME ?= /opt/orfs/flow

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_CONFIG   = $(FLOW_ROOT)/flow/config.mk
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/luffing_pmi/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/luffing_pmi/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps
# The flow reads the functional constraints with the test ports left free,
# and the own checks read the functional mode as sign-off does
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/luffing_pmi_flow.sdc
FUNC_SDC     ?= $(FLOW_ROOT)/constraints/luffing_pmi_func.sdc
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SCAN_SWAP   ?= $(FLOW_ROOT)/flow/scan_swap.tcl
FLOW_SCAN_STITCH ?= $(FLOW_ROOT)/flow/scan_stitch.tcl

# Settings for one run from the clock tree on (SKIP_INCREMENTAL_REPAIR=1, say).
# They enter the hashes of the clock tree and routing stages only.
FLOW_SETTINGS ?=

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS's stage targets run their steps in order only in a serial make, so the
# job server of a parallel caller (make -j3 test) stops here
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_NUM_CORES) \
  LANES=$(LANES) DONT_USE_CELLS='$(FLOW_DONT_USE)' SDC_FILE=$(FLOW_SDC) \
  VERILOG_FILES='$(FLOW_RTL)' SCAN_SWAP_TCL=$(FLOW_SCAN_SWAP) SCAN_STITCH_TCL=$(FLOW_SCAN_STITCH) \
  $(FLOW_SETTINGS)
OPENROAD_RUN = openroad -exit -no_init -threads $(FLOW_NUM_CORES)

# Content hashes
# A stage's hash covers config.mk up to the next stage's heading there.
flow_hash = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
config_until = $(shell sed '/^. $(1)$$/,$$d' $(FLOW_CONFIG) | sha256sum | cut -c1-16)
config_all = $(shell sha256sum < $(FLOW_CONFIG) | cut -c1-16)
SYNTH_HASH      = $(call flow_hash,$(LANES) $(FLOW_DONT_USE) $(call config_until,Floorplan),\
                    $(FLOW_RTL) $(FLOW_SDC) $(FUNC_SDC) $(FLOW_ROOT)/flow/cell_count.tcl $(FLOW_ROOT)/flow/synth_registers.tcl)
FLOORPLAN_HASH  = $(call flow_hash,$(SYNTH_HASH) $(call config_until,Placement),\
                    $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl floorplan_post.tcl repair_targets.tcl pins.tcl pdn.tcl) \
                    $(FLOW_SCAN_SWAP))
PLACE_HASH      = $(call flow_hash,$(FLOORPLAN_HASH) $(call config_until,Clock tree),\
                    $(addprefix $(FLOW_ROOT)/flow/,place.tcl detail_place.tcl) $(FLOW_SCAN_STITCH))
CTS_HASH        = $(call flow_hash,$(PLACE_HASH) $(call config_until,Routing) $(FLOW_SETTINGS),\
                    $(addprefix $(FLOW_ROOT)/flow/,cts_pre.tcl cts_post.tcl cts_slew.tcl cts_subtree.tcl cts_balance.tcl budget_offsets.tcl repair_targets.tcl hold_origin.tcl))
ROUTE_HASH      = $(call flow_hash,$(CTS_HASH) $(config_all) $(FLOW_SETTINGS),$(FLOW_CONFIG) $(FLOW_ROOT)/flow/global_route_post.tcl)
CONGESTION_HASH = $(call flow_hash,$(PLACE_HASH),$(FLOW_ROOT)/flow/congestion.tcl)

# The base's closure (flow/eco.mk: its repair and routing, then swaps of
# threshold voltage on the routed wires) runs between route and final unless
# FLOW_ECO = 0, which gives the routed design unrepaired. Run route-10's
# base was closed this way (runs/route-10.rst), route-11's with the swaps;
# the stage fails above its instance budget.
FLOW_ECO ?= 1
FINAL_HASH = $(if $(filter 1,$(FLOW_ECO)),$(VT_HASH),$(ROUTE_HASH))
FINAL_INPUT = $(if $(filter 1,$(FLOW_ECO)),$(FLOW_STAMPS)/vt.$(VT_HASH),$(FLOW_STAMPS)/route.$(ROUTE_HASH))
include $(FLOW_ROOT)/flow/eco.mk

.PHONY: synth floorplan place gp congestion cts grt route final flow-ci picture picture-layout

synth: $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(FLOW_STAMPS)/place.$(PLACE_HASH)
gp: $(FLOW_STAMPS)/gp.$(PLACE_HASH)
congestion: $(FLOW_STAMPS)/congestion.$(CONGESTION_HASH)
cts: $(FLOW_STAMPS)/cts.$(CTS_HASH)
grt: $(FLOW_STAMPS)/grt.$(ROUTE_HASH)
route: $(FLOW_STAMPS)/route.$(ROUTE_HASH)
final: $(FLOW_STAMPS)/final.$(FINAL_HASH)

$(FLOW_STAMPS)/synth.$(SYNTH_HASH):
	rm -f $(FLOW_STAMPS)/synth.*
	$(ORFS) clean_synth
	$(ORFS) synth
	SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb UNITS_REPORT=$(FLOW_REPORTS)/synth_units.txt \
	  $(OPENROAD_RUN) $(FLOW_ROOT)/flow/cell_count.tcl > $(FLOW_WORK)/logs/asap7/luffing_pmi/base/1_4_cell_count.log
	mkdir -p $(FLOW_STAMPS)
	touch $@

$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH): $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(FLOW_STAMPS)/floorplan.*
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.$(PLACE_HASH): $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(FLOW_STAMPS)/place.*
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

# Global placement alone (CI); a placement of the same hash has it already
$(FLOW_STAMPS)/gp.$(PLACE_HASH): $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(FLOW_STAMPS)/gp.*
	if [ ! -f $(FLOW_STAMPS)/place.$(PLACE_HASH) ]; then \
	  $(ORFS) clean_place && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; \
	fi
	touch $@

$(FLOW_STAMPS)/cts.$(CTS_HASH): $(FLOW_STAMPS)/place.$(PLACE_HASH)
	rm -f $(FLOW_STAMPS)/cts.*
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global routing keeps a database of its own, so detailed routing can start
# again from it alone
$(FLOW_STAMPS)/grt.$(ROUTE_HASH): $(FLOW_STAMPS)/cts.$(CTS_HASH)
	rm -f $(FLOW_STAMPS)/grt.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/vt.* $(FLOW_STAMPS)/final.*
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.$(ROUTE_HASH): $(FLOW_STAMPS)/grt.$(ROUTE_HASH)
	rm -f $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/vt.* $(FLOW_STAMPS)/final.*
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMPS)/final.$(FINAL_HASH): $(FINAL_INPUT)
	rm -f $(FLOW_STAMPS)/final.*
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

$(FLOW_STAMPS)/congestion.$(CONGESTION_HASH): $(FLOW_STAMPS)/place.$(PLACE_HASH)
	rm -f $(FLOW_STAMPS)/congestion.*
	mkdir -p $(FLOW_WORK)/congestion
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb CONGESTION_DIR=$(FLOW_WORK)/congestion QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -no_init -threads $(FLOW_NUM_CORES) -log $(FLOW_WORK)/congestion/congestion.log $(FLOW_ROOT)/flow/congestion.tcl
	touch $@

# Continuous integration: the flow through global placement, then the
# floorplan check of that database with its supply pins. The keep-outs are
# judged on the placed and routed databases, since this one is not
# legalized. Detailed placement and its repair took 4.5 of CI's 25 minutes.
flow-ci: gp
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --work $(FLOW_WORK) --config $(FLOW_CONFIG) \
	  --global-placement --odb $(FLOW_RESULTS)/3_3_place_gp.odb

# Pictures of the routed block for the README: the layout from the GDS, and
# the placement density map from the database
picture: picture-layout
	PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=$(FLOW_ROOT)/doc/images/placement_density.png PICTURE_NETS=0 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init -threads $(FLOW_NUM_CORES) $(FLOW_ROOT)/flow/picture.tcl

# The SRAM cells are empty in the GDS, so the macro outlines come from the
# platform's fakeram LEFs
picture-layout: final
	klayout -zz -r $(FLOW_ROOT)/flow/picture_layout.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd lefs="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef)" -rd png=$(FLOW_ROOT)/doc/images/layout.png
