# Hand-off views for chip integration, from the final database
#
# The views go to build/handoff, and each is read back once with its log in
# build/handoff/logs. ORFS writes the flow's variables once (its vars target,
# in a work folder of the hand-off's own), and the tools below start from the
# few they read, without going through ORFS's make again.

HANDOFF := build/handoff
HANDOFF_SCRIPTS := flow/ihp/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MODES := func shift
HANDOFF_THREADS := 3
HANDOFF_VARIABLES := CORNERS TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES \
	SKC_SLOW_C_SCALE SKC_FAST_C_SCALE
HANDOFF_ENV = export FLOW_HOME=$(FLOW_HOME) && source $(HANDOFF)/work/flow.sh && \
	export HANDOFF_ODB=$(RESULTS)/final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF)/work \
	HANDOFF_PIN_ORDER=constraints/ihp/skc_pin_order.csv HANDOFF_RUN=$(RUN)
HANDOFF_VARS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CONFIG)) \
	WORK_HOME=$(abspath $(HANDOFF)/flow) PRESERVE_PATHS=1 vars
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff

handoff: final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work $(HANDOFF_LOGS)
	$(HANDOFF_VARS) > $(HANDOFF_LOGS)/vars.log
	grep $(foreach name,$(HANDOFF_VARIABLES),-e '^export $(name)=') \
	  $(HANDOFF)/flow/objects/ihp-sg13g2/skc/base/vars.sh > $(HANDOFF)/work/flow.sh
	test $$(wc -l < $(HANDOFF)/work/flow.sh) -eq $(words $(HANDOFF_VARIABLES)) \
	  || { echo "handoff: ORFS gave only these flow variables:"; cat $(HANDOFF)/work/flow.sh; exit 1; }
# LEF abstract, netlists and SPEF
	$(HANDOFF_ENV) && $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views.log
	python3 $(HANDOFF_SCRIPTS)/abstract.py $(HANDOFF)/work/skc_bloated.lef $(HANDOFF)/skc.lef \
	  2>&1 | tee $(HANDOFF_LOGS)/abstract.log
	$(HANDOFF_ENV) && $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/lef_check.tcl 2>&1 | tee $(HANDOFF_LOGS)/lef_check.log
	$(HANDOFF_ENV) && yosys -c $(HANDOFF_SCRIPTS)/netlist_check.tcl > $(HANDOFF_LOGS)/netlist_check.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/netlist_check.log; exit 1; }
# GDS, with the SRAM layouts merged by the flow
	cp $(RESULTS)/final.gds $(HANDOFF)/skc.gds
	klayout -zz -r $(HANDOFF_SCRIPTS)/gds_check.py -rd gds=$(HANDOFF)/skc.gds -rd top=skc \
	  -rd macros=$(HANDOFF)/work/macros.txt 2>&1 | tee $(HANDOFF_LOGS)/gds_check.log
# Liberty models, one corner a session, then their port arcs against the block
# timed in sessions of its own
	$(HANDOFF_ENV) && for corner in $$CORNERS; do \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/ihp/skc_func.sdc $(HANDOFF_OPENROAD) \
	    $(HANDOFF_SCRIPTS)/timing_model.tcl 2>&1 | tee $(HANDOFF_LOGS)/timing_model_$$corner.log; \
	done
	$(HANDOFF_ENV) && for corner in $$CORNERS; do \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/ihp/skc_func.sdc $(HANDOFF_OPENROAD) \
	    $(HANDOFF_SCRIPTS)/block_timing.tcl 2>&1 | tee $(HANDOFF_LOGS)/block_timing_$$corner.log; \
	done
	$(HANDOFF_ENV) && sta -no_splash -exit $(HANDOFF_SCRIPTS)/liberty_check.tcl 2>&1 | tee $(HANDOFF_LOGS)/liberty_check.log
	$(HANDOFF_ENV) && python3 $(HANDOFF_SCRIPTS)/model_check.py --selftest $(HANDOFF) "$$CORNERS" 2>&1 \
	  | tee $(HANDOFF_LOGS)/model_check.log
# Stand-alone SDC of each mode and corner, read back on the netlist
	$(HANDOFF_ENV) && for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/ihp/skc_$$mode.sdc $(HANDOFF_OPENROAD) \
	    $(HANDOFF_SCRIPTS)/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$$mode.log; \
	  for corner in $$CORNERS; do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) \
	      $(HANDOFF_SCRIPTS)/sdc_check.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_check_$${mode}_$$corner.log; \
	  done; \
	done
	@grep -h "read-back" $(HANDOFF_LOGS)/*.log
