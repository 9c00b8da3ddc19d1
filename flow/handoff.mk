# Views of the routed block for chip integration
#
# Included after flow.mk, whose FLOW_WORK, FLOW_ROOT and ORFS it uses.

HANDOFF_DIR ?= $(FLOW_WORK)/handoff
HANDOFF_REVISIONS = base eco
HANDOFF_THREADS = 2
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# Flow folder and sign-off runs of each revision
# The ECO revision is built in a flow folder of its own (make eco-revision)
# The first sign-off folder of a revision must hold its timing group.
HANDOFF_WORK_base ?= $(FLOW_WORK)
HANDOFF_WORK_eco ?= $(ECO_WORK)
HANDOFF_SIGNOFF_base ?= $(FLOW_ROOT)/build/signoff/full
HANDOFF_SIGNOFF_eco ?= $(FLOW_ROOT)/build/signoff/eco

# Constraint files of each revision: its functional and shift mode files as
# its sign-off configuration names them, then the files that they source
HANDOFF_SDC_base ?= luffing_pmi_func.sdc luffing_pmi_shift.sdc
HANDOFF_SDC_eco ?= luffing_pmi_eco_func.sdc luffing_pmi_eco_shift.sdc luffing_pmi_func.sdc luffing_pmi_shift.sdc

handoff_results = $(HANDOFF_WORK_$(1))/results/asap7/luffing_pmi/base
handoff_libraries = $$(MAKEFLAGS= $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,revision.txt luffing_pmi.gds luffing_pmi.lef \
  luffing_pmi.v luffing_pmi_physical.v luffing_pmi_pins.tsv luffing_pmi_scan_chains.tsv \
  luffing_pmi_SS.spef luffing_pmi_FF.spef model/stripped.txt luffing_pmi_SS.lib luffing_pmi_FF.lib \
  luffing_pmi_models_check.txt sdc/inputs.txt $(handoff_effective_sdc) signoff/runs.txt)
handoff_effective_sdc = sdc/luffing_pmi_func_SS_effective.sdc sdc/luffing_pmi_func_FF_effective.sdc \
  sdc/luffing_pmi_shift_SS_effective.sdc sdc/luffing_pmi_shift_FF_effective.sdc

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) handoff-force

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): $(call handoff_views,$(revision))))

handoff-force:

