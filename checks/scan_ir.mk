CHECK_TOP_CHAINS = $(shell sed -n 's/.*localparam int TOP_CHAINS = \([0-9]*\);.*/\1/p' rtl/stc_pkg.sv)
CHECK_LANES = $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' rtl/stc_pkg.sv)

# SCAN SHIFT OF THE CLUSTER
# The routed top netlist with the routed lane netlist under all eight lanes.
SCAN_CLUSTER_TOP ?= build/cluster/final.v
SCAN_CLUSTER_LANE ?= $(K5)/final.v
SCAN_CLUSTER_FLOPS ?= checks/sequential_cells.sv
SCAN_CLUSTER_WORK ?= $(CHECKS)/scan_cluster

# Taps, fillers and decaps are written without pins. They have no model and
# no function, so the copies leave them out.
drop_pinless_cells = grep -Ev '^\s*\S+\s+\S+\s*\(\);\s*$$' $(1) > $(2)

$(SCAN_CLUSTER_WORK)/stc_cluster.v: $(call checks_hashes,$(SCAN_CLUSTER_TOP))
	@mkdir -p $(@D)
	$(call drop_pinless_cells,$(SCAN_CLUSTER_TOP),$@)

$(SCAN_CLUSTER_WORK)/stc_lane.v: $(call checks_hashes,$(SCAN_CLUSTER_LANE))
	@mkdir -p $(@D)
	$(call drop_pinless_cells,$(SCAN_CLUSTER_LANE),$@)

$(SCAN_CLUSTER_WORK)/chains.txt: $(SCAN_CLUSTER_WORK)/stc_cluster.v $(SCAN_CLUSTER_WORK)/stc_lane.v \
  checks/scan_cluster/trace_chains.py rtl/stc_pkg.sv
	python3 checks/scan_cluster/trace_chains.py --top $(SCAN_CLUSTER_WORK)/stc_cluster.v \
	  --block $(SCAN_CLUSTER_WORK)/stc_lane.v --block-chains $(CHECK_LANE_CHAINS) --instances $(CHECK_LANES) \
	  --top-chains $(CHECK_TOP_CHAINS) --out $@ --block-out $(@D)/lane_chains.txt 2>&1 | tee $(@D)/trace.log

# A flat run with the routed lane netlist under all eight lanes takes 19
# minutes, nearly all of it building the simulation. So the lane netlist is
# shifted once on its own, and the top runs with each lane as chains of the
# lengths and polarities that the lane run confirms. Every chain is still
# shifted at the scan ports.
check-scan-cluster: $(SCAN_CLUSTER_WORK)/chains.txt $(CHECK_CELL_FILES)
	$(call simulate_gates,scan_lane_tb,$(CHECK_CELL_FILES) $(SCAN_CLUSTER_FLOPS), \
	  $(CHECK_MODELS) rtl/stc_pkg.sv $(SCAN_CLUSTER_WORK)/stc_lane.v checks/scan_lane/scan_lane_tb.sv, \
	  +chains=$(SCAN_CLUSTER_WORK)/lane_chains.txt) 2>&1 | tee $(SCAN_CLUSTER_WORK)/lane_sim.log
	grep -q '^scan_lane: PASS' $(SCAN_CLUSTER_WORK)/lane_sim.log
	$(call simulate_gates,scan_cluster_tb,$(CHECK_CELL_FILES) $(SCAN_CLUSTER_FLOPS), \
	  $(CHECK_MODELS) rtl/stc_pkg.sv checks/scan_cluster/lane_chains.sv $(SCAN_CLUSTER_WORK)/stc_cluster.v \
	  checks/scan_cluster/scan_cluster_tb.sv, \
	  +chains=$(SCAN_CLUSTER_WORK)/chains.txt +lane_chains=$(SCAN_CLUSTER_WORK)/lane_chains.txt) \
	  2>&1 | tee $(SCAN_CLUSTER_WORK)/sim.log
	grep -q '^scan_cluster: PASS' $(SCAN_CLUSTER_WORK)/sim.log

# The same shift with the lane netlist under all eight lanes, for a final run.
check-scan-cluster-flat: $(SCAN_CLUSTER_WORK)/chains.txt $(CHECK_CELL_FILES)
	$(call simulate_gates,scan_cluster_tb,$(CHECK_CELL_FILES) $(SCAN_CLUSTER_FLOPS), \
	  $(CHECK_MODELS) rtl/stc_pkg.sv $(SCAN_CLUSTER_WORK)/stc_lane.v $(SCAN_CLUSTER_WORK)/stc_cluster.v \
	  checks/scan_cluster/scan_cluster_tb.sv,+chains=$(SCAN_CLUSTER_WORK)/chains.txt) \
	  2>&1 | tee $(SCAN_CLUSTER_WORK)/flat_sim.log
	grep -q '^scan_cluster: PASS' $(SCAN_CLUSTER_WORK)/flat_sim.log

# IR MAPS OF BOTH WORKLOADS
# The power-virus maps are those of the sign-off runs. The sustained runs give
# power and IR alone. The lane run also runs lvs, because the top counts a lane
# with the power of a lane run only if that run holds the digest of the lane
# GDS. A run that fails its own limit still leaves its maps for the script to
# judge.
IR_RUNS := build/ir
# Supply of the kit's typical corner, at which power and IR are judged.
IR_SUPPLY_V ?= 0.7

