# Release 2.2: a frame starts only with its end or a second entry in its
# egress FIFO (START_ENTRIES), made on the final database of release 2.1.
#
# The changed RTL, testbench and model are patches in eco/start, applied after
# those of eco/lf to a copy of rtl/, tb/, model/, sim/, tests/ and design.json
# in build/start/src. The copy is rewritten only when its content changes.
START_DIR     := $(BUILD_DIR)/start
START_SRC     := $(START_DIR)/src
START_SYNTH   := $(START_DIR)/synth
START_PATCHES := $(LF_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/eco/start/*.patch))

.PHONY: start-src start-synth start-resets-seeds
start-src:
	rm -rf $(START_DIR)/src.new
	mkdir -p $(START_DIR)/src.new
	cp -r $(addprefix $(PROJECT_DIR)/,rtl tb model sim tests design.json) $(START_DIR)/src.new/
	for patch in $(START_PATCHES); do \
	  patch -d $(START_DIR)/src.new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	if diff -r -q $(START_DIR)/src.new $(START_SRC) > /dev/null 2>&1; then rm -rf $(START_DIR)/src.new; \
	else rm -rf $(START_SRC) && mv $(START_DIR)/src.new $(START_SRC); fi
	python3 $(PROJECT_DIR)/eco/design_json.py $(START_SRC)/design.json build/start/src/ $(START_DIR)/design.json

# The patched RTL, synthesized as the release's RTL is
start-synth: start-src
	$(MAKE) synth RTL_DIR=$(START_SRC)/rtl SYNTH_DIR=$(START_SYNTH)

# The bench's resets run from traffic seeds 1 to 8 on release 2.2's RTL,
# testbench and model
start-resets-seeds: start-src
	$(MAKE) resets-seeds SEEDS_SRC=$(START_SRC) SEEDS_OUT=$(START_DIR)/resets_seeds

# Metal-only change on release 2.1's final database (make start-eco), with
# release 2.1's routing, splice and load steps
# 1. start_map.tcl connects the spare cells and lists the changed nets.
# 2. lf_route.tcl routes those nets alone, every other net held as fixed
#    shapes, on the layers START_LAYERS.
# 3. lf_splice.py takes their routing into the mapped DEF.
# 4. The flow's finishing steps take it to the final DEF and GDS.
# Each step is redone when the content of its inputs changes.
START_RESULTS := $(FLOW_WORK)/results/asap7/lumbyn_gfp/start
START_LAYERS  ?= M2-M4
START_THREADS := 8
START_INPUTS  := $(LF_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/config.mk \
  $(addprefix $(PROJECT_DIR)/flow/,start_map.tcl lf_route.tcl lf_splice.py lf_load.tcl final.tcl final_report.tcl \
  report/stage_timing.tcl)

.PHONY: start-eco start-eco-stage
start-eco: lf-eco
	$(MAKE) start-eco-stage

start-eco-stage:
	mkdir -p $(START_RESULTS)
	{ md5sum $(START_INPUTS); echo "layers $(START_LAYERS)"; } > $(START_RESULTS)/inputs.md5.new
	if ! cmp -s $(START_RESULTS)/inputs.md5.new $(START_RESULTS)/inputs.md5 || [ ! -f $(START_RESULTS)/6_final.gds ]; then \
	  rm -f $(START_RESULTS)/inputs.md5 $(START_RESULTS)/5_* $(START_RESULTS)/6_* && \
	  START_START_DB=$(LF_RESULTS)/6_final.odb START_CHANGED_NETS=$(START_RESULTS)/changed_nets.txt \
	  START_MAP_REPORT=$(START_RESULTS)/map_count.txt START_MAPPED_DB=$(START_RESULTS)/5_3_start_mapped.odb \
	  START_MAPPED_DEF=$(START_RESULTS)/5_3_start_mapped.def \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/start_map.tcl > $(START_RESULTS)/5_3_start_map.log 2>&1 && \
	  LF_LEFS="$(LF_LEFS)" LF_MAPPED_DEF=$(START_RESULTS)/5_3_start_mapped.def LF_CHANGED_NETS=$(START_RESULTS)/changed_nets.txt \
	  LF_LAYERS=$(START_LAYERS) LF_ROUTE_DRC=$(START_RESULTS)/5_4_start_route_drc.rpt \
	  LF_ROUTED_SCRATCH=$(START_RESULTS)/5_4_start_scratch.def \
	  $(PNR_BATCH) -threads $(START_THREADS) $(PROJECT_DIR)/flow/lf_route.tcl > $(START_RESULTS)/5_4_start_route.log 2>&1 && \
	  python3 $(PROJECT_DIR)/flow/lf_splice.py $(START_RESULTS)/5_3_start_mapped.def $(START_RESULTS)/5_4_start_scratch.def \
	    $(START_RESULTS)/changed_nets.txt $(START_RESULTS)/5_route.def && \
	  LF_LEFS="$(LF_LEFS)" LF_ROUTED_DEF=$(START_RESULTS)/5_route.def LF_ROUTED_DB=$(START_RESULTS)/5_route.odb \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/lf_load.tcl > $(START_RESULTS)/5_5_start_load.log 2>&1 && \
	  cp $(LF_RESULTS)/6_final.sdc $(START_RESULTS)/5_route.sdc && \
	  $(FLOW) FLOW_VARIANT=start do-finish do-gds && \
	  mv $(START_RESULTS)/inputs.md5.new $(START_RESULTS)/inputs.md5; \
	else rm $(START_RESULTS)/inputs.md5.new; fi
	grep -q "Number of violations = 0" $(START_RESULTS)/5_4_start_route.log
	test ! -s $(START_RESULTS)/5_4_start_route_drc.rpt
	cp $(START_RESULTS)/6_final.def $(FLOW_WORK)/results/start_final.def
	$(GDS_STABLE) $(START_RESULTS)/6_final.gds $(FLOW_WORK)/results/start_final.gds

# The mapping alone, for static timing before routing
.PHONY: start-map
start-map:
	mkdir -p $(START_DIR)/map
	START_START_DB=$(LF_RESULTS)/6_final.odb START_CHANGED_NETS=$(START_DIR)/map/changed_nets.txt \
	  START_MAP_REPORT=$(START_DIR)/map/map_count.txt START_MAPPED_DB=$(START_DIR)/map/mapped.odb \
	  START_MAPPED_DEF=$(START_DIR)/map/mapped.def \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/start_map.tcl > $(START_DIR)/map/map.log 2>&1 || { tail -n 20 $(START_DIR)/map/map.log; exit 1; }
	cat $(START_DIR)/map/map_count.txt

# Static timing of the mapped change and of release 2.1 at the slow corner
# in func and capture, wires estimated from placement alike
START_NEW_CELLS = $$(awk '/^spare_/ {print $$1}' $(START_DIR)/map/map_count.txt)
START_SELECT    := _081997_ _074381_ _074384_ _074387_

.PHONY: start-map-timing
start-map-timing:
	for mode in func capture; do \
	  for stage in release_2_1:$(LF_RESULTS)/6_final.odb mapped:$(START_DIR)/map/mapped.odb; do \
	    TIMING_LIBS="$(SYNTH_LIBS)" TIMING_DB=$${stage#*:} TIMING_MODE=$$mode \
	    TIMING_THROUGH="$(START_NEW_CELLS) $(START_SELECT)" TIMING_WORST_THROUGH=_081997_/Y \
	    TIMING_OUT=$(START_DIR)/map/timing_$${stage%%:*}_$$mode.txt PROJECT_DIR=$(PROJECT_DIR) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_BATCH) -threads 4 $(PROJECT_DIR)/flow/report/mapped_timing.tcl \
	      > $(START_DIR)/map/timing_$${stage%%:*}_$$mode.log 2>&1 & \
	  done; \
	done; wait
	for file in $(START_DIR)/map/timing_*.txt; do echo "== $$file"; cat $$file; done

# Release 2.2's GDS against release 2.1's, layer by layer. The flag and
# comparison nets that gain a load had wires up to M7 in release 2.1.
START_GDS_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
START_CHECKS     := $(BUILD_DIR)/checks/start

.PHONY: start-gds-compare
start-gds-compare:
	mkdir -p $(START_CHECKS)
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/report/gds_layers.py $(FLOW_WORK)/results/lf_final.gds \
	  $(FLOW_WORK)/results/start_final.gds --allow $(START_GDS_LAYERS) --out $(START_CHECKS)/gds_layers.txt

# The comparison nets of release 2.1 that the gate reads, and the gate's
# output in release 2.2, each proved by SAT against the registers
START_NETLIST := $(START_RESULTS)/6_final.v

.PHONY: start-nets start-nets-fault
start-nets:
	mkdir -p $(START_CHECKS)
	python3 $(PROJECT_DIR)/flow/report/net_proof.py $(LF_NETLIST) $(PROJECT_DIR)/flow/start_nets.txt release_2_1 \
	  $(START_CHECKS)/nets_2_1
	python3 $(PROJECT_DIR)/flow/report/net_proof.py $(START_NETLIST) $(PROJECT_DIR)/flow/start_nets.txt release_2_2 \
	  $(START_CHECKS)/nets_2_2

# Client 0's comparison of bits 0 and 1 claimed as an OR of the two bit
# matches (a SAT counterexample), and client 1's gate claimed on client 2's
# output (leaves outside the claim), must both fail
start-nets-fault:
	mkdir -p $(START_CHECKS)
	sed -e '/^equal0_01:/s/) & !(/) | !(/' -e 's/^start_valid1: start_valid1/start_valid1: start_valid2/' \
	  $(PROJECT_DIR)/flow/start_nets.txt > $(START_CHECKS)/nets_fault.txt
	! python3 $(PROJECT_DIR)/flow/report/net_proof.py $(LF_NETLIST) $(START_CHECKS)/nets_fault.txt release_2_1 \
	  $(START_CHECKS)/nets_fault_2_1 > $(START_CHECKS)/nets_fault_2_1.txt
	! python3 $(PROJECT_DIR)/flow/report/net_proof.py $(START_NETLIST) $(START_CHECKS)/nets_fault.txt release_2_2 \
	  $(START_CHECKS)/nets_fault_2_2 > $(START_CHECKS)/nets_fault_2_2.txt
	grep -q '^FAIL equal0_01: _019625_, 5 cells, leaves 4$$' $(START_CHECKS)/nets_fault_2_1.txt
	grep -q '^FAIL start_valid1: start_valid2' $(START_CHECKS)/nets_fault_2_2.txt
	grep -h '^FAIL' $(START_CHECKS)/nets_fault_2_1.txt $(START_CHECKS)/nets_fault_2_2.txt

# Our own checks of the change, on release 2.2's final database and netlist:
# the scan flush and the four-state start of the TX pins as for release 2.1,
# the layer comparison and the nets, latency, clocks, figures and hold list
START_DB   := $(START_RESULTS)/6_final.odb
START_SPEF := $(START_RESULTS)/6_final.spef

.PHONY: start-checks
start-checks: start-src
	$(MAKE) start-nets
	$(MAKE) lf-scan-check LF_NETLIST=$(START_NETLIST)
	$(MAKE) lf-reset-check LF_SYNTH=$(START_SYNTH) LF_NETLIST=$(START_NETLIST) \
	  LF_RTL_FILES="$(START_SRC)/rtl/lumbyn_pkg.sv $(filter-out $(START_SRC)/rtl/lumbyn_pkg.sv,$(wildcard $(START_SRC)/rtl/*.sv)) \
	  $(PROJECT_DIR)/sim/fakeram_256x64.v $(PROJECT_DIR)/sim/asap7_cells.v"
	$(MAKE) start-gds-compare
	$(MAKE) reset-check occ-check CHECK_NETLISTS="$(START_SYNTH)/lumbyn_gfp.v $(START_NETLIST)"
	$(MAKE) netlist-latency FINAL_NETLIST=$(START_NETLIST) LATENCY_SRC=$(START_SRC) CHECKS_DIR=$(START_CHECKS)
	$(MAKE) clock-report CLOCK_DB=$(START_DB) CLOCK_SPEF_ss=$(START_SPEF) CLOCK_SPEF_ff=$(START_SPEF) \
	  CLOCK_REPORT=$(START_CHECKS)/clock_tree.txt CHECKS_DIR=$(START_CHECKS)
	$(MAKE) design-figures FIGURES_DB=$(START_DB)
	$(MAKE) hold-list HOLD_DB=$(START_DB) HOLD_SPEF=$(START_SPEF) HOLD_REPORT=$(START_CHECKS)/hold_list

# After release 2.2's sign-off run: the ring ports with its parasitics, and
# the capture-mode exceptions classed on its final database
START_RING_SPEF ?= $(BUILD_DIR)/signoff/lumbyn_gfp_start/parasitics/SS.spef

.PHONY: start-studies
start-studies:
	$(MAKE) ring-ports RING_DB=$(START_DB) RING_SPEF=$(START_RING_SPEF) \
	  RING_OUT=$(START_CHECKS)/ring_ports.txt CHECKS_DIR=$(START_CHECKS)
	$(MAKE) exceptions EXCEPTIONS_DB=$(START_DB) EXCEPTIONS_SPEF=$(START_SPEF) CHECKS_DIR=$(START_CHECKS)

# Lost reader slots under the interface's bound on one client's line words,
# in a cycle model of one store's port (runs/r26_port_search.txt)
.PHONY: port-search
port-search:
	mkdir -p $(START_CHECKS)
	python3 $(PROJECT_DIR)/flow/report/port_search.py 22 > $(START_CHECKS)/port_search.txt
	cat $(START_CHECKS)/port_search.txt
