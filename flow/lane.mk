# The same stamp files as the Makefile's hashes function, under a name of this
# file's own, so the rules below do not depend on where the file is included.
lane_hashes = $(addprefix build/stamps/,$(addsuffix .sha256,$(1)))

LANE_LAYOUT_TCL := flow/lane/corners.tcl flow/common/platform.tcl flow/common/constraints.tcl \
  constraints/stc_lane_func.sdc constraints/stc_lane_common.sdc
lane_layout_stage = mkdir -p build/lane/logs && $(call place_and_route,flow/lane/$(1).tcl) 2>&1 | tee build/lane/logs/$(1).log

# CLOCK TREE, ROUTING AND FINAL DATABASE
build/lane/cts.odb: $(call lane_hashes,build/lane/legalize.odb flow/lane/cts.tcl tools/clock_tree.tcl $(LANE_LAYOUT_TCL))
	$(call lane_layout_stage,cts)

build/lane/route.odb: $(call lane_hashes,build/lane/cts.odb flow/lane/route.tcl $(LANE_LAYOUT_TCL))
	$(call lane_layout_stage,route)

# Setup margin for the flat timing under the top, by Vt swaps on the routed
# database.
build/lane/eco.odb: $(call lane_hashes,build/lane/route.odb flow/lane/eco.tcl $(LANE_LAYOUT_TCL))
	$(call lane_layout_stage,eco)

build/lane/final.def: $(call lane_hashes,build/lane/eco.odb flow/lane/final.tcl $(LANE_LAYOUT_TCL))
	$(call lane_layout_stage,final)

# GDS
# Cell layouts are merged by KLayout with the platform's layer map. The fake
# memories have no layout and stay empty cells.
build/lane/final.gds: $(call lane_hashes,build/lane/final.def flow/lane/stream.py)
	klayout -zz -r flow/lane/stream.py -rd def_file=build/lane/final.def -rd gds_file=$@ \
	  -rd allow_empty='fake' 2>&1 | tee build/lane/logs/stream.log

cts-lane: build/lane/cts.odb
route-lane: build/lane/route.odb
eco-lane: build/lane/eco.odb
final-lane: build/lane/final.def
gds-lane: build/lane/final.gds

.PHONY: cts-lane route-lane eco-lane final-lane gds-lane

# MACRO POWER VIEWS
# Run-time copies of the macro views without their own power, for the power
# and IR checks of both levels. CI makes them from parallel steps, so each
# copy is written aside and moved into place.
MACRO_VIEWS := $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,build/macros/$(macro).lib)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/power/macro_views.py
	@mkdir -p $(@D)
	tmp=$$(mktemp $@.XXXXXX) && python3 flow/power/macro_views.py $< $$tmp && mv $$tmp $@

macro-views: $(MACRO_VIEWS)
.PHONY: macro-views