$(IR_RUNS)/lane-%/report.json: $(call checks_hashes,signoff/stc_lane_k5.toml $(K5)/final.def $(K5)/final.gds) $(K5_DESIGNS)
	@mkdir -p $(IR_RUNS)
	signoff run signoff/stc_lane_k5.toml --only power,ir,lvs -j $(THREADS) --out $(@D) -D workload=$* \
	  2>&1 | tee $(IR_RUNS)/lane-$*.log || test -f $@

$(IR_RUNS)/cluster-%/report.json: $(IR_RUNS)/lane-%/report.json \
  $(call checks_hashes,signoff/stc_cluster.toml build/cluster/final.def build/cluster/final.gds)
	@mkdir -p $(IR_RUNS)
	signoff run signoff/stc_cluster.toml --only power,ir -j $(THREADS) --out $(@D) -D workload=$* \
	  -D lane_report=$(IR_RUNS)/lane-$*/report.json 2>&1 | tee $(IR_RUNS)/cluster-$*.log || test -f $@

IR_MAPS_LANE_VIRUS ?= build/signoff/stc_lane_k5
IR_MAPS_LANE_SUSTAINED ?= $(IR_RUNS)/lane-sustained
IR_MAPS_CLUSTER_VIRUS ?= build/signoff/stc_cluster
IR_MAPS_CLUSTER_SUSTAINED ?= $(IR_RUNS)/cluster-sustained
IR_MAPS_PNG ?= $(IR_RUNS)/ir_maps.png
ir_lane_maps = --map lane signoff/stc_lane.limits.toml virus $(IR_MAPS_LANE_VIRUS) \
  --map lane signoff/stc_lane.limits.toml sustained $(IR_MAPS_LANE_SUSTAINED)
ir_cluster_maps = --map cluster signoff/stc_cluster.limits.toml virus $(IR_MAPS_CLUSTER_VIRUS) \
  --map cluster signoff/stc_cluster.limits.toml sustained $(IR_MAPS_CLUSTER_SUSTAINED) --block cluster lane stc_lane

check-ir-maps: $(foreach run,LANE_VIRUS LANE_SUSTAINED CLUSTER_VIRUS CLUSTER_SUSTAINED,$(IR_MAPS_$(run))/report.json)
	@mkdir -p $(IR_RUNS)
	python3 checks/ir_maps/ir_maps.py --supply $(IR_SUPPLY_V) --png $(IR_MAPS_PNG) $(ir_lane_maps) $(ir_cluster_maps) \
	  2>&1 | tee $(IR_RUNS)/ir_maps.log

# TOP DROP WITH SPREAD LANE CURRENT
# The sign-off drop analysis draws each lane pin's current at the pin's centre,
# so all of it runs along the thin M6 pin from the nearest M7 strap. This own
# analysis takes the same powers, sources and limit, and spreads each lane's
# current over its pin shapes.
IR_TOP_WORK ?= $(CHECKS)/ir_top
# The virus runs are the sign-off runs of both levels.
IR_TOP_POWER_RUN ?= build/signoff/stc_cluster
IR_TOP_LANE_REPORT ?= build/signoff/stc_lane_k5/report.json
IR_TOP_DB ?= build/cluster/final.odb

check-ir-top: $(IR_TOP_POWER_RUN)/report.json $(IR_TOP_LANE_REPORT)
	@mkdir -p $(IR_TOP_WORK)
	rm -f $(IR_TOP_WORK)/*.csv $(IR_TOP_WORK)/*.txt
	python3 checks/ir_top/prepare.py --instances $(IR_TOP_POWER_RUN)/power/instances.tsv \
	  --lane-report $(IR_TOP_LANE_REPORT) --sources signoff/stc_cluster.sources.toml \
	  --limits signoff/stc_cluster.limits.toml --out $(IR_TOP_WORK)
	IR_TOP_DB=$(IR_TOP_DB) IR_TOP_WORK=$(IR_TOP_WORK) IR_TOP_SUPPLY=$(IR_SUPPLY_V) \
	  $(call place_and_route,checks/ir_top/ir_top.tcl) 2>&1 | tee $(IR_TOP_WORK)/analysis.log
	python3 checks/ir_top/judge.py --work $(IR_TOP_WORK) --supply $(IR_SUPPLY_V) 2>&1 | tee $(IR_TOP_WORK)/judge.log

# The lane's maps alone, while the top is not routed.
check-ir-maps-lane: $(IR_MAPS_LANE_VIRUS)/report.json $(IR_MAPS_LANE_SUSTAINED)/report.json
	@mkdir -p $(IR_RUNS)
	python3 checks/ir_maps/ir_maps.py --supply $(IR_SUPPLY_V) --png $(IR_RUNS)/ir_maps_lane.png $(ir_lane_maps) \
	  2>&1 | tee $(IR_RUNS)/ir_maps_lane.log

.PHONY: check-scan-cluster check-scan-cluster-flat check-ir-maps check-ir-maps-lane check-ir-top
