# Luffing-PMI design settings for OpenROAD-flow-scripts
#
# flow.mk hashes this file by stage: synthesis reads it up to the line
# '# Floorplan', the floorplan up to '# Placement', placement all of it.
# Keep those two headings and put each setting under the first stage that uses it.

export PLATFORM        = asap7
export DESIGN_NAME     = luffing_pmi
export DESIGN_NICKNAME = luffing_pmi

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# The platform's config.mk assigns DONT_USE_CELLS after this file, so the
# list only holds when it comes from make's command line (flow.mk does that).
# DFFHQx4 must stay out because it has no scan twin.
ifneq ($(origin DONT_USE_CELLS),command line)
  $(error DONT_USE_CELLS must be given on make's command line, see flow/flow.mk)
endif
ifeq ($(filter DFFHQx4%,$(DONT_USE_CELLS)),)
  $(error DONT_USE_CELLS must hold DFFHQx4)
endif

export NUM_CORES ?= 8

# Sources
LANES ?= 6
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/luffing_pmi_flow.sdc
export LUFFING_CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

ifeq ($(wildcard $(SDC_FILE)),)
  $(error SDC_FILE $(SDC_FILE) does not exist)
endif

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The SRAM views are typical only, so both corners take the same files
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1

# Only the modules listed below keep their hierarchy, because the floorplan,
# scan, clock tree and cell-count scripts find them by name. The arithmetic and
# control modules inside a unit are flattened into it, which saved 10% of the
# cells in run synth-3. A kept boundary stops constants and unused bits, and ABC
# maps each kept module on its own with an assumed load on every output. The
# minimum size lies beyond the whole design, so that ORFS keeps nothing else.
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# slang names each instance's module after its path, so every instance is listed
LANE_INDICES = $(shell seq 0 $$(($(LANES) - 1)))
KEEP_UNITS = pmi_channel_store$$luffing_pmi.u_store pmi_codeword$$luffing_pmi.u_codeword \
             pmi_ingress$$luffing_pmi.u_ingress pmi_reducer$$luffing_pmi.u_reducer pmi_regs$$luffing_pmi.u_regs \
             pmi_reset_sync$$luffing_pmi.u_rst_sync pmi_reset_sync$$luffing_pmi.u_ctrl_rst_sync \
             pmi_reset_sync$$luffing_pmi.u_core_rst_ctrl_sync \
             pmi_clock_gate$$luffing_pmi.u_lane_clock_gate pmi_clock_gate$$luffing_pmi.u_store.u_fetch_clock_gate \
             pmi_sync$$luffing_pmi.u_regs.u_request_sync pmi_sync$$luffing_pmi.u_regs.u_acknowledge_sync
KEEP_SRAMS = $(foreach k,0 1 2 3,pmi_sram_256x128$$luffing_pmi.u_reducer.u_sums_$(k)) \
             $(foreach bank,a b,$(foreach k,0 1 2,pmi_sram_256x128$$luffing_pmi.u_store.u_bank_$(bank)_matrix_$(k)) \
               pmi_sram_256x32$$luffing_pmi.u_store.u_bank_$(bank)_noise)
KEEP_LANES = $(foreach k,$(LANE_INDICES),pmi_lane$$luffing_pmi.gen_lane[$(k)].u_lane \
               pmi_sinr$$luffing_pmi.gen_lane[$(k)].u_lane.u_sinr)
# The sums SRAMs' write-data adders are mapped on their own: inside the
# reducer, ABC made each of them a ripple of 11 MAJ cells (330 ps at SS, run
# route-8's worst setup path), since nothing told it of the SRAMs' early
# clock and setup; alone, it maps the same RTL to 232 ps
KEEP_SUMS = $(foreach m,0 1 2 3,$(foreach f,0 1 2 3 4 5 6 7,\
              pmi_reducer_sum$$luffing_pmi.u_reducer.gen_macro_sum[$(m)].gen_field_sum[$(f)].u_sum))
export SYNTH_KEEP_MODULES = $(KEEP_UNITS) $(KEEP_SRAMS) $(KEEP_LANES) $(KEEP_SUMS)

# The stock adder map (FAx1, HAxp5) and the second ABC pass inside synth
# give slow arithmetic at this clock, so we leave both out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The area script gave 18% more cells than the speed script (run synth-3)
export ABC_AREA = 0

# Every RTL register stays a flip-flop of its own name, which the sign-off rtl
# check needs (run synth-4)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_registers.tcl

# Floorplan
# floorplan.tcl redoes the outline that ORFS draws from CORE_UTILIZATION and
# places macros and pins. ORFS skips its own pin placement when FOOTPRINT_TCL is set.
export CORE_UTILIZATION = 53

# Growth of the cell area from the scan netlist to the routed design, in
# percent of the synthesized and scan cell area: repair buffers, the clock
# tree and hold buffers. floorplan.tcl sizes the core for it, so that the
# routed design sits at CORE_UTILIZATION. Run route-7 grew 13.6% (27,845 to
# 31,637 um2) and ended at 54.86% with 8% allowed.
export REPAIR_AREA_GROWTH = 13.5
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Hooks read the project's own scripts from here
export LUFFING_FLOW_DIR = $(FLOW_DIR)

# Scan swap and stitch; a scratch copy can stand in on the command line
SCAN_SWAP_TCL   ?= $(FLOW_DIR)/scan_swap.tcl
SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan_stitch.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export SCAN_SWAP_TCL
export SCAN_STITCH_TCL

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export PLACE_DENSITY = 0.60

# The placed design sits below CORE_UTILIZATION by the tree, repair and hold
# buffers still to come (route-7: 53.17% placed, 54.86% routed), and the
# floorplan check of the placed database judges it against this
export PLACED_UTILIZATION = 51.3

# Global routing of a timing-driven placement without the routability mode
# had no overflow at 20.5% use (run place-3), and the mode doubled the time.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# The hooks read the project's SDC again once the tree is built, so the port
# budgets follow the tree, and repair there instead of the stock step.
export LUFFING_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LUFFING_REPAIR_SETUP ?= 1
export CTS_BUF_DISTANCE = 30
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 30
export LUFFING_CLOCK_WIRE_LENGTH = 60
export FETCH_CLOCK_DELAY = 8
# Clock transition repair after the tree (flow/cts_slew.tcl): the worst load
# transition of a clock net at SS on the tree stage's estimated wires, and
# the most loads a new buffer takes
export LUFFING_CLOCK_SLEW_TARGET ?= 40
export LUFFING_CLOCK_SLEW_GROUP ?= 6

# The tree builder picked BUFx24 for every level, and leaf nets with ten of
# its inputs on 100 um of wire reached 180 ps of transition in run route-1.
export LUFFING_CTS_BUFFERS = BUFx12f_ASAP7_75t_L

# Routing
export SKIP_INCREMENTAL_REPAIR ?= 0
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# Hooks must be present
FLOW_HOOKS = $(FOOTPRINT_TCL) $(FLOW_DIR)/pins.tcl $(PDN_TCL) $(POST_FLOORPLAN_TCL) $(SCAN_SWAP_TCL) \
             $(POST_GLOBAL_PLACE_TCL) $(SCAN_STITCH_TCL) $(POST_DETAIL_PLACE_TCL) \
             $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/cts_slew.tcl $(FLOW_DIR)/cts_subtree.tcl $(FLOW_DIR)/cts_balance.tcl $(FLOW_DIR)/budget_offsets.tcl \
             $(FLOW_DIR)/repair_targets.tcl $(FLOW_DIR)/hold_origin.tcl $(POST_GLOBAL_ROUTE_TCL)
$(foreach hook,$(FLOW_HOOKS),$(if $(wildcard $(hook)),,$(error flow hook $(hook) is missing)))
