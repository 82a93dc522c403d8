# This file is read ahead of the stamp rules in the Makefile, so it keeps its
# own name for the same stamp files.
cluster_hashes = $(addprefix build/stamps/,$(addsuffix .sha256,$(1)))

LANE_VIEWS := build/lane/views
LANE_VIEW_SOURCE ?= build/lane/final.odb
# The released lane, the release-1.0 lane after the K5 ECO (flow/lane_k5.mk).
# The top's layout keeps the release-1.0 views above.
K5 := build/lane/k5
K5_VIEWS := $(K5)/views
LANE_VIEW_SDC := $(wildcard constraints/stc_lane_*.sdc)
CLUSTER_TCL := flow/cluster/settings.tcl flow/cluster/kit.tcl
CLUSTER_SDC_FILES := $(wildcard constraints/stc_cluster_*.sdc)

# LANE VIEWS
# One session a corner. The slow session also writes the abstract.
$(LANE_VIEWS)/stc_lane_%.lib: $(call cluster_hashes,$(LANE_VIEW_SOURCE) flow/lane/views.tcl flow/cluster/kit.tcl $(LANE_VIEW_SDC))
	@mkdir -p $(LANE_VIEWS)/logs
	LANE_VIEWS=$(LANE_VIEWS) LANE_DB=$(LANE_VIEW_SOURCE) LANE_SDC_DIR=constraints CORNER=$* \
	  $(call place_and_route,flow/lane/views.tcl) 2>&1 | tee $(LANE_VIEWS)/logs/$*.log

$(LANE_VIEWS)/stc_lane.lef: $(LANE_VIEWS)/stc_lane_slow.lib
	test -f $@

LANE_VIEW_FILES := $(LANE_VIEWS)/stc_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/stc_lane_$(corner).lib)

# TOP FLOW
cluster_env = CLUSTER_BUILD=build/cluster CLUSTER_NETLIST=build/cluster/synth.v \
  CLUSTER_SDC=constraints/stc_cluster_func.sdc \
  LANE_LEF=$(LANE_VIEWS)/stc_lane.lef LANE_LIB=$(LANE_VIEWS)/stc_lane_slow.lib
cluster_stage = mkdir -p build/cluster/logs && $(cluster_env) \
  $(call place_and_route,flow/cluster/$(1).tcl) 2>&1 | tee build/cluster/logs/$(1).log

build/cluster/floorplan.odb: $(call cluster_hashes,build/cluster/synth.v flow/cluster/floorplan.tcl $(CLUSTER_TCL) $(LANE_VIEW_FILES))
	$(call cluster_stage,floorplan)

build/cluster/bumps.tcl: build/cluster/floorplan.odb
	test -f $@

build/cluster/pdn.odb: $(call cluster_hashes,build/cluster/floorplan.odb build/cluster/bumps.tcl flow/cluster/pdn.tcl $(CLUSTER_TCL))
	$(call cluster_stage,pdn)

build/cluster/scan_swap.odb: $(call cluster_hashes,build/cluster/pdn.odb flow/cluster/scan_swap.tcl $(CLUSTER_TCL))
	$(call cluster_stage,scan_swap)

build/cluster/global_place.odb: $(call cluster_hashes,build/cluster/scan_swap.odb flow/cluster/place.tcl $(CLUSTER_TCL) $(CLUSTER_SDC_FILES))
	$(call cluster_stage,place)

build/cluster/scan_stitch.odb: $(call cluster_hashes,build/cluster/global_place.odb flow/cluster/scan_stitch.tcl $(CLUSTER_TCL))
	$(call cluster_stage,scan_stitch)

build/cluster/place.odb: $(call cluster_hashes,build/cluster/scan_stitch.odb flow/cluster/legalize.tcl $(CLUSTER_TCL) $(CLUSTER_SDC_FILES))
	$(call cluster_stage,legalize)

# FLOORPLAN AND SCAN CHECKS
# Each level's placed DEF against the planned floorplan and scan targets.
check_floorplan = mkdir -p build/$(1)/logs && CHECK_LEVEL=$(1) $(2) \
  $(call place_and_route,flow/check_floorplan.tcl) 2>&1 | tee build/$(1)/logs/check_floorplan.log

# The lane is checked at the last stage that CI places, unless told otherwise.
LANE_CHECKED ?= scan_stitch

check-floorplan-lane: build/lane/$(LANE_CHECKED).odb
	$(call check_floorplan,lane,CHECK_DEF=build/lane/$(LANE_CHECKED).def CHECK_FLOORPLAN_DEF=build/lane/floorplan.def)

check-floorplan-cluster: build/cluster/place.odb
	$(call check_floorplan,cluster,CHECK_DEF=build/cluster/place.def LANE_LEF=$(LANE_VIEWS)/stc_lane.lef \
	  CHECK_BUMPS=build/cluster/bumps.tcl)

