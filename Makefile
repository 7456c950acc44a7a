# Lumbyn-GFP build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   := $(PROJECT_DIR)/build

-include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/flow.mk

# Physical flow
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(BUILD_DIR)/flow
FLOW_NETLIST ?= $(BUILD_DIR)/synth/lumbyn_gfp.v
FLOW_SDC     ?= $(PROJECT_DIR)/constraints/func.sdc
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lumbyn_gfp/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/lumbyn_gfp/base

# The netlist and SDC enter as the flow's synthesis results. make leaves them
# alone (-o), so a new netlist, constraint or flow script clears every later
# stage here instead.
FLOW = $(MAKE) -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard $(PROJECT_DIR)/constraints/*.sdc) \
  $(wildcard $(PROJECT_DIR)/flow/*.tcl $(PROJECT_DIR)/flow/*.mk)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $(FLOW_NETLIST) $@
	echo "source $(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place ci-place
floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_LEGAL=1 \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/check_floorplan.tcl

# CI stops after global placement, where the chains are stitched.
ci-place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) $(FLOW_RESULTS)/3_3_place_gp.odb
	! grep -E '$(PNR_LOG_FAILURES)' $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_DEF=$(FLOW_RESULTS)/3_3_place_gp.def \
	  CHECK_NETLIST=$(FLOW_RESULTS)/3_3_place_gp.v $(PNR_BATCH) $(PROJECT_DIR)/flow/check_floorplan.tcl

# Testbench, on its own and as sign-off runs it
.PHONY: bench function
bench:
	tb/run_bench.sh

function:
	signoff run signoff/lumbyn_gfp.toml --only lock,design,bench,mutants -j 8 --out build/signoff/function

# Continuous integration, the README's test command
.PHONY: ci ci-eqcheck ci-early
ci-eqcheck: ci-place
	$(MAKE) eqcheck NETLIST=$(FLOW_RESULTS)/3_3_place_gp.v

ci-early: ci-place
	signoff run signoff/lumbyn_gfp.toml --early $(FLOW_RESULTS)/3_3_place_gp.def

ci: function synth ci-place ci-eqcheck ci-early

# Placed timing of every mode at the slow corner
.PHONY: placed-timing
placed-timing:
	for mode in func shift capture; do \
	  TIMING_LIBS="$(SYNTH_LIBS)" TIMING_DB=$(FLOW_RESULTS)/3_place.odb TIMING_MODE=$$mode \
	  TIMING_OUT=$(FLOW_WORK)/placed_timing_$$mode.txt PROJECT_DIR=$(PROJECT_DIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/report/placed_timing.tcl > $(FLOW_WORK)/placed_timing_$$mode.log 2>&1 || exit 1; \
	  cat $(FLOW_WORK)/placed_timing_$$mode.txt; \
	done
