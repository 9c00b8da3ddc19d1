# Post-route repair between route and final
#
# Included after flow.mk, whose ORFS call, stamps and ROUTE_HASH it uses.

# 3% of the base's standard-cell instances (route-7: 236,358)
ECO_MAX_INSTANCES ?= 7090
# The limits that the ECO repairs to: those after sign-off by default, or
# flow/eco_closure_targets.tcl for the last misses of sign-off itself
ECO_TARGETS ?= $(FLOW_ROOT)/flow/eco_targets.tcl
ECO_HASH = $(call flow_hash,$(ROUTE_HASH) $(ECO_MAX_INSTANCES),\
             $(addprefix $(FLOW_ROOT)/flow/,eco.tcl budget_offsets.tcl hold_origin.tcl) $(ECO_TARGETS))

.PHONY: eco

eco: $(FLOW_STAMPS)/eco.$(ECO_HASH)

# ORFS's do-finish reads 5_route.odb and 5_route.sdc, so the repaired design
# takes their place. The stage itself reads them too, and they are first
# copied again from 5_3_fillcell.odb and 5_1_grt.sdc, so that a second run
# starts from the routed base and not from its own result.
$(FLOW_STAMPS)/eco.$(ECO_HASH): $(FLOW_STAMPS)/route.$(ROUTE_HASH)
	rm -f $(FLOW_STAMPS)/eco.* $(FLOW_RESULTS)/5_4_eco*
	$(ORFS) do-5_route do-5_route.sdc
	ECO_MAX_INSTANCES=$(ECO_MAX_INSTANCES) ECO_TARGETS_TCL=$(ECO_TARGETS) $(ORFS) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	touch $@
