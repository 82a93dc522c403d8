include tools/checks.mk

CHECKS := build/checks
OWN_CHECKS := check-reset-x check-slvt check-scan-lane check-flat-timing check-clock-tree check-scan-cluster \
  check-ir-maps check-ir-top check-grid-drc check-virus-replay
OWN_CHECKS += check-floorplan-lane check-floorplan-cluster
checks_hashes = $(addprefix build/stamps/,$(addsuffix .sha256,$(1)))
CHECK_MODELS := $(wildcard rtl/models/*.sv)
CHECK_LANE_CHAINS = $(shell sed -n 's/.*localparam int LANE_CHAINS = \([0-9]*\);.*/\1/p' rtl/stc_pkg.sv)

# RESET FROM UNKNOWN
RESET_X_TB ?= checks/reset_x/reset_x_tb.sv
RESET_X_WORK ?= $(CHECKS)/reset_x

check-reset-x: $(K5_RTL)
	@mkdir -p $(RESET_X_WORK)
	$(call simulate_rtl,reset_x_tb,checks/sequential_cells.sv $(CHECK_MODELS) $(K5_CLUSTER_RTL) $(RESET_X_TB)) \
	  2>&1 | tee $(RESET_X_WORK)/sim.log
	grep -q '^reset_x: PASS' $(RESET_X_WORK)/sim.log

# SLVT SHARE
# Each level is counted on its final DEF once the flow writes one.
SLVT_LIMIT ?= 32
SLVT_LANE_DEF ?= $(if $(wildcard $(K5)/final.def),$(K5)/final.def,build/lane/legalize.def)
SLVT_CLUSTER_DEF ?= $(if $(wildcard build/cluster/final.def),build/cluster/final.def,build/cluster/place.def)

check-slvt: build/lane/legalize.odb build/cluster/place.odb
	@status=0; \
	  python3 checks/slvt/slvt_share.py --level lane --def $(SLVT_LANE_DEF) --limit $(SLVT_LIMIT) || status=1; \
	  python3 checks/slvt/slvt_share.py --level cluster --def $(SLVT_CLUSTER_DEF) --limit $(SLVT_LIMIT) || status=1; \
	  exit $$status

# SCAN SHIFT OF THE LANE
SCAN_LANE_DB ?= $(if $(wildcard $(K5)/final.odb),$(K5)/final.odb,build/lane/legalize.odb)
SCAN_WORK ?= $(CHECKS)/scan_lane
SCAN_NETLIST ?= $(CHECKS)/scan_lane/stc_lane.v

$(CHECKS)/scan_lane/stc_lane.v: $(call checks_hashes,$(SCAN_LANE_DB) checks/scan_lane/write_netlist.tcl)
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_LANE_DB) SCAN_NETLIST=$@ $(call place_and_route,checks/scan_lane/write_netlist.tcl) \
	  2>&1 | tee $(@D)/netlist.log

$(SCAN_WORK)/chains.txt: $(SCAN_NETLIST) checks/scan_lane/trace_chains.py rtl/stc_pkg.sv
	@mkdir -p $(@D)
	python3 checks/scan_lane/trace_chains.py --netlist $(SCAN_NETLIST) --chains $(CHECK_LANE_CHAINS) --out $@ \
	  2>&1 | tee $(SCAN_WORK)/trace.log

# Run-time copies of the kit's combinational cell models, renamed for the LVT
# and SLVT cells, which the kit models only in RVT.
CHECK_CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_FILES := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,$(CHECKS)/cells/$(group)_$(vt).v))

$(CHECKS)/cells/%.v:
	@mkdir -p $(@D)
	source=$$(ls $(CHECK_CELL_SOURCE)/asap7sc7p5t_$(firstword $(subst _, ,$*))_RVT_*.v) && \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(lastword $(subst _, ,$*))/g' $$source > $@

check-scan-lane: $(SCAN_WORK)/chains.txt $(CHECK_CELL_FILES)
	$(call simulate_gates,scan_lane_tb,$(CHECK_CELL_FILES) checks/sequential_cells.sv, \
	  $(CHECK_MODELS) rtl/stc_pkg.sv $(SCAN_NETLIST) checks/scan_lane/scan_lane_tb.sv,+chains=$(SCAN_WORK)/chains.txt) \
	  2>&1 | tee $(SCAN_WORK)/sim.log
	grep -q '^scan_lane: PASS' $(SCAN_WORK)/sim.log

.PHONY: check-reset-x check-slvt check-scan-lane

# DRC OF THE TOP'S GRID
# The sign-off deck checks a fifth of the top's 10 um windows, so the kit's
# rules for the layers that only the top draws (V7 to M9) run here on the whole
# top GDS.
GRID_DRC_GDS ?= build/cluster/final.gds
GRID_DRC_WORK ?= $(CHECKS)/grid_drc

check-grid-drc: $(GRID_DRC_GDS)
	@mkdir -p $(GRID_DRC_WORK)
	python3 checks/top_drc/grid_drc.py --gds $(GRID_DRC_GDS) --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
	  --out $(GRID_DRC_WORK) 2>&1 | tee $(GRID_DRC_WORK)/grid_drc.log

.PHONY: check-grid-drc

include checks/flat_timing.mk
include checks/scan_ir.mk
include checks/virus_stimulus.mk
