# FLAT TIMING ACROSS THE HIERARCHY
# Each session has one corner loaded and one thread. A session takes about
# 4 GB, so fewer can be run side by side on a loaded machine.
FLAT_WORK ?= $(CHECKS)/flat_timing
FLAT_FUNC_SDC ?= constraints/stc_cluster_func.sdc
FLAT_SHIFT_SDC ?= constraints/stc_cluster_shift.sdc
FLAT_TOP_NETLIST ?= build/cluster/final.v
FLAT_TOP_SPEF ?= build/cluster/final.spef
FLAT_LANE_NETLIST ?= $(K5)/final.v
FLAT_LANE_SPEF ?= $(K5)/final.spef
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_SIDE_BY_SIDE ?= 2

check-flat-timing: override THREADS = 1
check-flat-timing:
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/*.txt
	@status=0; \
	running=0; \
	for session in $(FLAT_SESSIONS); do \
	  if [ $$running -ge $(FLAT_SIDE_BY_SIDE) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  mode=$${session%_*}; \
	  sdc=$(FLAT_FUNC_SDC); \
	  if [ $$mode = shift ]; then sdc=$(FLAT_SHIFT_SDC); fi; \
	  FLAT_MODE=$$mode FLAT_CORNER=$${session#*_} FLAT_SDC=$$sdc FLAT_OUT=$(FLAT_WORK) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	    $(call place_and_route,checks/flat_timing/flat_timing.tcl) > $(FLAT_WORK)/$$session.log 2>&1 & \
	  running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for session in $(FLAT_SESSIONS); do \
	  grep -h '^flat_timing .*: \(setup\|hold\|[0-9]* macros\|PASS\|FAIL\)' $(FLAT_WORK)/$$session.log || tail -3 $(FLAT_WORK)/$$session.log; \
	  grep -q '^flat_timing .*: PASS$$' $(FLAT_WORK)/$$session.log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "flat_timing: PASS"; else echo "flat_timing: FAIL"; fi; \
	exit $$status

# CLOCK TREE, INSERTION DELAY AND UTILIZATION
CLOCK_WORK ?= $(CHECKS)/clock_tree
CLOCK_TARGETS ?= doc/spec.rst
CLOCK_LANE_DB ?= $(K5)/final.odb
CLOCK_LANE_SPEF ?= $(K5)/final.spef
CLOCK_CLUSTER_DB ?= build/cluster/final.odb
CLOCK_CLUSTER_SPEF ?= build/cluster/final.spef
CLOCK_LANE_VIEWS ?= $(K5_VIEWS)
CLOCK_SESSIONS := lane_slow lane_fast cluster_slow cluster_fast

check-clock-tree: override THREADS = 1
check-clock-tree:
	@mkdir -p $(CLOCK_WORK)
	@rm -f $(CLOCK_WORK)/*.txt $(CLOCK_WORK)/*.part
	@pids=; \
	for session in $(CLOCK_SESSIONS); do \
	  level=$${session%_*}; \
	  if [ $$level = lane ]; then \
	    files="CLOCK_DB=$(CLOCK_LANE_DB) CLOCK_SPEF=$(CLOCK_LANE_SPEF) CLOCK_SDC=constraints/stc_lane_func.sdc"; \
	  else \
	    files="CLOCK_DB=$(CLOCK_CLUSTER_DB) CLOCK_SPEF=$(CLOCK_CLUSTER_SPEF) CLOCK_SDC=constraints/stc_cluster_func.sdc"; \
	  fi; \
	  env $$files CLOCK_LEVEL=$$level CLOCK_CORNER=$${session#*_} CLOCK_OUT=$(CLOCK_WORK) \
	    CLOCK_LANE_VIEW=$(CLOCK_LANE_VIEWS)/stc_lane_$${session#*_}.lib \
	    $(call place_and_route,checks/clock_tree/clock_tree.tcl) > $(CLOCK_WORK)/$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(CLOCK_SESSIONS); do \
	  test -s $(CLOCK_WORK)/$$session.txt || { tail -3 $(CLOCK_WORK)/$$session.log; status=1; }; \
	done; \
	python3 checks/clock_tree/judge.py --figures $(CLOCK_WORK) --targets $(CLOCK_TARGETS) || status=1; \
	exit $$status

.PHONY: check-flat-timing check-clock-tree
