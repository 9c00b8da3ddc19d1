# Post-route repair between route and final
#
# Included after flow.mk, whose ORFS call, stamps and ROUTE_HASH it uses.

# 3% of the base's standard-cell instances (route-7: 236,358)
ECO_MAX_INSTANCES ?= 7090

# The base's own closure (make eco, then make final FLOW_ECO=1) repairs the
# last sign-off misses of the routed base to sign-off's limits with a margin.
# The ECO revision (make eco-revision) starts from the base's final database
# and repairs to the limits after sign-off. It runs in a folder of its own,
# so that the base's final files stay for its sign-off and hand-off.
CLOSURE_TARGETS ?= $(FLOW_ROOT)/flow/eco_closure_targets.tcl
ECO_TARGETS ?= $(FLOW_ROOT)/flow/eco_targets.tcl
ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,eco.tcl budget_offsets.tcl hold_origin.tcl)
# The closure routes every net again from its guide (flow/eco.tcl, Fresh
# routing); the ECO revision keeps the wires of the nets it leaves alone.
ECO_FRESH_ROUTE ?= 1
# The closure holds the SRAM inputs to this transition at SS (ps; flow/eco.tcl,
# SRAM input transition); the ECO revision keeps to its own limits.
CLOSURE_SRAM_INPUT_TRANSITION ?= 80
# The closure moves flops that hang on the tree's upper levels to leaf nets
# (flow/eco.tcl, Flops on the tree's upper levels); the ECO revision keeps the tree.
CLOSURE_TREE_SINK_MOVE ?= 1
ECO_HASH = $(call flow_hash,$(ROUTE_HASH) $(ECO_MAX_INSTANCES) $(ECO_FRESH_ROUTE) $(CLOSURE_SRAM_INPUT_TRANSITION) \
             $(CLOSURE_TREE_SINK_MOVE),\
             $(ECO_SCRIPTS) $(CLOSURE_TARGETS))

.PHONY: eco

eco: $(FLOW_STAMPS)/eco.$(ECO_HASH)

# ORFS's do-finish reads 5_route.odb and 5_route.sdc, so the repaired design
# takes their place. The stage itself reads them too, and they are first
# copied again from 5_3_fillcell.odb and 5_1_grt.sdc, so that a second run
# starts from the routed base and not from its own result.
$(FLOW_STAMPS)/eco.$(ECO_HASH): $(FLOW_STAMPS)/route.$(ROUTE_HASH)
	rm -f $(FLOW_STAMPS)/eco.* $(FLOW_RESULTS)/5_4_eco*
	$(ORFS) do-5_route do-5_route.sdc
	ECO_MAX_INSTANCES=$(ECO_MAX_INSTANCES) ECO_TARGETS_TCL=$(CLOSURE_TARGETS) ECO_FRESH_ROUTE=$(ECO_FRESH_ROUTE) \
	  ECO_SRAM_INPUT_TRANSITION=$(CLOSURE_SRAM_INPUT_TRANSITION) ECO_TREE_SINK_MOVE=$(CLOSURE_TREE_SINK_MOVE) $(ORFS) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	touch $@

# Swaps of threshold voltage on the closure's routed result (flow/eco_vt.tcl)
# A stage of its own, so that a change to it leaves the closure's routing
# standing. It reads 5_4_eco.odb, so a second run starts from the closure's
# result again.
VT_SCRIPT = $(FLOW_ROOT)/flow/eco_vt.tcl
VT_HASH = $(call flow_hash,$(ECO_HASH),$(VT_SCRIPT))

.PHONY: vt

vt: $(FLOW_STAMPS)/vt.$(VT_HASH)

$(FLOW_STAMPS)/vt.$(VT_HASH): $(FLOW_STAMPS)/eco.$(ECO_HASH)
	rm -f $(FLOW_STAMPS)/vt.* $(FLOW_RESULTS)/5_4_eco_vt*
	ECO_MAX_INSTANCES=$(ECO_MAX_INSTANCES) $(ORFS) run RUN_SCRIPT=$(VT_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_vt
	cp $(FLOW_RESULTS)/5_4_eco_vt.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# ECO revision
ECO_WORK    ?= $(FLOW_WORK)_eco
ECO_RESULTS  = $(ECO_WORK)/results/asap7/luffing_pmi/base
ECO_STAMPS   = $(ECO_WORK)/stamps
ECO_REVISION_SCRIPTS = $(ECO_SCRIPTS) $(VT_SCRIPT)
ECO_REVISION_HASH = $(call flow_hash,$(FINAL_HASH) $(ECO_MAX_INSTANCES),$(ECO_REVISION_SCRIPTS) $(ECO_TARGETS))
ORFS_ECO = $(subst WORK_HOME=$(FLOW_WORK) ,WORK_HOME=$(ECO_WORK) ,$(ORFS))

.PHONY: eco-revision

eco-revision: $(ECO_STAMPS)/final.$(ECO_REVISION_HASH)

# The base's routed database (its closure's, where that ran) stands in for
# every routed stage file that the ECO and ORFS's finish read. After the
# ECO's repair and routing, the misses left take cells of another threshold
# voltage on the routed wires (flow/eco_vt.tcl), as in the closure.
$(ECO_STAMPS)/final.$(ECO_REVISION_HASH): $(FLOW_STAMPS)/final.$(FINAL_HASH)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_STAMPS) $(ECO_WORK)/objects $(ECO_WORK)/logs $(ECO_WORK)/reports
	cp -a $(FLOW_WORK)/objects/. $(ECO_WORK)/objects/
	for file in 5_1_grt.sdc 5_route.sdc scan_chains.tsv; do cp $(FLOW_RESULTS)/$$file $(ECO_RESULTS)/; done
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_fillcell.odb
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.odb
	ECO_MAX_INSTANCES=$(ECO_MAX_INSTANCES) ECO_TARGETS_TCL=$(ECO_TARGETS) $(ORFS_ECO) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	ECO_MAX_INSTANCES=$(ECO_MAX_INSTANCES) $(ORFS_ECO) run RUN_SCRIPT=$(VT_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_vt
	cp $(ECO_RESULTS)/5_4_eco_vt.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds
	touch $(ECO_STAMPS)/eco.$(ECO_REVISION_HASH) $@
