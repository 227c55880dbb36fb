# Kettering-SKC build on IHP SG13G2

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
CONFIG := flow/ihp/config.mk
SDC ?= constraints/ihp/skc_flow.sdc
RTL := design.json $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

RESULTS := build/skc
WORK := $(abspath build/flow)
FLOW_RESULTS := $(WORK)/results/ihp-sg13g2/skc/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CONFIG)) \
	WORK_HOME=$(WORK) SDC_FILE=$(abspath $(SDC))
OPENROAD_PYTHON := openroad -python -no_splash -exit

.PHONY: synth floorplan place cts route eco final picture sky130 compare signoff check-floorplan ci clean

# Stage restarts
# A stage reruns only when the hash of its inputs, and of its own section of the
# configuration, differs from its stamp. File dates play no part.
section = awk -v stage=$(1) '/^\# stage: /{ keep = ($$3 == stage || $$3 == "design") } keep' $(CONFIG)

define stage
	@mkdir -p $(RESULTS) $(FLOW_RESULTS)
	@for input in $(2); do \
	  [ -f "$$input" ] || { echo "$(1): input $$input is missing"; exit 1; }; \
	done
	@hash=$$({ cat $(2); $(call section,$(1)); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(RESULTS)/$(3) ] && [ "$$hash" = "$$(cat $(RESULTS)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(RESULTS)/$(3) kept"; \
	else \
	  rm -f $(RESULTS)/$(1).sha256; \
	  $(4); \
	  echo $$hash > $(RESULTS)/$(1).sha256; \
	fi
endef

# Synthesis
SYNTHESIS_INPUTS := $(RTL) flow/ihp/synthesis.tcl

synth:
	$(call stage,synthesis,$(SYNTHESIS_INPUTS),synth.v, \
	  $(ORFS) do-yosys-canonicalize do-yosys; \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(RESULTS)/synth.v; \
	  cp $(WORK)/reports/ihp-sg13g2/skc/base/synth_stat.txt $(RESULTS)/synth_stat.txt)

# Floorplan, scan flops, power grid and clock trunk estimate
FLOORPLAN_INPUTS := $(RESULTS)/synth.v $(SDC) constraints/ihp/skc_pin_order.csv $(addprefix flow/ihp/, \
	sdc_strict.tcl parasitics.tcl tracks.tcl placement.tcl scan_replace.tcl floorplan.tcl pdn.tcl clock_trunk.tcl)

# scan_replace puts new instances in place of the flops, and the SDC that ORFS
# writes after the floorplan then loses every exception that named them. The
# later steps read the project's own SDC instead.
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),floorplan.odb, \
	  cp $(RESULTS)/synth.v $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  $(ORFS) do-1_synth do-2_1_floorplan; \
	  cp $(SDC) $(FLOW_RESULTS)/2_1_floorplan.sdc; \
	  $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc; \
	  cp $(FLOW_RESULTS)/2_floorplan.odb $(RESULTS)/floorplan.odb)

# Placement, scan chains and placement checks
PLACEMENT_INPUTS := $(RESULTS)/floorplan.odb $(SDC) $(addprefix flow/ihp/, sdc_strict.tcl parasitics.tcl scan_stitch.tcl sram_buffers.tcl place_checks.tcl stage_timing.tcl)

place: floorplan
	$(call stage,placement,$(PLACEMENT_INPUTS),placed.odb, \
	  cp $(RESULTS)/floorplan.odb $(FLOW_RESULTS)/2_floorplan.odb; \
	  $(ORFS) do-place; \
	  cp $(FLOW_RESULTS)/3_place.odb $(RESULTS)/placed.odb)

# Clock tree with setup and hold repair against the built tree
CLOCK_INPUTS := $(RESULTS)/placed.odb constraints/ihp/skc_flow.sdc $(addprefix flow/ihp/, parasitics.tcl clock_plan.tcl clock_tree.tcl clock_balance.tcl stage_timing.tcl)

cts: place
	$(call stage,clock,$(CLOCK_INPUTS),cts.odb, \
	  cp $(RESULTS)/placed.odb $(FLOW_RESULTS)/3_place.odb; \
	  cp constraints/ihp/skc_flow.sdc $(FLOW_RESULTS)/3_place.sdc; \
	  $(ORFS) do-cts; \
	  cp $(FLOW_RESULTS)/4_cts.odb $(RESULTS)/cts.odb)

# Global and detailed routing, antenna repair and filler
ROUTE_INPUTS := $(RESULTS)/cts.odb $(addprefix flow/ihp/, parasitics.tcl global_route.tcl stage_timing.tcl)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),routed.odb, \
	  cp $(RESULTS)/cts.odb $(FLOW_RESULTS)/4_cts.odb; \
	  $(ORFS) do-route; \
	  cp $(FLOW_RESULTS)/5_route.odb $(RESULTS)/routed.odb)

