SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := legalize-lane
.DELETE_ON_ERROR:

THREADS ?= 4
PAIRS ?= $(shell sed -n 's/^`define STC_PAIRS //p' rtl/stc_pkg.sv)
SWEEP_PAIRS := 12 16 20 24

include tools/tools.mk
-include flow/cluster.mk

# CONTENT STAMPS
# A stage reads the hashes of its inputs, not the inputs themselves. A hash file
# is rewritten only when the content changes, so a touched file reruns nothing.
STAMPS := build/stamps
hashes = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

# Each make writes its own temporary file, so two makes that share the build
# folder can't move each other's half-written hash into place.
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $< > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(STAMPS)/setting/%: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && echo '$($*)' > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:
.PHONY: FORCE

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/stc_lane.json)
CLUSTER_RTL := $(call design_files,designs/stc_cluster.json)
LANE_SDC := constraints/stc_lane_func.sdc constraints/stc_lane_common.sdc
CLUSTER_SDC := constraints/stc_cluster_func.sdc constraints/stc_cluster_common.sdc
COMMON_TCL := flow/common/platform.tcl flow/common/constraints.tcl

# SYNTHESIS
build/lane/synth.v: $(call hashes,$(LANE_RTL) $(LANE_SDC) $(SYNTH_INPUTS) tools/tools.mk) $(STAMPS)/setting/PAIRS
	@mkdir -p build/synth/lane build/lane
	$(call synthesize,stc_lane,$(PAIRS),build/synth/lane,$@,constraints/stc_lane_func.sdc,$(LANE_RTL),) \
	  2>&1 | tee build/synth/lane/synth.log

build/synth/cluster/synth.v: $(call hashes,$(CLUSTER_RTL) $(CLUSTER_SDC) $(SYNTH_INPUTS) tools/tools.mk) $(STAMPS)/setting/PAIRS
	@mkdir -p build/synth/cluster
	$(call synthesize,stc_cluster,$(PAIRS),build/synth/cluster,$@,constraints/stc_cluster_func.sdc,$(CLUSTER_RTL),stc_lane) \
	  2>&1 | tee build/synth/cluster/synth.log

build/cluster/synth.v: build/synth/cluster/synth.v
	@mkdir -p $(@D)
	cp $< $@

build/synth/pairs_%/synth.v: $(call hashes,$(LANE_RTL) $(LANE_SDC) $(SYNTH_INPUTS) tools/tools.mk)
	@mkdir -p $(@D)
	$(call synthesize,stc_lane,$*,$(@D),$@,constraints/stc_lane_func.sdc,$(LANE_RTL),) \
	  2>&1 | tee $(@D)/synth.log

build/synth/pairs_%/counts.txt: $(call hashes,build/synth/pairs_%/synth.v flow/lane/count_cells.tcl flow/common/platform.tcl flow/common/lef.tcl)
	NETLIST=$(@D)/synth.v $(call place_and_route,flow/lane/count_cells.tcl) 2>&1 | tee $(@D)/counts.log
	grep '^pairs_count' $(@D)/counts.log | sed 's/^pairs_count/$*/' > $@

build/synth/pairs.txt: $(foreach pairs,$(SWEEP_PAIRS),build/synth/pairs_$(pairs)/counts.txt)
	cat $^ > $@

# A missing intermediate file, such as the stamp of a file that only a pattern
# rule names, makes GNU make 4.4 rebuild its whole chain: no file here is
# intermediate, and none is deleted.
ifneq ($(filter notintermediate,$(.FEATURES)),)
.NOTINTERMEDIATE:
else
.SECONDARY:
endif

synth-lane: build/lane/synth.v
synth-cluster: build/cluster/synth.v
synth-pairs: build/synth/pairs.txt

# LANE FLOW
lane_stage = mkdir -p build/lane/logs && $(call place_and_route,flow/lane/$(1).tcl) 2>&1 | tee build/lane/logs/$(1).log

build/lane/floorplan.odb: $(call hashes,build/lane/synth.v flow/lane/floorplan.tcl $(COMMON_TCL) flow/common/lef.tcl $(LANE_SDC))
	$(call lane_stage,floorplan)

