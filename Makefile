# Lumbyn-GFP build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   := $(PROJECT_DIR)/build

-include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/flow.mk
-include $(PROJECT_DIR)/tools/sim.mk

# Physical flow
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(BUILD_DIR)/flow
FLOW_NETLIST ?= $(BUILD_DIR)/synth/lumbyn_gfp.v
FLOW_SDC     ?= $(PROJECT_DIR)/constraints/func.sdc
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lumbyn_gfp/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/lumbyn_gfp/base

# The flow's own Makefile is not safe to run in parallel, so it always gets one job.
# The netlist and SDC enter as the flow's synthesis results, which make leaves
# alone (-o). Each stage is redone when the content of its inputs changes,
# whatever the files' dates: a checksum of each stage's inputs is kept beside
# the results, and a new checksum removes that stage's results and the later
# ones. Settings in config.mk count for every stage.
FLOW = $(MAKE) -j1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

STAGE_INPUTS_2 := $(FLOW_NETLIST) $(sort $(wildcard $(PROJECT_DIR)/constraints/*.sdc)) \
  $(addprefix $(PROJECT_DIR)/flow/,config.mk floorplan.tcl spare_cells.tcl pins.tcl pdn.tcl scan_insert.tcl dead_ties.tcl)
STAGE_INPUTS_3 := $(PROJECT_DIR)/flow/scan_stitch.tcl
STAGE_INPUTS_4 := $(wildcard $(PROJECT_DIR)/flow/cts.tcl $(PROJECT_DIR)/flow/post_cts.tcl \
  $(PROJECT_DIR)/flow/static_nets.tcl $(PROJECT_DIR)/flow/report/stage_timing.tcl)
STAGE_INPUTS_5 := $(wildcard $(PROJECT_DIR)/flow/global_route.tcl $(PROJECT_DIR)/flow/detail_route.tcl)
STAGE_INPUTS_6 := $(wildcard $(PROJECT_DIR)/flow/final.tcl $(PROJECT_DIR)/flow/final_report.tcl)
STAGE_SUMS := $(foreach stage,2 3 4 5 6,$(FLOW_RESULTS)/inputs_$(stage).md5)

$(FLOW_RESULTS)/inputs_%.md5: FORCE
	mkdir -p $(@D)
	md5sum $(STAGE_INPUTS_$*) /dev/null > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
	  for stage in $$(seq $* 6); do rm -f $(FLOW_RESULTS)/$${stage}_*; done; \
	  mv $@.new $@; fi

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_RESULTS)/inputs_2.md5
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.*
	cp $(FLOW_NETLIST) $@
	echo "source $(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place ci-place
floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(STAGE_SUMS)
	$(FLOW) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v $(STAGE_SUMS)
	$(FLOW) place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_LEGAL=1 \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/check_floorplan.tcl

# Clock trees, routing and the finished layout, each saved as the flow's
# database of that stage. Sign-off reads the final DEF and GDS from results/.
.PHONY: cts route final
cts: $(FLOW_RESULTS)/1_2_yosys.v $(STAGE_SUMS)
	$(FLOW) cts

route: $(FLOW_RESULTS)/1_2_yosys.v $(STAGE_SUMS)
	$(FLOW) route

final: $(FLOW_RESULTS)/1_2_yosys.v $(STAGE_SUMS)
	$(FLOW) finish

# GDS without dates
# The stream step writes the time into every cell header, so two builds of the
# same layout differ. The GDS is written again without dates, and the two are
# compared shape by shape.
PYTHON_EXE ?= python3
GDS_STABLE = stable() { $(PYTHON_EXE) $(PROJECT_DIR)/flow/gds_stable.py $$1 $$2 && \
  $(PYTHON_EXE) $(PROJECT_DIR)/flow/report/gds_compare.py $$1 $$2; }; stable

# ECO on the routed design, a variant of the flow's results
# The ECO starts from the final database and ends in a database of the
# routing stage, which the flow's own finishing steps take to the final
# database and GDS. It is redone when the final database or its scripts
# change. Sign-off reads the final DEF and GDS from results/.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/lumbyn_gfp/eco
include $(PROJECT_DIR)/flow/eco.mk
ECO_INPUTS  := $(FLOW_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/eco.mk \
  $(addprefix $(PROJECT_DIR)/flow/,eco.tcl static_nets.tcl final.tcl final_report.tcl report/stage_timing.tcl)

.PHONY: eco
eco: final
	mkdir -p $(ECO_RESULTS)
	md5sum $(ECO_INPUTS) > $(ECO_RESULTS)/inputs.md5.new
	if ! cmp -s $(ECO_RESULTS)/inputs.md5.new $(ECO_RESULTS)/inputs.md5 || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  rm -f $(ECO_RESULTS)/inputs.md5 $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_eco_in.odb && \
	  echo "source $(PROJECT_DIR)/constraints/shift.sdc" > $(ECO_RESULTS)/5_4_eco_in.sdc && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  test -f $(ECO_RESULTS)/5_route.odb && \
	  $(FLOW) FLOW_VARIANT=eco do-finish do-gds && \
	  mv $(ECO_RESULTS)/inputs.md5.new $(ECO_RESULTS)/inputs.md5; \
	else rm $(ECO_RESULTS)/inputs.md5.new; fi
	cp $(ECO_RESULTS)/6_final.def $(FLOW_WORK)/results/final.def
	$(GDS_STABLE) $(ECO_RESULTS)/6_final.gds $(FLOW_WORK)/results/final.gds
	$(MAKE) hold-list HOLD_DB=$(ECO_RESULTS)/6_final.odb HOLD_SPEF=$(ECO_RESULTS)/6_final.spef

# Worst setup (SS) and hold (FF) of the ring ports in each mode, one corner per session
RING_DB    ?= $(ECO_RESULTS)/6_final.odb
RING_SPEF  ?= $(BUILD_DIR)/signoff/lumbyn_gfp/parasitics/SS.spef
RING_OUT   ?= $(CHECKS_DIR)/ring_ports.txt

.PHONY: ring-ports
ring-ports:
	mkdir -p $(CHECKS_DIR)
	rm -f $(RING_OUT)
	status=0; \
	$(foreach mode,func shift capture,$(foreach corner,ss ff, \
	  PORT_LIBS="$(if $(filter ss,$(corner)),$(SYNTH_LIBS),$(subst _SS_,_FF_,$(SYNTH_LIBS)))" \
	  PORT_DB=$(RING_DB) PORT_SDC=$(PROJECT_DIR)/constraints/$(mode).sdc PORT_SPEF=$(RING_SPEF) \
	  PORT_CORNER=$(corner) PORT_OUT=$(RING_OUT) $(PNR_BATCH) -threads 4 $(PROJECT_DIR)/flow/report/ring_ports.tcl \
	  > $(CHECKS_DIR)/ring_ports_$(mode)_$(corner).log 2>&1 || status=1;)) \
	test "$$(grep -c paths $(RING_OUT) 2>/dev/null)" = 12 || status=1; \
	cat $(RING_OUT); exit $$status

# Endpoints under the hold margin at the fast corner, one mode and one corner per session: the
# fast session writes the list, and a slow session then adds each endpoint's setup slack
HOLD_DB     ?= $(FLOW_RESULTS)/6_final.odb
HOLD_SPEF   ?= $(FLOW_RESULTS)/6_final.spef
HOLD_MARGIN ?= 10
HOLD_REPORT ?= $(FLOW_WORK)/hold_list

.PHONY: hold-list
hold-list:
	mkdir -p $(HOLD_REPORT)
	rm -f $(HOLD_REPORT)/*.txt $(HOLD_REPORT)/*.fast $(HOLD_REPORT)/*.log
	for mode in func shift capture; do \
	  ( HOLD_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" HOLD_CORNER=fast HOLD_DB=$(HOLD_DB) \
	    HOLD_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc HOLD_SPEF=$(HOLD_SPEF) HOLD_MARGIN=$(HOLD_MARGIN) \
	    HOLD_OUT=$(HOLD_REPORT)/$$mode.txt $(PNR_BATCH) -threads 4 $(PROJECT_DIR)/flow/report/hold_list.tcl \
	    > $(HOLD_REPORT)/$${mode}_fast.log 2>&1 && \
	    HOLD_LIBS="$(SYNTH_LIBS)" HOLD_CORNER=slow HOLD_DB=$(HOLD_DB) \
	    HOLD_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc HOLD_SPEF=$(HOLD_SPEF) HOLD_MARGIN=$(HOLD_MARGIN) \
	    HOLD_OUT=$(HOLD_REPORT)/$$mode.txt $(PNR_BATCH) -threads 4 $(PROJECT_DIR)/flow/report/hold_list.tcl \
	    > $(HOLD_REPORT)/$${mode}_slow.log 2>&1 ) & \
	done; wait
	grep -h "Hold list" $(HOLD_REPORT)/*_fast.log
	test $$(cat $(HOLD_REPORT)/*_fast.log | grep -c "^Hold list") -eq 3
	test $$(cat $(HOLD_REPORT)/*_slow.log | grep -c "^Setup slack added") -eq 3
	for mode in func shift capture; do \
	  test $$(wc -l < $(HOLD_REPORT)/$$mode.txt) -eq $$(wc -l < $(HOLD_REPORT)/$$mode.txt.fast) || exit 1; \
	done

# CI stops after global placement, where the chains are stitched.
ci-place: synth
	$(MAKE) ci-place-stages

.PHONY: ci-place-stages
ci-place-stages: $(FLOW_RESULTS)/1_2_yosys.v $(STAGE_SUMS)
	$(FLOW) $(FLOW_RESULTS)/3_3_place_gp.odb
	! grep -E '$(PNR_LOG_FAILURES)' $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_DEF=$(FLOW_RESULTS)/3_3_place_gp.def \
	  CHECK_NETLIST=$(FLOW_RESULTS)/3_3_place_gp.v $(PNR_BATCH) $(PROJECT_DIR)/flow/check_floorplan.tcl

# The floorplan check on a bad input, one ring output moved by a track
.PHONY: floorplan-check-fault
floorplan-check-fault: ci-place
	mkdir -p $(CHECKS_DIR)
	MOVE_DB=$(FLOW_RESULTS)/3_3_place_gp.odb MOVE_PIN='ring_out_data[3]' MOVE_OUT=$(CHECKS_DIR)/moved_pin.odb \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/move_pin.tcl > $(CHECKS_DIR)/moved_pin.log 2>&1
	! CHECK_DB=$(CHECKS_DIR)/moved_pin.odb CHECK_DEF=$(CHECKS_DIR)/moved_pin.def \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_fault.log 2>&1
	grep 'FAIL port ring_out_data\[3\] at' $(CHECKS_DIR)/floorplan_fault.log

# Documents, each rendered and failing on any warning
DOC_PYTHON ?= /usr/bin/python3

.PHONY: docs
docs:
	mkdir -p $(BUILD_DIR)/doc
	for page in $(PROJECT_DIR)/doc/*.rst $(PROJECT_DIR)/runs/*.rst; do \
	  $(DOC_PYTHON) -m docutils --halt=warning --report=warning $$page \
	    $(BUILD_DIR)/doc/$$(basename $$page .rst).html || exit 1; \
	done

# Testbench of the release
# The locked testbench and model take the patches of releases 2.1, 2.2, 3.0,
# 3.1 and 3.2 in that order, in a copy of rtl/, tb/, model/, sim/, tests/ and
# design.json in build/release/src, which sign-off reads. The copy is
# rewritten only when its content changes. The RTL is rtl/ as it stands.
REL_DIR     := $(BUILD_DIR)/release
REL_SRC     := $(REL_DIR)/src
REL_PATCHES := $(addprefix $(PROJECT_DIR)/,eco/lf/bench.patch eco/lf/model.patch eco/start/bench.patch \
  eco/start/model.patch bench/parser_hunt.patch bench/credit_bound.patch bench/short_frames_starts.patch \
  bench/reset_sets.patch)

.PHONY: rel-src bench function
rel-src:
	rm -rf $(REL_DIR)/src.new
	mkdir -p $(REL_DIR)/src.new
	cp -r $(addprefix $(PROJECT_DIR)/,rtl tb model sim tests design.json) $(REL_DIR)/src.new/
	for patch in $(REL_PATCHES); do \
	  patch -d $(REL_DIR)/src.new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	if diff -r -q $(REL_DIR)/src.new $(REL_SRC) > /dev/null 2>&1; then rm -rf $(REL_DIR)/src.new; \
	else rm -rf $(REL_SRC) && mv $(REL_DIR)/src.new $(REL_SRC); fi
	python3 $(PROJECT_DIR)/eco/design_json.py $(REL_SRC)/design.json build/release/src/ $(REL_DIR)/design.json

bench: rel-src
	$(MAKE) gate-bench GATE_BENCH=$(BUILD_DIR)/bench GATE_CHECKS=

function: rel-src
	signoff run signoff/lumbyn_gfp.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/function

# The resets run from Verilator's random starts, a listed miss (see the README's
# weaknesses). The seed drives the bench's traffic as well as the register starts.
SEEDS_SRC  ?= $(REL_SRC)
SEEDS_OUT  ?= $(BUILD_DIR)/resets_seeds
SEEDS_LIST ?= 1 2 3 4 5 6 7 8

.PHONY: resets-seeds
resets-seeds: rel-src
	mkdir -p $(SEEDS_OUT)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module lumbyn_gfp_tb -Mdir $(SEEDS_OUT)/obj -o lumbyn_gfp_tb \
	  $(SEEDS_SRC)/rtl/lumbyn_pkg.sv $(filter-out %/lumbyn_pkg.sv,$(sort $(wildcard $(SEEDS_SRC)/rtl/*.sv))) \
	  $(PROJECT_DIR)/sim/fakeram_256x64.v $(PROJECT_DIR)/sim/asap7_cells.v \
	  $(SEEDS_SRC)/model/gfp_model_pkg.sv $(SEEDS_SRC)/tb/lumbyn_gfp_tb.sv > $(SEEDS_OUT)/build.log 2>&1 || { tail -n 20 $(SEEDS_OUT)/build.log; exit 1; }
	status=0; for seed in $(SEEDS_LIST); do \
	  $(SEEDS_OUT)/obj/lumbyn_gfp_tb +test=resets +period_ns=0.9412 +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(SEEDS_OUT)/seed$$seed.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SEEDS_OUT)/seed$$seed.log | tail -n 1); \
	  first=$$(grep -m 1 '^ERROR' $(SEEDS_OUT)/seed$$seed.log); \
	  echo "seed $$seed: $${verdict:-no verdict} $$first"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# The testbench with the clock-gate checks bound into the design, as the
# sign-off bench builds it (tests/gating/ is among its files). GATE_DUTY=1
# prints every gate's enable duty at the end of each run.
GATE_BENCH  ?= $(BUILD_DIR)/gate_bench
GATE_RUNS   ?= workload term_lanes collisions store_wrap big_frames egress_burst resets errors os_flood ring_regs occ accept_edge
GATE_RTL    ?= $(PROJECT_DIR)/rtl
GATE_CHECKS ?= $(sort $(wildcard $(PROJECT_DIR)/tests/gating/*.sv))

.PHONY: gate-bench
gate-bench: rel-src
	mkdir -p $(GATE_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module lumbyn_gfp_tb -Mdir $(GATE_BENCH)/obj -o lumbyn_gfp_tb \
	  $(GATE_RTL)/lumbyn_pkg.sv $(filter-out %/lumbyn_pkg.sv,$(sort $(wildcard $(GATE_RTL)/*.sv))) \
	  $(PROJECT_DIR)/sim/fakeram_256x64.v $(PROJECT_DIR)/sim/asap7_cells.v \
	  $(REL_SRC)/model/gfp_model_pkg.sv $(REL_SRC)/tb/lumbyn_gfp_tb.sv \
	  $(GATE_CHECKS) > $(GATE_BENCH)/build.log 2>&1 || { tail -n 20 $(GATE_BENCH)/build.log; exit 1; }
	status=0; for run in $(GATE_RUNS); do \
	  $(GATE_BENCH)/obj/lumbyn_gfp_tb +test=$$run +period_ns=0.9412 $(if $(GATE_DUTY),+gate_duty) \
	    > $(GATE_BENCH)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(GATE_BENCH)/$$run.log | tail -n 1); \
	  errors=$$(grep -cE '%Error|Assertion failed|^\[[0-9]+\] %Error' $(GATE_BENCH)/$$run.log); \
	  echo "$$run: $${verdict:-no verdict}, $$errors errors"; \
	  test "$$verdict" = "BENCH PASS" -a "$$errors" = 0 || status=1; \
	done; exit $$status

# The split counters against a plain 32-bit count through several wraps of
# the low half, which the testbench's runs never reach. COUNTER_RTL points at
# another copy of gfp_counters.sv for the fault run.
COUNTER_RTL ?= $(PROJECT_DIR)/rtl/gfp_counters.sv
COUNTER_DIR ?= $(BUILD_DIR)/counter_split

.PHONY: counter-check counter-check-fault
counter-check:
	mkdir -p $(COUNTER_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module counter_split_tb \
	  -Mdir $(COUNTER_DIR)/obj -o counter_split_tb $(PROJECT_DIR)/rtl/lumbyn_pkg.sv $(PROJECT_DIR)/sim/asap7_cells.v \
	  $(PROJECT_DIR)/rtl/clk_gate.sv $(PROJECT_DIR)/rtl/sync_cell.sv $(COUNTER_RTL) \
	  $(PROJECT_DIR)/tests/counter_split_tb.sv > $(COUNTER_DIR)/build.log 2>&1 || { tail -n 20 $(COUNTER_DIR)/build.log; exit 1; }
	$(COUNTER_DIR)/obj/counter_split_tb > $(COUNTER_DIR)/run.log 2>&1 || true
	grep -E 'COUNTER SPLIT (PASS|FAIL)|is [0-9a-f]+, expected' $(COUNTER_DIR)/run.log
	grep -q 'COUNTER SPLIT PASS' $(COUNTER_DIR)/run.log

# The same with the low half's full flag set one count early, which must fail
counter-check-fault:
	mkdir -p $(BUILD_DIR)/counter_fault
	sed "s/low == 16'hFFFE/low == 16'hFFFD/" $(PROJECT_DIR)/rtl/gfp_counters.sv > $(BUILD_DIR)/counter_fault/gfp_counters.sv
	! cmp -s $(PROJECT_DIR)/rtl/gfp_counters.sv $(BUILD_DIR)/counter_fault/gfp_counters.sv
	! $(MAKE) counter-check COUNTER_RTL=$(BUILD_DIR)/counter_fault/gfp_counters.sv COUNTER_DIR=$(BUILD_DIR)/counter_fault

# Continuous integration, the README's test command
.PHONY: ci ci-equivalence ci-early
ci-equivalence: ci-place
	$(MAKE) equivalence NETLIST=$(FLOW_RESULTS)/3_3_place_gp.v

ci-early: ci-place rel-src
	signoff run signoff/lumbyn_gfp.toml --early $(FLOW_RESULTS)/3_3_place_gp.def

ci: docs function resets-seeds gate-bench counter-check synth ci-place floorplan-check-fault \
  ci-equivalence ci-early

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

# Netlist checks of our own
CHECKS_DIR     ?= $(BUILD_DIR)/checks
PLACED_DB      ?= $(FLOW_RESULTS)/3_place.odb
PLACED_NETLIST := $(CHECKS_DIR)/placed.v
CHECK_NETLISTS ?= $(FLOW_NETLIST) $(PLACED_NETLIST)
ASAP7_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS      := $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7_$(vt).v) $(PROJECT_DIR)/sim/fakeram_256x64.v

# The kit models RVT only, so each Vt gets a renamed copy. Flip-flop and latch outputs get 20 ps,
# so that a register on a deeper clock branch never takes its neighbour's new value at one edge.
$(CHECKS_DIR)/cells/asap7_%.v:
	mkdir -p $(@D)
	cat $(ASAP7_MODELS)/asap7sc7p5t_*.v $(ASAP7_MODELS)/empty.v | \
	  sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^(\s*)buf \((QN?),/\1buf #0.02 (\2,/' > $@

$(PLACED_NETLIST): $(PLACED_DB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_BATCH) $(PROJECT_DIR)/flow/write_netlist.tcl > $@.log 2>&1

.PHONY: netlist-checks scan-check reset-check occ-check clock-report design-figures simulator
netlist-checks: scan-check reset-check occ-check design-figures

# A run without the simulator's make include would pass on an empty command.
simulator:
	$(if $(value netlist_sim),@true,$(error netlist_sim is not defined, see tools/sim.mk))

# Shift through every chain of the placed netlist
scan-check: $(PLACED_NETLIST) $(SIM_CELLS) simulator
	$(call netlist_sim,scan_shift_tb,$(SIM_CELLS) $< $(PROJECT_DIR)/tests/scan_shift_tb.sv,+scan_flops=$$(grep -cE '^\s*SDFH' $<))

# Control outputs known after reset, on the synthesized and the placed netlist
reset-check: $(CHECK_NETLISTS) $(SIM_CELLS) simulator
	for netlist in $(CHECK_NETLISTS); do \
	  echo "$$netlist"; \
	  $(call netlist_sim,reset_x_tb,$(SIM_CELLS) $$netlist $(PROJECT_DIR)/tests/reset_x_tb.sv,) || exit 1; \
	done

# Capture pulses of both OCCs for each count
occ-check: $(CHECK_NETLISTS) $(SIM_CELLS) simulator
	for netlist in $(CHECK_NETLISTS); do \
	  echo "$$netlist"; \
	  $(call netlist_sim,occ_pulse_tb,$(SIM_CELLS) $$netlist $(PROJECT_DIR)/tests/occ_pulse_tb.sv,) || exit 1; \
	done

# Each check on a bad input, which passes only if the testbench itself reports the failure
.PHONY: scan-check-fault reset-check-fault occ-check-fault
# The scan input of the first flip-flop in the netlist is left open.
scan-check-fault: $(PLACED_NETLIST) $(SIM_CELLS) simulator
	sed '0,/\.SI([^)]*)/s//.SI()/' $< > $(CHECKS_DIR)/placed_cut.v
	$(call netlist_sim,scan_shift_tb,$(SIM_CELLS) $(CHECKS_DIR)/placed_cut.v $(PROJECT_DIR)/tests/scan_shift_tb.sv, \
	  +scan_flops=$$(grep -cE '^\s*SDFH' $<)) | tee $(CHECKS_DIR)/scan_fault.log
	grep -q 'SCAN SHIFT FAIL' $(CHECKS_DIR)/scan_fault.log

reset-check-fault: $(FLOW_NETLIST) $(SIM_CELLS) simulator
	mkdir -p $(CHECKS_DIR)
	$(call netlist_sim,reset_x_tb,$(SIM_CELLS) $< $(PROJECT_DIR)/tests/reset_x_tb.sv,+never_reset=rst_ring_n) | \
	  tee $(CHECKS_DIR)/reset_fault.log
	grep -q 'RESET X FAIL' $(CHECKS_DIR)/reset_fault.log

occ-check-fault: $(FLOW_NETLIST) $(SIM_CELLS) simulator
	mkdir -p $(CHECKS_DIR)
	$(call netlist_sim,occ_pulse_tb,$(SIM_CELLS) $< $(PROJECT_DIR)/tests/occ_pulse_tb.sv,+miscount=1) | \
	  tee $(CHECKS_DIR)/occ_fault.log
	grep -q 'OCC PULSE FAIL' $(CHECKS_DIR)/occ_fault.log

# Insertion delay and skew of the fast trees in func and capture, at the slow and fast corners,
# from the routed database and its extracted parasitics, one corner to a session. Gated and
# ungated flip-flops and store clock pins get rows of their own, and the limits apply to all
# of them together.
CLOCK_DB     ?= $(ECO_RESULTS)/6_final.odb
CLOCK_REPORT ?= $(PROJECT_DIR)/runs/clock_tree.txt
CLOCK_LIBS_ss = $(SYNTH_LIBS)
CLOCK_LIBS_ff = $(subst _SS_,_FF_,$(SYNTH_LIBS))
CLOCK_SPEF_ss ?= $(ECO_RESULTS)/6_final.spef
CLOCK_SPEF_ff ?= $(ECO_RESULTS)/6_final.spef
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT      ?= 80

clock-report:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CLOCK_REPORT)
	status=0; \
	$(foreach mode,func capture,$(foreach corner,ss ff, \
	  CLOCK_LIBS="$(CLOCK_LIBS_$(corner))" CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF_$(corner)) \
	  CLOCK_MODE=$(mode) CLOCK_CORNER=$(corner) CLOCK_OUT=$(CLOCK_REPORT) PROJECT_DIR=$(PROJECT_DIR) \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/report/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$(mode)_$(corner).log 2>&1 \
	  || status=1;)) \
	test -s $(CLOCK_REPORT) || status=1; \
	cat $(CLOCK_REPORT); exit $$status

# Utilization, SLVT share and signal layers
FIGURES_DB ?= $(PLACED_DB)

design-figures:
	FIGURES_DB=$(FIGURES_DB) $(PNR_BATCH) $(PROJECT_DIR)/flow/report/design_figures.tcl

# The workload run of the testbench on the routed netlist, which measures the
# latency of the requirements' item 7 under full load (cells without delays)
FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v
LATENCY_SRC   ?= $(REL_SRC)

.PHONY: netlist-latency
netlist-latency: $(SIM_CELLS) simulator rel-src
	mkdir -p $(CHECKS_DIR)
	$(call netlist_sim,lumbyn_gfp_tb,$(SIM_CELLS) $(LATENCY_SRC)/rtl/lumbyn_pkg.sv $(FINAL_NETLIST) \
	  $(LATENCY_SRC)/model/gfp_model_pkg.sv $(LATENCY_SRC)/tb/lumbyn_gfp_tb.sv,+test=workload +period_ns=0.9412) \
	  | tee $(CHECKS_DIR)/netlist_latency.log
	grep -q '^BENCH PASS' $(CHECKS_DIR)/netlist_latency.log
	grep '^FIGURE latency_ps' $(CHECKS_DIR)/netlist_latency.log

# The whole level from a clean checkout: synthesis to GDS, our own checks, and
# the sign-off run. The feed points of the IR analysis are committed; a layout
# whose grid moved them stops here until they are written again.
.PHONY: signoff power-sources
FINAL_CHECKS := $(BUILD_DIR)/checks/final

power-sources: eco
	mkdir -p $(CHECKS_DIR)
	python3 $(PROJECT_DIR)/flow/report/power_sources.py $(FLOW_WORK)/results/final.def $(CHECKS_DIR)/power_sources.toml
	cmp $(CHECKS_DIR)/power_sources.toml $(PROJECT_DIR)/signoff/power_sources.toml

signoff: synth eco power-sources rel-src
	$(MAKE) netlist-checks PLACED_DB=$(ECO_RESULTS)/6_final.odb CHECKS_DIR=$(FINAL_CHECKS)
	$(MAKE) netlist-latency CHECKS_DIR=$(FINAL_CHECKS)
	$(MAKE) clock-report CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_REPORT=$(FINAL_CHECKS)/clock_tree.txt \
	  CHECKS_DIR=$(FINAL_CHECKS)
	$(MAKE) outline-compare CHECKS_DIR=$(FINAL_CHECKS)
	signoff run signoff/lumbyn_gfp.toml $(SIGNOFF_ARGS)

# Views for the slice integrator, from the final database
FINAL_RESULTS      := $(ECO_RESULTS)
FINAL_GDS          := $(FLOW_WORK)/results/final.gds
SIGNOFF_PARASITICS := $(BUILD_DIR)/signoff/lumbyn_gfp/parasitics
include $(PROJECT_DIR)/flow/handoff.mk

# Capture-mode exceptions on the final database at the slow corner
EXCEPTIONS_DB   ?= $(ECO_RESULTS)/6_final.odb
EXCEPTIONS_SPEF ?= $(ECO_RESULTS)/6_final.spef

.PHONY: exceptions
exceptions:
	mkdir -p $(CHECKS_DIR)
	TIMING_LIBS="$(SYNTH_LIBS)" TIMING_DB=$(EXCEPTIONS_DB) TIMING_SPEF=$(EXCEPTIONS_SPEF) \
	  TIMING_SDC=$(PROJECT_DIR)/constraints/capture.sdc TIMING_OUT=$(CHECKS_DIR)/exceptions_capture.txt \
	  $(PNR_BATCH) -threads 4 $(PROJECT_DIR)/flow/report/exceptions.tcl \
	  > $(CHECKS_DIR)/exceptions_capture.log 2>&1 || { cat $(CHECKS_DIR)/exceptions_capture.txt; exit 1; }
	cat $(CHECKS_DIR)/exceptions_capture.txt

# Drop map of each rail, from the layout and power table of the last sign-off run.
# It runs in OpenROAD, whose drop equals sign-off's on the same layout.
IR_RUN ?= $(BUILD_DIR)/signoff/lumbyn_gfp
IR_MAP ?= $(BUILD_DIR)/ir_map

.PHONY: ir-map
ir-map:
	mkdir -p $(IR_MAP)
	IR_DB=$(IR_RUN)/layout/final.odb IR_POWER=$(IR_RUN)/power/instances.tsv \
	  IR_SOURCES=$(PROJECT_DIR)/signoff/power_sources.toml IR_OUT=$(IR_MAP) \
	  openroad -exit -no_splash -threads 4 $(PROJECT_DIR)/flow/report/ir_map.tcl > $(IR_MAP)/ir_map.log 2>&1
	grep -E "Net  |Percentage drop" $(IR_MAP)/ir_map.log
	for rail in VDD VSS; do \
	  $(PYTHON_EXE) $(PROJECT_DIR)/flow/report/ir_picture.py $$rail $(IR_MAP)/$$rail.voltage.csv \
	    $(IR_MAP)/outline.csv $(PROJECT_DIR)/signoff/power_sources.toml \
	    $(PROJECT_DIR)/doc/images/ir_drop_$$(echo $$rail | tr A-Z a-z).png || exit 1; \
	done

# Drop of each rail with the bump lattice shifted, as other slices of the
# column and other places on the top see it. Every pair of IR_DX and IR_DY (um)
# is one case.
IR_OFFSETS ?= $(BUILD_DIR)/ir_offsets
IR_DX ?= 0 10 20 30
IR_DY ?= 0 10 20 30

.PHONY: ir-offsets
ir-offsets:
	mkdir -p $(IR_OFFSETS)
	python3 $(PROJECT_DIR)/flow/report/ir_offsets.py --def $(IR_RUN)/layout/final.def \
	  --db $(IR_RUN)/layout/final.odb --power $(IR_RUN)/power/instances.tsv \
	  --out $(IR_OFFSETS) --dx $(IR_DX) --dy $(IR_DY) --jobs 3 --threads 4

# Drop of each rail with every store at exactly the specification's 1.5 mW,
# in place of its own power plus 1.5 mW
IR_STORES ?= $(BUILD_DIR)/ir_stores

.PHONY: ir-stores
ir-stores:
	mkdir -p $(IR_STORES)
	IR_DB=$(IR_RUN)/layout/final.odb IR_POWER=$(IR_RUN)/power/instances.tsv \
	  IR_SOURCES=$(PROJECT_DIR)/signoff/power_sources.toml IR_OUT=$(IR_STORES) IR_STORE_MW=1.5 \
	  openroad -exit -no_splash -threads 4 $(PROJECT_DIR)/flow/report/ir_map.tcl > $(IR_STORES)/ir_map.log 2>&1
	grep -E "^ir_map: |Net  |Percentage drop" $(IR_STORES)/ir_map.log

# Power and static drop of each rail in scan shift and in one at-speed capture. The routed
# netlist is simulated in each mode, and its activity is taken to the layout and TT
# parasitics of the last sign-off run, with that run's port loads and store view.
TEST_POWER_NETLIST ?= $(FINAL_NETLIST)
TEST_POWER_DB      ?= $(IR_RUN)/layout/final.odb
TEST_POWER_SPEF    ?= $(IR_RUN)/parasitics/TT.spef
TEST_POWER_PORTS   ?= $(IR_RUN)/power/ports.sdc
TEST_POWER_STORE   ?= $(IR_RUN)/power/macro0.lib
TEST_POWER_OUT     ?= $(BUILD_DIR)/test_power
override TEST_POWER_OUT := $(abspath $(TEST_POWER_OUT))
TEST_POWER_LIBS     = $(filter-out %/fakeram_256x64.lib,$(subst _SS_,_TT_,$(SYNTH_LIBS))) $(TEST_POWER_STORE)

.PHONY: test-power
test-power: $(SIM_CELLS) simulator
	for mode in shift capture; do \
	  mkdir -p $(TEST_POWER_OUT)/$$mode && cd $(TEST_POWER_OUT)/$$mode && rm -f passed && { \
	  $(call netlist_sim,scan_power_tb,$(SIM_CELLS) $(TEST_POWER_NETLIST) $(PROJECT_DIR)/tests/scan_power_tb.sv, \
	    +mode=$$mode +activity=activity.vcd) > sim.log 2>&1 && \
	  POWER_LIBS="$(TEST_POWER_LIBS)" POWER_DB=$(TEST_POWER_DB) POWER_SPEF=$(TEST_POWER_SPEF) \
	    POWER_PORTS=$(TEST_POWER_PORTS) POWER_ACTIVITY=activity.vcd POWER_SCOPE=scan_power_tb/dut \
	    POWER_GROUP_SDC=$(PROJECT_DIR)/constraints/func.sdc POWER_TABLE=instances.tsv \
	    openroad -exit -no_splash -threads 4 $(PROJECT_DIR)/flow/report/test_power.tcl > power.log 2>&1 && \
	  IR_DB=$(TEST_POWER_DB) IR_POWER=instances.tsv IR_SOURCES=$(PROJECT_DIR)/signoff/power_sources.toml IR_OUT=ir \
	    openroad -exit -no_splash -threads 4 $(PROJECT_DIR)/flow/report/ir_map.tcl > ir.log 2>&1 && \
	  touch passed; } & \
	done; wait
	for mode in shift capture; do \
	  echo "$$mode"; \
	  ( cd $(TEST_POWER_OUT)/$$mode || exit 1; \
	    grep -h WINDOW sim.log; grep -h 'test_power:' power.log; grep -hE 'Net  |Percentage drop' ir.log; \
	    test -f passed || { tail -n 3 sim.log power.log ir.log; exit 1; } ) || exit 1; \
	done

# Sign-off power by unit and class, from the instance table of a sign-off run
POWER_RUN   ?= $(BUILD_DIR)/signoff/lumbyn_gfp
POWER_UNITS ?= $(CHECKS_DIR)/power_units.txt

.PHONY: power-units power-units-fault
power-units:
	mkdir -p $(dir $(POWER_UNITS))
	python3 $(PROJECT_DIR)/flow/report/power_units.py $(POWER_RUN) $(PROJECT_DIR)/signoff/lumbyn_gfp.limits.toml $(POWER_UNITS)

# The same on a copy of the run whose instance table has one store's power
# doubled, which must fail
power-units-fault:
	rm -rf $(CHECKS_DIR)/power_fault && mkdir -p $(CHECKS_DIR)/power_fault/power $(CHECKS_DIR)/power_fault/layout
	cp $(POWER_RUN)/report.json $(CHECKS_DIR)/power_fault/
	ln -s $(POWER_RUN)/layout/final.v $(CHECKS_DIR)/power_fault/layout/final.v
	awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^fakeram/ {for (i = 3; i <= 6; i++) $$i = 2 * $$i; done = 1} 1' \
	  $(POWER_RUN)/power/instances.tsv > $(CHECKS_DIR)/power_fault/power/instances.tsv
	! python3 $(PROJECT_DIR)/flow/report/power_units.py $(CHECKS_DIR)/power_fault \
	  $(PROJECT_DIR)/signoff/lumbyn_gfp.limits.toml $(CHECKS_DIR)/power_fault/units.txt \
	  > $(CHECKS_DIR)/power_fault/units.log 2>&1
	grep 'power_units: FAIL' $(CHECKS_DIR)/power_fault/units.log

# Placed cells coloured by unit, for the README
UNIT_DB  ?= $(ECO_RESULTS)/6_final.odb
UNIT_DIR ?= $(BUILD_DIR)/unit_picture
UNIT_PNG ?= $(PROJECT_DIR)/doc/images/placement_units.png

.PHONY: unit-picture
unit-picture:
	mkdir -p $(UNIT_DIR)
	UNIT_DB=$(UNIT_DB) UNIT_CSV=$(UNIT_DIR)/cells.csv $(PNR_BATCH) $(PROJECT_DIR)/flow/report/unit_picture.tcl \
	  > $(UNIT_DIR)/unit_picture.log 2>&1 || { tail -n 20 $(UNIT_DIR)/unit_picture.log; exit 1; }
	grep '^unit_picture:' $(UNIT_DIR)/unit_picture.log
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/report/unit_picture.py $(UNIT_DIR)/cells.csv $(UNIT_PNG)

# Outline, pin order, ring pairs, store rows and bump lattice against the final DEF of release 1.2
OUTLINE_RELEASE ?= $(PROJECT_DIR)/tests/cases/release_1_2_outline.def
OUTLINE_DEF     ?= $(FLOW_WORK)/results/final.def
OUTLINE_SWAP    ?= cli_rx_block[3] cli_rx_block[4]

.PHONY: outline-compare outline-compare-fault
outline-compare:
	mkdir -p $(CHECKS_DIR)
	status=0; $(PYTHON_EXE) $(PROJECT_DIR)/flow/report/outline_compare.py $(OUTLINE_RELEASE) $(OUTLINE_DEF) \
	  > $(CHECKS_DIR)/outline_compare.txt || status=1; cat $(CHECKS_DIR)/outline_compare.txt; exit $$status

# The comparison on a bad input, the places of the two OUTLINE_SWAP pins exchanged
outline-compare-fault:
	mkdir -p $(CHECKS_DIR)
	awk -v first='$(word 1,$(OUTLINE_SWAP))' -v second='$(word 2,$(OUTLINE_SWAP))' ' \
	  /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { pin = $$2 } \
	  pins && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") { \
	    if (NR == FNR) { place[pin] = $$0; next } \
	    if (pin == first) $$0 = place[second]; else if (pin == second) $$0 = place[first] } \
	  NR != FNR { print }' $(OUTLINE_DEF) $(OUTLINE_DEF) > $(CHECKS_DIR)/outline_swapped.def
	! cmp -s $(OUTLINE_DEF) $(CHECKS_DIR)/outline_swapped.def
	! $(PYTHON_EXE) $(PROJECT_DIR)/flow/report/outline_compare.py $(OUTLINE_RELEASE) $(CHECKS_DIR)/outline_swapped.def \
	  > $(CHECKS_DIR)/outline_fault.txt
	grep '^FAIL' $(CHECKS_DIR)/outline_fault.txt

# Layout picture of the final DEF, for the README
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(FLOW_WORK)/results/final.def \
	  PICTURE_RESOLUTION=0.3 PICTURE_PNG=$(PROJECT_DIR)/doc/images/routed.png \
	  openroad -no_splash -exit $(PROJECT_DIR)/flow/report/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	file $(PROJECT_DIR)/doc/images/routed.png
