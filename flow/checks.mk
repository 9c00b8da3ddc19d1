# Own checks on the routed block, for the targets that signoff does not measure.
# Needs FLOW_WORK, FLOW_RESULTS, FLOW_CONFIG, FUNC_SDC and ORFS from flow/flow.mk.

CHECKS_WORK    = $(FLOW_WORK)/checks
CHECKS_THREADS = 4
CHECKS_ODB    ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_SPEF   ?= $(wildcard $(FLOW_RESULTS)/6_final.spef)

# The documents give no skew target, so the limit is set here and the figures are recorded
CHECK_SKEW_PS ?= 50

# A finished gcd run of ORFS spares the self-test from building one
CHECKS_GCD ?=

# The platform's library list of one corner, as the flow reads it
orfs_libraries = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: own-checks own-checks-selftest check-cells check-clock check-eco-budget check-eco-revision check-reset-x check-floorplan-final check-scan-shift

# Every check runs, and the target fails if any of them does
own-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k check-cells check-clock check-eco-budget check-reset-x check-floorplan-final \
	  check-scan-shift

check-cells:
	python3 $(FLOW_ROOT)/scripts/check_cells.py --odb $(CHECKS_ODB)

check-clock:
	mkdir -p $(CHECKS_WORK)/clock
	ss_libs="$(call orfs_libraries,WC_NLDM_LIB_FILES)"; \
	ff_libs="$(call orfs_libraries,BC_NLDM_LIB_FILES)"; \
	python3 $(FLOW_ROOT)/scripts/check_clock.py --odb $(CHECKS_ODB) --sdc $(FUNC_SDC) \
	  $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) --ss-libs "$$ss_libs" --ff-libs "$$ff_libs" \
	  --skew-limit $(CHECK_SKEW_PS) --threads $(CHECKS_THREADS) --work $(CHECKS_WORK)/clock

check-eco-budget:
	mkdir -p $(CHECKS_WORK)/eco_budget
	ss_libs="$(call orfs_libraries,WC_NLDM_LIB_FILES)"; \
	ff_libs="$(call orfs_libraries,BC_NLDM_LIB_FILES)"; \
	python3 $(FLOW_ROOT)/scripts/check_eco_budget.py --odb $(CHECKS_ODB) --sdc $(FUNC_SDC) \
	  $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) --ss-libs "$$ss_libs" --ff-libs "$$ff_libs" \
	  --threads $(CHECKS_THREADS) --work $(CHECKS_WORK)/eco_budget

# The ECO revision at its own limits: no net over 90 ps at SS and no hold
# miss at FF with 10 ps. Sign-off times the ECO revision with its constraint
# files' 10 ps, but its sdc check holds them only to the locked limits' 6 ps
# (the first clock entry that matches binds), so the 10 ps is held here.
check-eco-revision:
	mkdir -p $(CHECKS_WORK)/eco_revision
	ss_libs="$(call orfs_libraries,WC_NLDM_LIB_FILES)"; \
	ff_libs="$(call orfs_libraries,BC_NLDM_LIB_FILES)"; \
	python3 $(FLOW_ROOT)/scripts/check_eco_budget.py --revision --odb $(ECO_RESULTS)/6_final.odb \
	  --sdc $(FLOW_ROOT)/constraints/luffing_pmi_eco_func.sdc --spef $(ECO_RESULTS)/6_final.spef \
	  --ss-libs "$$ss_libs" --ff-libs "$$ff_libs" --threads $(CHECKS_THREADS) --work $(CHECKS_WORK)/eco_revision

check-reset-x:
	python3 $(FLOW_ROOT)/scripts/check_reset_x.py --lanes $(LANES) --work $(CHECKS_WORK)/reset_x

check-floorplan-final:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --work $(FLOW_WORK) --config $(FLOW_CONFIG) --odb $(CHECKS_ODB)

check-scan-shift:
	python3 $(FLOW_ROOT)/scripts/scan_shift_sim.py --odb $(CHECKS_ODB) --chains $(FLOW_RESULTS)/scan_chains.tsv \
	  --jobs $(CHECKS_THREADS) --timeout 3600 --work $(CHECKS_WORK)/scan_shift

# Every check on its bad input, each of which it must fail
own-checks-selftest:
	python3 $(FLOW_ROOT)/tests/checks/run_bad_inputs.py --work $(CHECKS_WORK)/selftest \
	  --threads $(CHECKS_THREADS) $(if $(CHECKS_GCD),--gcd $(CHECKS_GCD))
