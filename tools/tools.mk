# Synthesis (gatesyn) and equivalence (eqcheck) command lines, included by the Makefile

TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= $(TOOLS_ROOT)/rtl
SYNTH_DIR ?= $(TOOLS_ROOT)/build/synth
EQCHECK_DIR ?= $(if $(EQUIVALENCE_DIR),$(EQUIVALENCE_DIR),$(TOOLS_ROOT)/build/eqcheck)
SYNTH_THREADS := 4

# Slow-corner Liberty in three flavours, the SRAM last because it is in ns and pF
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# Synthesis reads a snapshot of rtl/ in SYNTH_DIR, package first, so that a later reference for
# the layout's netlist comes from exactly the synthesized text, however rtl/ has moved on.
SYNTH_RTL := $(SYNTH_DIR)/rtl
SYNTH_SOURCES = $(SYNTH_RTL)/lumbyn_pkg.sv $(filter-out $(SYNTH_RTL)/lumbyn_pkg.sv,$(sort $(wildcard $(SYNTH_RTL)/*.sv)))

# FIFO_DEPTH is a localparam of the package, which no -G reaches. With FIFO_DEPTH=N on the make
# command line, the snapshot's package gets that value, and rtl/ stays as it is.
ifneq ($(strip $(FIFO_DEPTH)),)
$(if $(filter $(FIFO_DEPTH),6 8 10 12 14 16),,$(error FIFO_DEPTH is an even number from 6 to 16))
endif

.PHONY: synth equivalence FORCE

synth: $(SYNTH_DIR)/lumbyn_gfp.v

# A new FIFO_DEPTH on the command line rebuilds the netlist.
$(SYNTH_DIR)/fifo_depth: FORCE
	mkdir -p $(@D)
	echo '$(FIFO_DEPTH)' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run from the project root, where the constraints source each other
$(SYNTH_DIR)/lumbyn_gfp.v: $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(TOOLS_ROOT)/constraints/*.sdc) \
  $(TOOLS_ROOT)/tools/synth.tcl $(SYNTH_DIR)/fifo_depth
	rm -rf $(SYNTH_RTL)
	mkdir -p $(SYNTH_RTL)
	cp $(RTL_DIR)/*.sv $(SYNTH_RTL)/
	if [ -n '$(FIFO_DEPTH)' ]; then \
	  sed -i -E 's/(localparam int FIFO_DEPTH = )[0-9]+;/\1$(FIFO_DEPTH);/' $(SYNTH_RTL)/lumbyn_pkg.sv; \
	  grep -q 'localparam int FIFO_DEPTH = $(FIFO_DEPTH);' $(SYNTH_RTL)/lumbyn_pkg.sv; \
	fi
	cd $(TOOLS_ROOT) && gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(SYNTH_DIR) $(SYNTH_RTL) $(SYNTH_THREADS) "$$(ls $(SYNTH_RTL)/lumbyn_pkg.sv; ls $(SYNTH_RTL)/*.sv | grep -v /lumbyn_pkg.sv)" $(SYNTH_LIBS) \
	  2> $(SYNTH_DIR)/synth.log || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true

# Equivalence of a netlist with the RTL. Without NETLIST the synthesized netlist is proved as it
# stands. With NETLIST (the layout's last netlist, scan stitched) scan_en is held at 0 and the
# scan outputs are taken off both sides.
EQCHECK_JOB = $(TOOLS_ROOT)/tools/eqcheck/job.sh
EQCHECK_WALL_S ?= 3600

ifeq ($(strip $(NETLIST)),)
equivalence: $(SYNTH_DIR)/lumbyn_gfp.v
	SYNTH_LIBS="$(SYNTH_LIBS)" $(EQCHECK_JOB) plain $(SYNTH_DIR)/lumbyn_gfp.v $(SYNTH_DIR) $(EQCHECK_DIR)/plain $(EQCHECK_WALL_S) $(SYNTH_THREADS)
else
equivalence: $(NETLIST) $(SYNTH_DIR)/lumbyn_gfp.v
	mkdir -p $(EQCHECK_DIR)/scan/in
	gatesyn ref --top lumbyn_gfp $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/scan/in/reference.findings -o $(EQCHECK_DIR)/scan/in/reference.v \
	  $(SYNTH_SOURCES) 2> $(EQCHECK_DIR)/scan/reference.log
	SYNTH_LIBS="$(SYNTH_LIBS)" $(EQCHECK_JOB) scan $(NETLIST) $(SYNTH_DIR) $(EQCHECK_DIR)/scan $(EQCHECK_WALL_S) $(SYNTH_THREADS)
endif