build/lane/pdn.odb: $(call hashes,build/lane/floorplan.odb flow/lane/pdn.tcl flow/common/platform.tcl)
	$(call lane_stage,pdn)

build/lane/scan_swap.odb: $(call hashes,build/lane/pdn.odb flow/lane/scan_swap.tcl flow/common/platform.tcl)
	$(call lane_stage,scan_swap)

build/lane/place.odb: $(call hashes,build/lane/scan_swap.odb flow/lane/place.tcl $(COMMON_TCL) $(LANE_SDC))
	$(call lane_stage,place)

build/lane/scan_stitch.odb: $(call hashes,build/lane/place.odb flow/lane/scan_stitch.tcl flow/common/platform.tcl)
	$(call lane_stage,scan_stitch)

build/lane/legalize.odb: $(call hashes,build/lane/scan_stitch.odb flow/lane/legalize.tcl $(COMMON_TCL) $(LANE_SDC))
	$(call lane_stage,legalize)

build/lane/ci_checks.pass: $(call hashes,build/lane/scan_stitch.odb flow/lane/ci_checks.tcl $(COMMON_TCL) $(LANE_SDC))
	$(call lane_stage,ci_checks)
	touch $@

floorplan-lane: build/lane/floorplan.odb
pdn-lane: build/lane/pdn.odb
scan-swap-lane: build/lane/scan_swap.odb
place-lane: build/lane/place.odb
scan-stitch-lane: build/lane/scan_stitch.odb
legalize-lane: build/lane/legalize.odb

# CI
# The lane runs through global placement and its stitched chains, then the
# placed database and its constraints are checked.
ci-flow: build/lane/ci_checks.pass