views-lane: $(LANE_VIEW_FILES)
floorplan-cluster: build/cluster/floorplan.odb
pdn-cluster: build/cluster/pdn.odb
scan-swap-cluster: build/cluster/scan_swap.odb
place-cluster: build/cluster/global_place.odb
scan-stitch-cluster: build/cluster/scan_stitch.odb
legalize-cluster: build/cluster/place.odb

clean-cluster:
	rm -rf build/cluster/*.odb build/cluster/*.def build/cluster/bumps.tcl build/cluster/floorplan.rpt \
	  build/cluster/logs build/cluster/reports

.PHONY: views-lane floorplan-cluster pdn-cluster scan-swap-cluster place-cluster scan-stitch-cluster \
  legalize-cluster check-floorplan-lane check-floorplan-cluster clean-cluster

# LAYOUT PICTURES
# The open OpenROAD draws them offscreen, since the place-and-route tool draws none.
picture_cmd = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl

build/lane/reports/lane.png: build/lane/legalize.def flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_RESOLUTION=0.4 PICTURE_PNG=$@ $(picture_cmd) > build/lane/logs/picture.log 2>&1

build/cluster/reports/cluster.png: build/cluster/place.def build/lane/views/stc_lane.lef flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEF=build/lane/views/stc_lane.lef PICTURE_RESOLUTION=0.8 PICTURE_PNG=$@ $(picture_cmd) > build/cluster/picture.log 2>&1

build/lane/reports/lane_final.png: build/lane/final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_RESOLUTION=0.2 PICTURE_PNG=$@ $(picture_cmd) > build/lane/logs/picture_final.log 2>&1

build/cluster/reports/cluster_final.png: build/cluster/final.def build/lane/views/stc_lane.lef flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEF=build/lane/views/stc_lane.lef PICTURE_RESOLUTION=0.8 PICTURE_PNG=$@ $(picture_cmd) \
	  > build/cluster/logs/picture_final.log 2>&1

pictures: build/lane/reports/lane.png build/cluster/reports/cluster.png
final-pictures: build/lane/reports/lane_final.png build/cluster/reports/cluster_final.png
.PHONY: pictures final-pictures

# CLOCK TREE, ROUTING AND FINAL DATABASE
# These stages time SS and FF in one session, from the slow and fast lane views.
CLUSTER_ROUTE_TCL := $(CLUSTER_TCL) flow/cluster/corners.tcl flow/common/constraints.tcl $(CLUSTER_SDC_FILES)

build/cluster/cts.odb: $(call cluster_hashes,build/cluster/place.odb flow/cluster/cts.tcl tools/clock_tree.tcl $(CLUSTER_ROUTE_TCL) $(LANE_VIEW_FILES))
	$(call cluster_stage,cts)

build/cluster/route.odb: $(call cluster_hashes,build/cluster/cts.odb flow/cluster/route.tcl $(CLUSTER_ROUTE_TCL))
	$(call cluster_stage,route)

build/cluster/final.odb: $(call cluster_hashes,build/cluster/route.odb flow/cluster/final.tcl $(CLUSTER_ROUTE_TCL))
	$(call cluster_stage,final)

build/cluster/final.def: build/cluster/final.odb
	test -f $@

# The top GDS takes the cells from the kit and the lane from its own GDS.
build/cluster/final.gds: build/cluster/final.def flow/cluster/stream.py $(K5_VIEWS)/stc_lane.lef $(K5)/final.gds
	klayout -zz -r flow/cluster/stream.py -rd def_file=build/cluster/final.def -rd gds_file=$@ \
	  -rd lane_lef=$(K5_VIEWS)/stc_lane.lef -rd lane_gds=$(K5)/final.gds \
	  2>&1 | tee build/cluster/logs/stream.log

# SUPPLY SOURCES
# Source points along each bump pad, on every M9 strap of its own net that the
# pad covers. The sign-off configuration includes the committed copy, and its
# rebuilt check compares that copy with this one.
build/cluster/bump_sources.toml: build/cluster/bumps.tcl build/cluster/pdn.odb flow/cluster/bump_sources.py
	python3 flow/cluster/bump_sources.py build/cluster/bumps.tcl build/cluster/pdn.def > $@

signoff/stc_cluster.sources.toml: build/cluster/bump_sources.toml
	cp $< $@

cts-cluster: build/cluster/cts.odb
route-cluster: build/cluster/route.odb
final-cluster: build/cluster/final.odb
gds-cluster: build/cluster/final.gds
bump-sources: signoff/stc_cluster.sources.toml

.PHONY: cts-cluster route-cluster final-cluster gds-cluster bump-sources
