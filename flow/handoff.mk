# Views for the slice integrator, built from the final database

HANDOFF_DIR        ?= $(BUILD_DIR)/handoff
HANDOFF_WORK       := $(HANDOFF_DIR)/work
FINAL_RESULTS      ?= $(FLOW_RESULTS)
FINAL_DB           ?= $(FINAL_RESULTS)/6_final.odb
FINAL_GDS          ?= $(FINAL_RESULTS)/6_final.gds
FINAL_DEF          ?= $(FINAL_RESULTS)/6_final.def
HANDOFF_NETLIST    ?= $(FINAL_RESULTS)/6_final.v
SIGNOFF_PARASITICS ?= $(BUILD_DIR)/signoff/lumbyn_gfp/parasitics
FINAL_SPEF_ss      ?= $(SIGNOFF_PARASITICS)/SS.spef
FINAL_SPEF_ff      ?= $(SIGNOFF_PARASITICS)/FF.spef

# Libraries of each corner, the store's typical view in both
CORNER_LIBS_ss = $(SYNTH_LIBS)
CORNER_LIBS_ff = $(subst _SS_,_FF_,$(SYNTH_LIBS))

ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_LEFS  := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeram_256x64.lef

HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := ss ff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/lumbyn_gfp, .gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lumbyn_gfp_$(corner).lib $(HANDOFF_DIR)/lumbyn_gfp_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lumbyn_gfp_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "missing or empty: $$view"; exit 1; }; done
	ls -l $(HANDOFF_VIEWS)

# Layout, netlist and parasitics as the final run left them
$(HANDOFF_DIR)/lumbyn_gfp.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@
	cd $(@D) && sha256sum $(@F) > $(@F).sha256
	cat $@.sha256

$(HANDOFF_DIR)/lumbyn_gfp.v: $(HANDOFF_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lumbyn_gfp_ss.spef: $(FINAL_SPEF_ss)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lumbyn_gfp_ff.spef: $(FINAL_SPEF_ff)
	mkdir -p $(@D)
	cp $< $@

# Abstract, which fails on a missing supply layer or signal pin
$(HANDOFF_DIR)/lumbyn_gfp.lef: $(FINAL_DB) $(PROJECT_DIR)/flow/handoff/abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(FINAL_DB) HANDOFF_LEF=$@ \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# Constraints of each mode, written at the slow corner and read back into the netlist
$(HANDOFF_DIR)/lumbyn_gfp_%.sdc: $(FINAL_DB) $(HANDOFF_NETLIST) $(FINAL_SPEF_ss) $(PROJECT_DIR)/flow/handoff/sdc.tcl \
  $(PROJECT_DIR)/flow/handoff/readback.tcl $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBS="$(CORNER_LIBS_ss)" HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(FINAL_SPEF_ss) HANDOFF_MODE=$* \
	  HANDOFF_SDC=$@ PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/handoff/sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	! grep -nE '^\s*(source|read_|include)|/opt/signoff' $@ || { rm -f $@; exit 1; }
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(CORNER_LIBS_ss)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC=$@ \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/handoff/readback.tcl > $(HANDOFF_WORK)/readback_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/readback_$*.log; rm -f $@; exit 1; }
	! grep -E 'ERROR|Error|$(PNR_LOG_FAILURES)' $(HANDOFF_WORK)/readback_$*.log || { rm -f $@; exit 1; }
	grep '^readback:' $(HANDOFF_WORK)/readback_$*.log

# The timing views take the mission-mode SDC without its driving cells, so that the clock
# port's driver is left to the top and not counted into every arc of the block.
$(HANDOFF_WORK)/func_undriven.sdc: $(HANDOFF_DIR)/lumbyn_gfp_func.sdc
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# Timing view of each corner, one corner's libraries and parasitics to a session
$(HANDOFF_DIR)/lumbyn_gfp_%.lib: $(HANDOFF_WORK)/func_undriven.sdc $(FINAL_DB) $(FINAL_SPEF_ss) $(FINAL_SPEF_ff) \
  $(PROJECT_DIR)/flow/handoff/liberty.tcl
	HANDOFF_LIBS="$(CORNER_LIBS_$*)" HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(FINAL_SPEF_$*) \
	  HANDOFF_SDC=$< HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/handoff/liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/liberty_$*.log; rm -f $@; exit 1; }
	grep -q 'cell *( *"\?lumbyn_gfp"\? *)' $@

# Pin order of the four edges, from the final DEF
PYTHON_EXE ?= python3

.PHONY: pin-table
pin-table:
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/report/pin_table.py $(FINAL_DEF) $(PROJECT_DIR)/doc/pins.rst