# Post-route ECO: rounds of check and repair against parasitics extracted
# from the routes (flow/ihp/eco_extract.tcl, then flow/ihp/eco.tcl). A round
# that repairs routes again only the nets it changed and keeps every other
# wire. The stage fails if a round's repair ran on a net without parasitics
# (EST-0027), or if misses are left after the last round.
ECO_INPUTS := $(RESULTS)/routed.odb $(SDC) scripts/check_eco_log.sh $(addprefix flow/ihp/, sdc_strict.tcl eco_extract.tcl eco.tcl)
ECO_ROUNDS := $(shell awk '$$2 == "SKC_ECO_ROUNDS" { print $$4 }' $(CONFIG))
ECO_LOGS := $(WORK)/logs/ihp-sg13g2/skc/base

eco: route
	$(call stage,eco,$(ECO_INPUTS),eco.odb, \
	  cp $(RESULTS)/routed.odb $(FLOW_RESULTS)/5_eco_input.odb; \
	  cp $(SDC) $(FLOW_RESULTS)/5_eco.sdc; \
	  for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/ihp/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract_$$round \
	      SKC_ECO_ROUND=$$round; \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/ihp/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$$round \
	      SKC_ECO_ROUND=$$round; \
	    scripts/check_eco_log.sh $(ECO_LOGS)/5_4_eco_$$round.log; \
	    [ "$$(cat $(FLOW_RESULTS)/5_eco_status)" = clean ] && break; \
	  done; \
	  [ "$$(cat $(FLOW_RESULTS)/5_eco_status)" = clean ]; \
	  cp $(FLOW_RESULTS)/5_eco_input.odb $(RESULTS)/eco.odb)

# Final database, reports and GDS
final: eco
	$(call stage,final,$(RESULTS)/eco.odb,final.gds, \
	  cp $(RESULTS)/eco.odb $(FLOW_RESULTS)/5_route.odb; \
	  $(ORFS) do-finish do-gds; \
	  cp $(FLOW_RESULTS)/6_final.odb $(RESULTS)/final.odb; \
	  cp $(FLOW_RESULTS)/6_final.v $(RESULTS)/final.v; \
	  cp $(FLOW_RESULTS)/6_final.gds $(RESULTS)/final.gds)

# Layout, clock tree and placement-by-unit pictures for the README (RUN names
# the run in the caption), and the placed spread of each unit
RUN ?=
picture: final
	$(OPENROAD_PYTHON) scripts/layout_picture.py $(RESULTS)/final.odb runs/skc_layout.png $(if $(RUN),--run $(RUN))
	$(OPENROAD_PYTHON) scripts/clock_picture.py $(RESULTS)/final.odb runs/skc_clock.png $(if $(RUN),--run $(RUN))
	$(OPENROAD_PYTHON) scripts/unit_picture.py $(RESULTS)/placed.odb runs/skc_units.png $(if $(RUN),--run $(RUN)) \
	  --table runs/$(or $(RUN),skc)_units.txt

# Hand-off views in build/handoff
include flow/handoff.mk

# sky130 reference netlist and its comparison with the IHP netlist
sky130:
	mkdir -p build/sky130
	yosys -c flow/sky130/synth.tcl
	sta -no_splash -exit flow/sky130/timing.tcl

compare: sky130 final
	scripts/compare_sky130.sh --selftest $(RESULTS)/final.v

# Whole sign-off: the command, which records its figures in runs/signoff.csv,
# then the project's own checks
SIGNOFF_CORES ?= 8

signoff: final sky130
	status=0; \
	signoff run signoff/skc.toml -j $(SIGNOFF_CORES) --record || status=1; \
	scripts/own_checks.sh --selftest $(RESULTS)/final.odb || status=1; \
	scripts/compare_sky130.sh --selftest --all-tests $(RESULTS)/final.v || status=1; \
	exit $$status

check-floorplan: place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --selftest $(RESULTS)/placed.odb

# Continuous integration
# The sky130 reference is synthesized and its netlist runs every bench test,
# with the workload's output compared beat for beat against the IHP RTL.
ci:
	signoff run signoff/skc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
	$(MAKE) sky130
	scripts/compare_sky130.sh --ihp-rtl --all-tests --selftest
	$(MAKE) place
	signoff run signoff/skc.toml --early $(RESULTS)/placed.odb --out build/ci/signoff-early
	$(MAKE) check-floorplan

clean:
	rm -rf $(RESULTS) build/ci $(addprefix $(WORK)/,results logs reports objects)