clean-lane:
	rm -rf build/lane/*.odb build/lane/*.def build/lane/logs build/lane/reports build/lane/*.pass

include flow/lane.mk
include flow/lane_k5.mk

.PHONY: synth-lane synth-cluster synth-pairs floorplan-lane pdn-lane scan-swap-lane place-lane \
  scan-stitch-lane legalize-lane ci-flow clean-lane

# EQUIVALENCE, EARLY SIGN-OFF AND CI
include tools/equiv.mk
include ci.mk
include checks/checks.mk

# SIGN-OFF
# Both levels from their sources to GDS, the lane's views, then the sign-off
# command on the lane and on the top, then the own checks. Every step runs
# whatever failed before it, and the summary lists each one.
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS := build/signoff/logs

lane-layout: $(K5)/final.gds $(K5_VIEW_FILES) $(K5)/abstract_diff.txt $(K5_DESIGNS) $(MACRO_VIEWS)
cluster-layout: build/cluster/final.gds build/cluster/bump_sources.toml $(LANE_VIEW_FILES) $(K5_VIEW_FILES)
ir-sustained-lane: $(IR_RUNS)/lane-sustained/report.json

# Only a PASS verdict passes the step. OPEN exits 0 but is not signed off.
# SIGNOFF_RECORD=--record writes the run's main figures to runs/signoff.csv,
# which the record check compares later runs with. Commit the file after such
# a run.
SIGNOFF_RECORD ?=

signoff-lane: $(K5_DESIGNS)
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/stc_lane_k5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_LOGS)/stc_lane.verdict
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/stc_lane.verdict

signoff-cluster: $(K5_DESIGNS)
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/stc_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_LOGS)/stc_cluster.verdict
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/stc_cluster.verdict

# PHASES
# Phases run one after another. In a phase, the streams (split by commas) run
# side by side and the steps of a stream (joined by +) one after another. Thread
# counts are fixed, so a run repeats exactly.
#
# No phase may use more than 85% of the machine's 47.2 GiB (48.3 GB). Both
# whole runs and both sustained power runs build netlist simulators, and no two
# of them share a phase. Measured machine peaks:
#   signoff-lane       42.9 GiB at -j 8 (clean run of 4261e23), 43.0 GiB at
#                      -j 6 (d2921a0), and the whole 47.2 GiB at -j 8 in the
#                      clean run of e211f6b, where the kernel killed a
#                      simulator compiler; 36.1 GiB at -j 4 on that build,
#                      where no two compilers of 16 GB met (9,374 s)
#   signoff-cluster    36.7 GiB at -j 10, with the own checks of phase 3 beside
#                      it for its last half (runs/k5_signoff.rst)
# Phase 3 is assumed at 30 GB: the sustained run's 12 GB with the clock tree
# check's four sessions of 4 GB. The reset and virus checks follow the lane's
# layout, which makes the patched RTL copies that they read.
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_CLUSTER_JOBS ?= 10
SIGNOFF_PHASES := \
  lane-layout+check-reset-x+check-virus-replay,synth-cluster \
  signoff-lane \
  ir-sustained-lane,cluster-layout+check-slvt+check-floorplan-lane+check-floorplan-cluster+check-clock-tree+check-flat-timing+check-scan-lane+check-scan-cluster+check-grid-drc \
  signoff-cluster \
  check-ir-maps,check-ir-top
comma := ,
SIGNOFF_STEPS := $(subst +, ,$(subst $(comma), ,$(SIGNOFF_PHASES)))

# Each step runs in its own session under the step runner, which writes the
# step's log and memory record and ends what the step leaves running. A stream
# passes SIGTERM on to its runner, so an interrupted make signoff ends every
# running step's session.
SIGNOFF_STEP := python3 flow/signoff_step.py

signoff_stream = trap 'kill $$runner 2>/dev/null; wait $$runner; exit 1' TERM; \
  for step in $$(echo $(1) | tr + ' '); do \
    case $$step in \
      signoff-lane) jobs=$(SIGNOFF_LANE_JOBS) ;; \
      signoff-cluster) jobs=$(SIGNOFF_CLUSTER_JOBS) ;; \
      *) jobs=$(SIGNOFF_JOBS) ;; \
    esac; \
    start=$$(date +%s); \
    $(SIGNOFF_STEP) step --log $(SIGNOFF_LOGS)/$$step.log --mem $(SIGNOFF_LOGS)/$$step.mem -- \
      $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$$jobs & runner=$$!; \
    if wait $$runner; then result=PASS; else result=FAIL; fi; \
    runner=; \
    printf '%-24s %s %5d s  %s\n' $$step $$result $$(( $$(date +%s) - start )) \
      "$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log | tail -1)" | tee $(SIGNOFF_LOGS)/$$step.result; \
  done

# A sampler of its own takes each phase's machine peak, since the peaks of the
# steps miss the gaps between them.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.result $(SIGNOFF_LOGS)/*.mem
	@trap 'kill $$sampler $$streams 2>/dev/null; wait; exit 1' INT TERM; \
	number=0; \
	sampler=; \
	streams=; \
	for phase in $(SIGNOFF_PHASES); do \
	  number=$$((number + 1)); \
	  $(SIGNOFF_STEP) phase --mem $(SIGNOFF_LOGS)/phase_$$number.mem & sampler=$$!; \
	  for stream in $$(echo $$phase | tr , ' '); do \
	    ( $(call signoff_stream,$$stream) ) & streams="$$streams $$!"; \
	  done; \
	  for stream in $$streams; do wait $$stream || true; done; \
	  kill $$sampler 2>/dev/null || true; \
	  wait $$sampler || true; \
	  sampler=; \
	  streams=; \
	done
	@$(SIGNOFF_STEP) table --logs $(SIGNOFF_LOGS) $(SIGNOFF_PHASES) || echo "memory table: FAIL"
	@failed=0; \
	  for step in $(SIGNOFF_STEPS); do \
	    test "$$(awk '{print $$2}' $(SIGNOFF_LOGS)/$$step.result 2>/dev/null)" = PASS || failed=$$((failed + 1)); \
	  done; \
	  echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; test $$failed -eq 0

# RELEASE BARS
# The sign-off command's release run of each level, on the build that make
# signoff left, in folders of their own.
signoff-release-lane: $(K5_DESIGNS)
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/stc_lane_k5.toml --release -j $(SIGNOFF_JOBS) --out build/release/stc_lane_k5 2>&1 \
	  | tee $(SIGNOFF_LOGS)/stc_lane.release

signoff-release-cluster: $(K5_DESIGNS)
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/stc_cluster.toml --release -j $(SIGNOFF_JOBS) --out build/release/stc_cluster 2>&1 \
	  | tee $(SIGNOFF_LOGS)/stc_cluster.release

.PHONY: lane-layout cluster-layout ir-sustained-lane signoff-lane signoff-cluster signoff signoff-release-lane \
  signoff-release-cluster

# HAND-OFF
# The views that chip integration takes, from one build into one folder: GDS,
# LEF, Liberty, netlist, SPEF and SDC of each level, the IR maps with the
# per-instance drop and power they were drawn from, and the power-virus
# stimulus with the activity that the sign-off power run read. The table in
# flow/handoff.csv names every file, its source and what made it.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
CLUSTER_VIEWS := build/cluster/views

# Side outputs of the final stages.
build/lane/final.odb build/lane/final.v build/lane/final.spef: build/lane/final.def
	test -f $@

build/cluster/final.v build/cluster/final.spef: build/cluster/final.odb
	test -f $@

# SDC FOR EACH LEVEL, MODE AND CORNER
# The port delays count from the mean clock arrival at the port registers. It
# is taken on the extracted tree of each corner and resolved to a reference
# register, so the written SDC reads in any timer.
HANDOFF_SDC := $(foreach level,lane cluster,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
  build/$(level)/sdc/stc_$(level)_$(mode)_$(corner).sdc)))
HANDOFF_SDC_TCL := flow/handoff_sdc.tcl flow/cluster/kit.tcl flow/common/constraints.tcl

# $(call handoff_sdc,LEVEL,DB,SPEF): the database and SPEF are those that the
# manifest ships, and the cluster reads the released lane's views.
handoff_sdc = mkdir -p $(@D)/logs && \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$@ \
  HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) HANDOFF_LANE_VIEWS=$(K5_VIEWS) \
  $(call place_and_route,flow/handoff_sdc.tcl) > $(@D)/logs/$*.log 2>&1 || { tail -5 $(@D)/logs/$*.log; exit 1; }

build/lane/sdc/stc_lane_%.sdc: $(call hashes,$(K5)/final.odb $(K5)/final.spef $(HANDOFF_SDC_TCL) $(LANE_VIEW_SDC))
	$(call handoff_sdc,lane,$(K5)/final.odb,$(K5)/final.spef)

build/cluster/sdc/stc_cluster_%.sdc: $(call hashes,build/cluster/final.odb build/cluster/final.spef $(HANDOFF_SDC_TCL) \
  $(CLUSTER_SDC_FILES) $(K5_VIEW_FILES))
	$(call handoff_sdc,cluster,build/cluster/final.odb,build/cluster/final.spef)

# CLUSTER VIEWS
# One corner a session, as for the lane. The slow session also writes the abstract.
$(CLUSTER_VIEWS)/stc_cluster_%.lib: $(call hashes,build/cluster/final.odb flow/cluster/views.tcl flow/cluster/kit.tcl \
  flow/common/constraints.tcl $(CLUSTER_SDC_FILES) $(K5_VIEW_FILES))
	@mkdir -p $(CLUSTER_VIEWS)/logs
	CLUSTER_VIEWS=$(CLUSTER_VIEWS) CLUSTER_DB=build/cluster/final.odb LANE_LEF=$(K5_VIEWS)/stc_lane.lef CORNER=$* \
	  $(call place_and_route,flow/cluster/views.tcl) > $(CLUSTER_VIEWS)/logs/$*.log 2>&1 || \
	  { tail -5 $(CLUSTER_VIEWS)/logs/$*.log; exit 1; }

$(CLUSTER_VIEWS)/stc_cluster.lef: $(CLUSTER_VIEWS)/stc_cluster_slow.lib
	test -f $@

# IR MAPS
# Drawn from the same run folders as check-ir-maps, which judges the drops. A
# map whose drop exceeds its limit is still drawn and handed off, but any other
# failure of the drawing script stops the hand-off.
IR_MAP_INPUTS := $(foreach run,LANE_VIRUS LANE_SUSTAINED CLUSTER_VIRUS CLUSTER_SUSTAINED, \
  $(foreach net,VDD VSS,$(IR_MAPS_$(run))/ir/$(net).voltage.csv))

$(IR_RUNS)/maps.png: $(IR_MAP_INPUTS) checks/ir_maps/ir_maps.py
	rm -f $@
	python3 checks/ir_maps/ir_maps.py --supply $(IR_SUPPLY_V) --png $@ $(ir_lane_maps) $(ir_cluster_maps) \
	  > $(IR_RUNS)/maps.log 2>&1 || ! grep '^ir maps: FAIL' $(IR_RUNS)/maps.log | grep -v ' exceeds '
	grep -q '^ir maps: 4 rows of 2 maps' $(IR_RUNS)/maps.log

# The stimulus target writes build/stimulus/stc_cluster_virus.txt.
handoff: lane-layout cluster-layout virus-stimulus $(HANDOFF_SDC) $(CLUSTER_VIEWS)/stc_cluster.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER_VIEWS)/stc_cluster_$(corner).lib) $(IR_RUNS)/maps.png \
  $(K5)/final.v $(K5)/final.spef build/cluster/final.v build/cluster/final.spef flow/handoff.csv
	rm -rf $(HANDOFF)
	python3 flow/handoff.py --table flow/handoff.csv --out $(HANDOFF)

.PHONY: handoff

# READBACK
# Every hand-off view is opened once: the abstracts and timing views in the
# router, each SDC with its netlist and parasitics, the GDS in KLayout, and the
# netlists and the manifest against the files.
READBACK := build/readback
READBACK_TIMING := $(foreach level,lane cluster,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
  $(READBACK)/timing_$(level)_$(mode)_$(corner).txt)))

$(HANDOFF)/MANIFEST.csv:
	@echo "$@ is missing, and make handoff writes it"; exit 1

$(READBACK)/views.txt: $(HANDOFF)/MANIFEST.csv flow/handoff_readback.tcl flow/cluster/kit.tcl
	@mkdir -p $(READBACK)/logs
	HANDOFF=$(HANDOFF) $(call place_and_route,flow/handoff_readback.tcl) > $(READBACK)/logs/views.log 2>&1 || \
	  { tail -5 $(READBACK)/logs/views.log; exit 1; }
	grep '^readback' $(READBACK)/logs/views.log > $@

$(READBACK)/timing_%.txt: $(HANDOFF)/MANIFEST.csv flow/handoff_timing.tcl flow/cluster/kit.tcl flow/common/constraints.tcl
	@mkdir -p $(READBACK)/logs
	HANDOFF=$(HANDOFF) READBACK_LEVEL=$(word 1,$(subst _, ,$*)) READBACK_MODE=$(word 2,$(subst _, ,$*)) \
	  CORNER=$(word 3,$(subst _, ,$*)) $(call place_and_route,flow/handoff_timing.tcl) \
	  > $(READBACK)/logs/timing_$*.log 2>&1 || { tail -5 $(READBACK)/logs/timing_$*.log; exit 1; }
	grep '^readback' $(READBACK)/logs/timing_$*.log > $@

$(READBACK)/files.txt: $(HANDOFF)/MANIFEST.csv flow/handoff_readback.py
	@mkdir -p $(READBACK)/logs
	python3 flow/handoff_readback.py --handoff $(HANDOFF) > $(READBACK)/logs/files.log 2>&1 || \
	  { cat $(READBACK)/logs/files.log; exit 1; }
	cp $(READBACK)/logs/files.log $@

handoff-readback: $(READBACK)/views.txt $(READBACK_TIMING) $(READBACK)/files.txt
	cat $^ > $(READBACK)/report.txt
	cat $(READBACK)/report.txt

.PHONY: handoff-readback
