# ORFS design configuration for skc on IHP SG13G2

# Each stage restarts when its own section below changes (the Makefile hashes
# the lines under each "# stage:" heading), so keep a setting under the stage that reads it.

# stage: design
root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
here := $(root)/flow/ihp
sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
row_bank := RM_IHPSG13_1P_512x32_c2_bm_bist
kernel_bank := RM_IHPSG13_1P_256x48_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = skc
export DESIGN_NICKNAME = skc
export NUM_CORES = 8

export VERILOG_FILES = $(addprefix $(root)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(root)/design.json'))['files']))"))
export SDC_FILE = $(root)/constraints/ihp/skc_flow.sdc

export ADDITIONAL_LEFS = $(sram)/lef/$(row_bank).lef $(sram)/lef/$(kernel_bank).lef
export ADDITIONAL_GDS = $(sram)/gds/$(row_bank).gds $(sram)/gds/$(kernel_bank).gds
export ADDITIONAL_LIBS = $(sram)/lib/$(row_bank)_slow_1p08V_125C.lib $(sram)/lib/$(kernel_bank)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(sram)/lib/$(row_bank)_fast_1p32V_m55C.lib $(sram)/lib/$(kernel_bank)_fast_1p32V_m55C.lib
export CORNERS = slow fast
export PLATFORM_TCL = $(here)/sdc_strict.tcl

# Wire estimates from placement on carry sign-off's corner capacitance
# (flow/ihp/parasitics.tcl): sign-off extracts the slow corner at 1.12 and the
# fast corner at 0.88 times the nominal capacitance.
export LAYER_PARASITICS_FILE = $(here)/parasitics.tcl
export SKC_SLOW_C_SCALE = 1.12
export SKC_FAST_C_SCALE = 0.88
# Clock nets are estimated with this layer's rules (flow/ihp/parasitics.tcl).
export SKC_CLOCK_WIRE_LAYER = Metal5

# stage: synthesis
export SYNTH_HDL_FRONTEND = slang
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export SYNTH_CANONICALIZE_TCL = $(here)/synthesis.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# stage: floorplan
# Outline at 53% of cells and macros over the core, 1.6:1, from the standard-cell
# area of the first synthesis without ABC buffers.
cell_area := 526758
macro_area := 761720
margin_x := 20.16
margin_y := 22.68
core_width := $(shell awk 'BEGIN { a = ($(cell_area) + $(macro_area)) / 0.53; w = sqrt(a * 1.6); printf "%.2f", int(w / 0.48 + 0.5) * 0.48 }')
core_height := $(shell awk 'BEGIN { printf "%.2f", int($(core_width) / 1.6 / 3.78 + 0.5) * 3.78 }')
export CORE_AREA = $(margin_x) $(margin_y) $(shell awk 'BEGIN { printf "%.2f %.2f", $(margin_x) + $(core_width), $(margin_y) + $(core_height) }')
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.2f %.2f", 2 * $(margin_x) + $(core_width), 2 * $(margin_y) + $(core_height) }')

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(here)/tracks.tcl
export FASTROUTE_TCL = $(here)/placement.tcl
export POST_FLOORPLAN_TCL = $(here)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(here)/floorplan.tcl
export SKC_PIN_ORDER = $(root)/constraints/ihp/skc_pin_order.csv
export PDN_TCL = $(here)/pdn.tcl
export POST_PDN_TCL = $(here)/clock_trunk.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# stage: placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(here)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(here)/place_checks.tcl

# stage: clock
# ORFS unsets SDC_FILE before the tree step, so the hook reads the SDC again
# through a name of our own.
export SKC_SDC = $(root)/constraints/ihp/skc_flow.sdc
# Trunk, tap regions and gate clones (clock_plan.tcl), then balancing
# (clock_balance.tcl) and repair (clock_tree.tcl). The builder adds no delay
# buffers of its own: the taps and gates are levelled by clock_balance.tcl.
export PRE_CTS_TCL = $(here)/clock_plan.tcl
# Electrical repair keeps 20% from the slew and capacitance limits, since
# routed nets come out longer than their estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKC_TAP_COLUMNS = 4
export SKC_TAP_ROWS = 2
export SKC_TRUNK_SPAN = 700
export SKC_GATE_SINKS = 64
export SKC_GATE_TAPS_DIRECT = 0
export SKC_DELAY_STAGE_NS = 0.125
# ORFS takes CTS_ARGS in place of its own arguments. Liberty's fanout limit
# of 8 binds the tree's leaves too, hence clusters of 8.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(here)/clock_tree.tcl
# Setup repair keeps 0.1 ns in hand: routed parasitics came out about 0.4 ns
# worse than the global-route estimate on the kernel read paths (run r4).
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1

# stage: route
export PRE_GLOBAL_ROUTE_TCL = $(here)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(here)/stage_timing.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Decap cells break the kit's Metal1 rule M1.b, so the rows are filled with
# plain filler only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# stage: eco
# Rounds of post-route check and repair against parasitics extracted from the
# detailed routes (flow/ihp/eco.tcl). Repair aims past the acceptance margins
# below, so that the re-route of the changed nets does not bring them back.
export SKC_ECO_ROUNDS = 5
export SKC_ECO_CHECK_SETUP = 0.05
export SKC_ECO_CHECK_HOLD = 0.02
export SKC_ECO_CHECK_ELECTRICAL = 5
export SKC_ECO_SETUP_MARGIN = 0.2
export SKC_ECO_HOLD_MARGIN = 0.08
export SKC_ECO_ELECTRICAL_MARGIN = 20
export SKC_ECO_RESET_DELAY_CELL = sg13g2_dlygate4sd3_1
export SKC_ECO_BUFFER = sg13g2_buf_4