# Revision record
# Checked on every call, and rewritten only when the database or a sign-off
# run changes, so that the views are made again only then. A failed check
# stops the revision before any view is written.
$(HANDOFF_DIR)/%/revision.txt: handoff-force
	@if [ "$*" = eco ]; then \
	  test -f $(call handoff_results,$*)/5_4_eco.odb \
	    || { echo "Error: no ECO database $(call handoff_results,$*)/5_4_eco.odb (make eco-revision)"; exit 1; }; \
	fi
	@for file in 6_final.odb 6_final.gds 6_final.spef scan_chains.tsv; do \
	  test -f $(call handoff_results,$*)/$$file \
	    || { echo "Error: revision $* has no $(call handoff_results,$*)/$$file"; exit 1; }; \
	done
	@stamps=$(HANDOFF_WORK_$*)/stamps; \
	final=$$(cd $$stamps 2>/dev/null && ls final.* 2>/dev/null); \
	test $$(echo $$final | wc -w) -eq 1 \
	  || { echo "Error: $$stamps does not hold exactly one final stamp ($$final)"; exit 1; }; \
	kind=$$([ "$*" = eco ] && echo eco || { [ -f $$stamps/vt.$${final#final.} ] && echo vt || echo route; }); \
	test -f $$stamps/$$kind.$${final#final.} \
	  || { echo "Error: the final database in $(HANDOFF_WORK_$*) is not of revision $*: no $$kind stamp beside $$final"; exit 1; }
	@test -n "$(HANDOFF_SIGNOFF_$*)" || { echo "Error: HANDOFF_SIGNOFF_$* names no sign-off run"; exit 1; }
	@for run in $(HANDOFF_SIGNOFF_$*); do \
	  test -f $$run/report.json || { echo "Error: no sign-off report $$run/report.json"; exit 1; }; \
	done
	@mkdir -p $(@D)/logs
	@{ echo "revision $*"; \
	  echo "work $(HANDOFF_WORK_$*)"; \
	  ls $(HANDOFF_WORK_$*)/stamps | sed 's/^/stamp /'; \
	  cd $(call handoff_results,$*) && ls -l --time-style=+%Y-%m-%dT%H:%M:%S 6_final.odb 6_final.gds 6_final.spef scan_chains.tsv \
	    | awk '{print "input", $$7, $$6, $$5}'; \
	  for run in $(HANDOFF_SIGNOFF_$*); do echo "signoff $$run $$(date -u -r $$run/report.json +%Y-%m-%dT%H:%M:%S)"; done; \
	} > $@.part
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

# GDS
$(HANDOFF_DIR)/%/luffing_pmi.gds: $(HANDOFF_DIR)/%/revision.txt
	cp $(call handoff_results,$*)/6_final.gds $@.part
	mv $@.part $@

# LEF abstract and its supply pin check
$(HANDOFF_DIR)/%/luffing_pmi.lef: $(HANDOFF_DIR)/%/revision.txt $(FLOW_ROOT)/flow/handoff_abstract.tcl
	HANDOFF_ODB=$(call handoff_results,$*)/6_final.odb HANDOFF_LEF=$@.part HANDOFF_CHECK=$(@D)/luffing_pmi_lef_check.txt \
	  $(HANDOFF_OPENROAD) -log $(@D)/logs/abstract.log $(FLOW_ROOT)/flow/handoff_abstract.tcl
	mv $@.part $@

# Netlists
$(HANDOFF_DIR)/%/luffing_pmi.v: $(HANDOFF_DIR)/%/revision.txt $(FLOW_ROOT)/flow/handoff_netlist.tcl
	HANDOFF_ODB=$(call handoff_results,$*)/6_final.odb HANDOFF_NETLIST=$@.part HANDOFF_PHYSICAL=0 \
	  $(HANDOFF_OPENROAD) -log $(@D)/logs/netlist.log $(FLOW_ROOT)/flow/handoff_netlist.tcl
	mv $@.part $@

$(HANDOFF_DIR)/%/luffing_pmi_physical.v: $(HANDOFF_DIR)/%/revision.txt $(FLOW_ROOT)/flow/handoff_netlist.tcl
	HANDOFF_ODB=$(call handoff_results,$*)/6_final.odb HANDOFF_NETLIST=$@.part HANDOFF_PHYSICAL=1 \
	  $(HANDOFF_OPENROAD) -log $(@D)/logs/netlist_physical.log $(FLOW_ROOT)/flow/handoff_netlist.tcl
	mv $@.part $@

# Pin order
$(HANDOFF_DIR)/%/luffing_pmi_pins.tsv: $(HANDOFF_DIR)/%/revision.txt $(FLOW_ROOT)/flow/handoff_pins.tcl
	HANDOFF_ODB=$(call handoff_results,$*)/6_final.odb HANDOFF_PINS=$@.part \
	  $(HANDOFF_OPENROAD) -log $(@D)/logs/pins.log $(FLOW_ROOT)/flow/handoff_pins.tcl
	mv $@.part $@

# Scan chains as stitched, one line a flop
$(HANDOFF_DIR)/%/luffing_pmi_scan_chains.tsv: $(HANDOFF_DIR)/%/revision.txt
	cp $(call handoff_results,$*)/scan_chains.tsv $@

# Parasitics
# ASAP7 has one set of RC rules, so the flow's one extraction serves both corners
$(HANDOFF_DIR)/%/luffing_pmi_SS.spef $(HANDOFF_DIR)/%/luffing_pmi_FF.spef: $(HANDOFF_DIR)/%/revision.txt
	for corner in SS FF; do \
	  cp $(call handoff_results,$*)/6_final.spef $(@D)/luffing_pmi_$$corner.spef.part && \
	  mv $(@D)/luffing_pmi_$$corner.spef.part $(@D)/luffing_pmi_$$corner.spef || exit 1; \
	done

# Constraints of each mode, checked against the files that sign-off read
$(HANDOFF_DIR)/%/sdc/inputs.txt: $(HANDOFF_DIR)/%/revision.txt $(wildcard $(FLOW_ROOT)/constraints/*.sdc) \
    $(FLOW_ROOT)/flow/handoff_report.tcl
	mkdir -p $(@D)
	cd $(FLOW_ROOT) && tclsh flow/handoff_report.tcl inputs $(abspath $(firstword $(HANDOFF_SIGNOFF_$*)))/report.json \
	  $(addprefix constraints/,$(HANDOFF_SDC_$*)) > $(abspath $@).part
	cp $(addprefix $(FLOW_ROOT)/constraints/,$(HANDOFF_SDC_$*)) $(@D)/
	mv $@.part $@

# Sign-off resolves at_mean_arrival at each corner to a register's clock pin
$(addprefix $(HANDOFF_DIR)/%/,$(handoff_effective_sdc)): $(HANDOFF_DIR)/%/revision.txt
	mkdir -p $(@D)
	for mode in func shift; do for corner in SS FF; do \
	  cp $(firstword $(HANDOFF_SIGNOFF_$*))/timing/$$mode/$$corner/effective.sdc \
	    $(@D)/luffing_pmi_$${mode}_$${corner}_effective.sdc || exit 1; \
	done; done

# Timing models of the functional mode, one openroad session a corner
# write_timing_model counts the clock port's driving cell into every arc,
# so the models are written from the functional constraints without
# set_driving_cell. With several corners loaded the fast model took the slow
# corner's clock-to-output, which hid hold misses at the top.
$(HANDOFF_DIR)/%/model/stripped.txt: $(HANDOFF_DIR)/%/sdc/inputs.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	grep -n '^set_driving_cell' $(addprefix $(<D)/,$(HANDOFF_SDC_$*)) > $@.part
	for file in $(HANDOFF_SDC_$*); do sed '/^set_driving_cell/d' $(<D)/$$file > $(@D)/$$file || exit 1; done
	! grep -n set_driving_cell $(addprefix $(@D)/,$(HANDOFF_SDC_$*))
	mv $@.part $@

define handoff_model
$(HANDOFF_DIR)/%/luffing_pmi_$(1).lib: $(HANDOFF_DIR)/%/luffing_pmi_$(1).spef $(HANDOFF_DIR)/%/model/stripped.txt \
    $(FLOW_ROOT)/flow/handoff_model.tcl
	@echo "Timing model at $(1): $$@"
	@libraries="$$(call handoff_libraries,$(2))"; \
	test -n "$$$$libraries" || { echo "Error: ORFS gives no $(2)"; exit 1; }; \
	HANDOFF_LIBERTY="$$$$libraries" HANDOFF_ODB=$$(call handoff_results,$$*)/6_final.odb \
	  HANDOFF_SPEF=$$(@D)/luffing_pmi_$(1).spef HANDOFF_SDC=$$(@D)/model/$$(firstword $$(HANDOFF_SDC_$$*)) \
	  HANDOFF_CORNER=$(1) HANDOFF_MODEL=$$@.part \
	  $(HANDOFF_OPENROAD) -log $$(@D)/logs/model_$(1).log $(FLOW_ROOT)/flow/handoff_model.tcl
	mv $$@.part $$@
endef
$(eval $(call handoff_model,SS,SLOW_LIB_FILES))
$(eval $(call handoff_model,FF,FAST_LIB_FILES))

# Both models read back, each with every port and faster at FF
$(HANDOFF_DIR)/%/luffing_pmi_models_check.txt: $(HANDOFF_DIR)/%/luffing_pmi_SS.lib $(HANDOFF_DIR)/%/luffing_pmi_FF.lib \
    $(HANDOFF_DIR)/%/luffing_pmi_pins.tsv $(FLOW_ROOT)/flow/handoff_models.tcl
	HANDOFF_SS=$(@D)/luffing_pmi_SS.lib HANDOFF_FF=$(@D)/luffing_pmi_FF.lib HANDOFF_PINS=$(@D)/luffing_pmi_pins.tsv \
	  HANDOFF_CHECK=$@.part sta -no_init -no_splash -exit $(FLOW_ROOT)/flow/handoff_models.tcl > $(@D)/logs/models.log
	mv $@.part $@

# Sign-off reports, with a summary of each
$(HANDOFF_DIR)/%/signoff/runs.txt: $(HANDOFF_DIR)/%/revision.txt $(FLOW_ROOT)/flow/handoff_report.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	for run in $(HANDOFF_SIGNOFF_$*); do \
	  mkdir -p $(@D)/$$(basename $$run) && \
	  cp $$run/report.json $(@D)/$$(basename $$run)/ && \
	  tclsh $(FLOW_ROOT)/flow/handoff_report.tcl summary $$run/report.json > $(@D)/$$(basename $$run)/summary.txt && \
	  echo "$$(basename $$run) $$run" >> $@.part || exit 1; \
	done
	mv $@.part $@
