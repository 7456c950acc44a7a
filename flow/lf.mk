# Release 2.1: Local Fault in place of idle blocks, as a metal-only change on
# the routed database of release 2.0 with its spare cells.
#
# The changed RTL, testbench and model are patches in eco/lf, applied to a copy
# of rtl/, tb/, model/, sim/, tests/ and design.json in build/lf/src. The copy
# is rewritten only when its content changes.
LF_DIR     := $(BUILD_DIR)/lf
LF_SRC     := $(LF_DIR)/src
LF_SYNTH   := $(LF_DIR)/synth
LF_PATCHES := $(sort $(wildcard $(PROJECT_DIR)/eco/lf/*.patch))

.PHONY: lf-src lf-synth
lf-src:
	rm -rf $(LF_DIR)/src.new
	mkdir -p $(LF_DIR)/src.new
	cp -r $(addprefix $(PROJECT_DIR)/,rtl tb model sim tests design.json) $(LF_DIR)/src.new/
	for patch in $(LF_PATCHES); do \
	  patch -d $(LF_DIR)/src.new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	if diff -r -q $(LF_DIR)/src.new $(LF_SRC) > /dev/null 2>&1; then rm -rf $(LF_DIR)/src.new; \
	else rm -rf $(LF_SRC) && mv $(LF_DIR)/src.new $(LF_SRC); fi
	python3 $(PROJECT_DIR)/eco/design_json.py $(LF_SRC)/design.json build/lf/src/ $(LF_DIR)/design.json

# The patched RTL, synthesized as the release's RTL is
lf-synth: lf-src
	$(MAKE) synth RTL_DIR=$(LF_SRC)/rtl SYNTH_DIR=$(LF_SYNTH)

# Metal-only change on release 2.0's final database (make lf-eco)
# 1. lf_map.tcl connects the spare cells and lists the changed nets.
# 2. lf_route.tcl routes those nets alone in a scratch session, every other
#    net held as fixed shapes, on the layers LF_LAYERS.
# 3. lf_splice.py takes their routing into the mapped DEF.
# 4. The flow's finishing steps take it to the final DEF and GDS.
# Each step is redone when the content of its inputs changes.
LF_RESULTS := $(FLOW_WORK)/results/asap7/lumbyn_gfp/lf
LF_LAYERS  ?= M2-M4
LF_THREADS := 8
LF_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef)
LF_INPUTS  := $(ECO_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/config.mk \
  $(addprefix $(PROJECT_DIR)/flow/,lf_map.tcl lf_route.tcl lf_splice.py lf_load.tcl final.tcl final_report.tcl \
  report/stage_timing.tcl)

.PHONY: lf-eco lf-eco-stage
lf-eco: eco
	$(MAKE) lf-eco-stage

lf-eco-stage:
	mkdir -p $(LF_RESULTS)
	{ md5sum $(LF_INPUTS); echo "layers $(LF_LAYERS)"; } > $(LF_RESULTS)/inputs.md5.new
	if ! cmp -s $(LF_RESULTS)/inputs.md5.new $(LF_RESULTS)/inputs.md5 || [ ! -f $(LF_RESULTS)/6_final.gds ]; then \
	  rm -f $(LF_RESULTS)/inputs.md5 $(LF_RESULTS)/5_* $(LF_RESULTS)/6_* && \
	  LF_START_DB=$(ECO_RESULTS)/6_final.odb LF_CHANGED_NETS=$(LF_RESULTS)/changed_nets.txt \
	  LF_MAP_REPORT=$(LF_RESULTS)/map_count.txt LF_MAPPED_DB=$(LF_RESULTS)/5_3_lf_mapped.odb \
	  LF_MAPPED_DEF=$(LF_RESULTS)/5_3_lf_mapped.def \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/lf_map.tcl > $(LF_RESULTS)/5_3_lf_map.log 2>&1 && \
	  LF_LEFS="$(LF_LEFS)" LF_MAPPED_DEF=$(LF_RESULTS)/5_3_lf_mapped.def LF_CHANGED_NETS=$(LF_RESULTS)/changed_nets.txt \
	  LF_LAYERS=$(LF_LAYERS) LF_ROUTE_DRC=$(LF_RESULTS)/5_4_lf_route_drc.rpt LF_ROUTED_SCRATCH=$(LF_RESULTS)/5_4_lf_scratch.def \
	  $(PNR_BATCH) -threads $(LF_THREADS) $(PROJECT_DIR)/flow/lf_route.tcl > $(LF_RESULTS)/5_4_lf_route.log 2>&1 && \
	  python3 $(PROJECT_DIR)/flow/lf_splice.py $(LF_RESULTS)/5_3_lf_mapped.def $(LF_RESULTS)/5_4_lf_scratch.def \
	    $(LF_RESULTS)/changed_nets.txt $(LF_RESULTS)/5_route.def && \
	  LF_LEFS="$(LF_LEFS)" LF_ROUTED_DEF=$(LF_RESULTS)/5_route.def LF_ROUTED_DB=$(LF_RESULTS)/5_route.odb \
	  $(PNR_BATCH) $(PROJECT_DIR)/flow/lf_load.tcl > $(LF_RESULTS)/5_5_lf_load.log 2>&1 && \
	  cp $(ECO_RESULTS)/6_final.sdc $(LF_RESULTS)/5_route.sdc && \
	  $(FLOW) FLOW_VARIANT=lf do-finish do-gds && \
	  mv $(LF_RESULTS)/inputs.md5.new $(LF_RESULTS)/inputs.md5; \
	else rm $(LF_RESULTS)/inputs.md5.new; fi
	grep -q "Number of violations = 0" $(LF_RESULTS)/5_4_lf_route.log
	test ! -s $(LF_RESULTS)/5_4_lf_route_drc.rpt
	cp $(LF_RESULTS)/6_final.def $(FLOW_WORK)/results/lf_final.def
	$(GDS_STABLE) $(LF_RESULTS)/6_final.gds $(FLOW_WORK)/results/lf_final.gds

# Release 2.1's GDS against release 2.0's, layer by layer: only the layers of
# the change may differ, and the base layers, the placed cells and the cell
# definitions must be identical
LF_GDS_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6
LF_CHECKS     := $(BUILD_DIR)/checks/lf

.PHONY: lf-gds-compare lf-gds-compare-fault
lf-gds-compare:
	mkdir -p $(LF_CHECKS)
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/report/gds_layers.py $(FLOW_WORK)/results/final.gds \
	  $(FLOW_WORK)/results/lf_final.gds --allow $(LF_GDS_LAYERS) --out $(LF_CHECKS)/gds_layers.txt

# The same against a copy of release 2.0's GDS with one inverter moved by a
# placement site, which must fail on the base layers and name the cell
lf-gds-compare-fault:
	mkdir -p $(LF_CHECKS)
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/report/gds_edit.py $(FLOW_WORK)/results/final.gds \
	  $(LF_CHECKS)/moved_cell.gds --move _070406_ 0.054 0
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/report/gds_layers.py $(FLOW_WORK)/results/final.gds \
	  $(LF_CHECKS)/moved_cell.gds --allow $(LF_GDS_LAYERS) --out $(LF_CHECKS)/gds_layers_fault.txt; \
	  test $$? -eq 1
	grep -q '^FAIL instance _070406_ (INVx1_ASAP7_75t_R) moved from (108.054, 83.16) N to (108.108, 83.16) N$$' \
	  $(LF_CHECKS)/gds_layers_fault.txt
	grep -q '^FAIL layer GATE 7/0 changed' $(LF_CHECKS)/gds_layers_fault.txt
	grep '^GDS layers FAIL' $(LF_CHECKS)/gds_layers_fault.txt

# Netlist checks of the change: the scan flush with the spare pairs, whose
# flip-flops are plain DFFHQNx1 behind an AO22, and the four-state start of
# the TX pins on the patched RTL, its synthesized netlist and the routed one
LF_NETLIST     := $(LF_RESULTS)/6_final.v
LF_SPARE_FLOPS = $$(grep -cE '^\s*DFFHQNx1_\S+ spare_[0-9]+_dff \(\.CLK\(clknet_' $(1))
LF_RTL_FILES    = $(LF_SRC)/rtl/lumbyn_pkg.sv $(filter-out $(LF_SRC)/rtl/lumbyn_pkg.sv,$(wildcard $(LF_SRC)/rtl/*.sv)) \
  $(PROJECT_DIR)/sim/fakeram_256x64.v $(PROJECT_DIR)/sim/asap7_cells.v

.PHONY: lf-scan-check lf-scan-check-fault lf-reset-check lf-reset-check-fault
lf-scan-check: $(SIM_CELLS) simulator
	$(call netlist_sim,scan_shift_tb,$(SIM_CELLS) $(LF_NETLIST) $(PROJECT_DIR)/tests/scan_shift_tb.sv,\
	  +scan_flops=$$(( $$(grep -cE '^\s*SDFH' $(LF_NETLIST)) + $(call LF_SPARE_FLOPS,$(LF_NETLIST)) )))

# A pair stitched wrongly: the second stage's D on the first stage's D net, so
# that it copies the first stage instead of taking its QN and the chain is one
# flip-flop short
lf-scan-check-fault: $(SIM_CELLS) simulator
	mkdir -p $(LF_CHECKS)
	sed 's/\.D(lf_sync0_meta)/.D(lf_sync0_d)/' $(LF_NETLIST) > $(LF_CHECKS)/scan_fault.v
	test "$$(grep -c '\.D(lf_sync0_d)' $(LF_CHECKS)/scan_fault.v)" = 2
	if $(call netlist_sim,scan_shift_tb,$(SIM_CELLS) $(LF_CHECKS)/scan_fault.v $(PROJECT_DIR)/tests/scan_shift_tb.sv,\
	  +scan_flops=$$(( $$(grep -cE '^\s*SDFH' $(LF_NETLIST)) + $(call LF_SPARE_FLOPS,$(LF_NETLIST)) ))) \
	  > $(LF_CHECKS)/scan_fault.log 2>&1; then cat $(LF_CHECKS)/scan_fault.log; exit 1; fi
	grep -E 'the chains hold [0-9]+ flip-flops, not [0-9]+' $(LF_CHECKS)/scan_fault.log

lf-reset-check: lf-src $(SIM_CELLS) simulator
	for netlist in $(LF_SYNTH)/lumbyn_gfp.v $(LF_NETLIST); do \
	  echo "$$netlist"; \
	  $(call netlist_sim,lf_reset_x_tb,$(SIM_CELLS) $$netlist $(PROJECT_DIR)/tests/lf_reset_x_tb.sv,) || exit 1; \
	  for seed in 1 2 3; do \
	    echo "$$netlist +core_stopped, registers from power-up values, seed $$seed"; \
	    $(call netlist_sim_powerup,lf_reset_x_tb,$(SIM_CELLS) $$netlist $(PROJECT_DIR)/tests/lf_reset_x_tb.sv,+core_stopped,$$seed) \
	      || exit 1; \
	  done; \
	done
	for mode in "" +core_stopped; do \
	  echo "RTL $$mode"; \
	  $(call netlist_sim,lf_reset_x_tb,$(LF_RTL_FILES) $(PROJECT_DIR)/tests/lf_reset_x_tb.sv,$$mode) || exit 1; \
	done

# Both netlists with clk_core stopped and every register unknown, a listed
# miss: every TX bit reads X. The egress crossing FIFOs' read side waits on
# core-side registers that stay X without clk_core edges, and its gates read
# the OR of the two waiting states as X, although either value of the core
# side keeps the FIFO clearing and its output invalid. Release 2.0's netlists
# give the same.
.PHONY: lf-reset-check-stopped-x
lf-reset-check-stopped-x: lf-src $(SIM_CELLS) simulator
	status=0; \
	for netlist in $(LF_SYNTH)/lumbyn_gfp.v $(LF_NETLIST); do \
	  echo "$$netlist +core_stopped"; \
	  $(call netlist_sim,lf_reset_x_tb,$(SIM_CELLS) $$netlist $(PROJECT_DIR)/tests/lf_reset_x_tb.sv,+core_stopped) \
	    || status=1; \
	done; \
	exit $$status

# Release 2.0's routed netlist sends idle blocks, which must fail
lf-reset-check-fault: $(SIM_CELLS) simulator
	mkdir -p $(LF_CHECKS)
	if $(call netlist_sim,lf_reset_x_tb,$(SIM_CELLS) $(ECO_RESULTS)/6_final.v $(PROJECT_DIR)/tests/lf_reset_x_tb.sv,) \
	  > $(LF_CHECKS)/reset_fault.log 2>&1; then cat $(LF_CHECKS)/reset_fault.log; exit 1; fi
	grep -E 'is not Local Fault' $(LF_CHECKS)/reset_fault.log | head -n 1

# Our own checks of the change, on release 2.1's final database and netlist
LF_DB   := $(LF_RESULTS)/6_final.odb
LF_SPEF := $(LF_RESULTS)/6_final.spef

.PHONY: lf-checks
lf-checks:
	$(MAKE) lf-scan-check
	$(MAKE) lf-reset-check
	$(MAKE) lf-gds-compare
	$(MAKE) reset-check occ-check CHECK_NETLISTS="$(LF_SYNTH)/lumbyn_gfp.v $(LF_NETLIST)"
	$(MAKE) netlist-latency FINAL_NETLIST=$(LF_NETLIST) LATENCY_SRC=$(LF_SRC) CHECKS_DIR=$(LF_CHECKS)
	$(MAKE) clock-report CLOCK_DB=$(LF_DB) CLOCK_SPEF_ss=$(LF_SPEF) CLOCK_SPEF_ff=$(LF_SPEF) \
	  CLOCK_REPORT=$(LF_CHECKS)/clock_tree.txt CHECKS_DIR=$(LF_CHECKS)
	$(MAKE) design-figures FIGURES_DB=$(LF_DB)
	$(MAKE) hold-list HOLD_DB=$(LF_DB) HOLD_SPEF=$(LF_SPEF) HOLD_REPORT=$(LF_CHECKS)/hold_list

# After release 2.1's sign-off run: the ring ports with its parasitics, and
# the capture-mode exceptions classed on its final database
.PHONY: lf-studies
lf-studies:
	$(MAKE) ring-ports RING_DB=$(LF_DB) RING_SPEF=$(BUILD_DIR)/signoff/lumbyn_gfp_lf/parasitics/SS.spef \
	  RING_OUT=$(LF_CHECKS)/ring_ports.txt CHECKS_DIR=$(LF_CHECKS)
	$(MAKE) exceptions EXCEPTIONS_DB=$(LF_DB) EXCEPTIONS_SPEF=$(LF_SPEF) CHECKS_DIR=$(LF_CHECKS)
