# K5 ECO
# The release-1.0 lane is built by the lane flow from the frozen RTL. The fix
# of design review K5 is a patch in eco/k5 that make applies to a copy of the
# RTL, and the routed release-1.0 lane is changed by the scripts below. Every
# view of the released lane comes from build/lane/k5.
k5_hashes = $(addprefix build/stamps/,$(addsuffix .sha256,$(1)))

K5_PATCHED := stc_lane_ctrl.sv stc_lane_in.sv
K5_RTL := $(addprefix $(K5)/rtl/,$(K5_PATCHED))
K5_LANE_RTL := $(foreach file,$(LANE_RTL),$(if $(filter $(notdir $(file)),$(K5_PATCHED)),$(K5)/rtl/$(notdir $(file)),$(file)))
K5_CLUSTER_RTL := $(foreach file,$(CLUSTER_RTL),$(if $(filter $(notdir $(file)),$(K5_PATCHED)),$(K5)/rtl/$(notdir $(file)),$(file)))
K5_VIEW_FILES := $(K5_VIEWS)/stc_lane.lef $(foreach corner,slow typical fast,$(K5_VIEWS)/stc_lane_$(corner).lib)

# PATCHED RTL
# The patch names the frozen files as a/rtl and b/rtl, and is applied to copies
# in a folder of its own, which the patch tool reaches by its real path.
$(K5)/rtl/.patched: $(call k5_hashes,$(addprefix rtl/,$(K5_PATCHED)) eco/k5/rtl.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix rtl/,$(K5_PATCHED)) $(@D)
	patch --quiet --forward --reject-file=- -p2 -d "$$(realpath $(@D))" < eco/k5/rtl.patch
	touch $@

$(K5_RTL): $(K5)/rtl/.patched
	test -f $@

# Descriptions of both levels with the patched files, for sign-off.
$(K5)/stc_%.json: designs/stc_%.json flow/k5_design.py $(K5)/rtl/.patched
	python3 flow/k5_design.py $< --patched $(K5_RTL) --out $@

K5_DESIGNS := $(K5)/stc_lane.json $(K5)/stc_cluster.json

k5-rtl: $(K5_RTL) $(K5_DESIGNS)

# SYNTHESIS
$(K5)/synth.v: $(call k5_hashes,$(K5_LANE_RTL) $(LANE_SDC) $(SYNTH_INPUTS) tools/tools.mk) $(STAMPS)/setting/PAIRS
	@mkdir -p build/synth/lane_k5 $(K5)
	$(call synthesize,stc_lane,$(PAIRS),build/synth/lane_k5,$@,constraints/stc_lane_func.sdc,$(K5_LANE_RTL),) \
	  2>&1 | tee build/synth/lane_k5/synth.log

# ECO STAGES
# cones: the fan-in cones of the changed registers in the new netlist
# eco: cones replaced and old ones swept in the routed lane, then placement and routing
# repair: sizing and buffering of the new logic alone, fill
# final: database, DEF, netlist and parasitics
k5_stage = mkdir -p $(K5)/logs && $(call place_and_route,flow/lane/$(1).tcl) 2>&1 | tee $(K5)/logs/$(1).log

$(K5)/cones.tcl: $(call k5_hashes,$(K5)/synth.v eco/k5/registers.txt flow/lane/eco_k5_cones.tcl \
  flow/common/platform.tcl flow/common/lef.tcl)
	$(call k5_stage,eco_k5_cones)

$(K5)/route.odb: $(call k5_hashes,build/lane/final.odb build/lane/final.spef $(K5)/cones.tcl eco/k5/registers.txt flow/lane/eco_k5.tcl \
  $(LANE_LAYOUT_TCL))
	$(call k5_stage,eco_k5)

$(K5)/repair.odb: $(call k5_hashes,$(K5)/route.odb flow/lane/eco_k5_repair.tcl $(LANE_LAYOUT_TCL))
	$(call k5_stage,eco_k5_repair)

$(K5)/final.def: $(call k5_hashes,$(K5)/repair.odb flow/lane/eco_k5_final.tcl $(LANE_LAYOUT_TCL))
	$(call k5_stage,eco_k5_final)

$(K5)/final.odb $(K5)/final.v $(K5)/final.spef: $(K5)/final.def
	test -f $@

$(K5)/final.gds: $(call k5_hashes,$(K5)/final.def flow/lane/stream.py)
	klayout -zz -r flow/lane/stream.py -rd def_file=$(K5)/final.def -rd gds_file=$@ \
	  -rd allow_empty='fake' 2>&1 | tee $(K5)/logs/stream.log

# VIEWS
# The released lane's abstract and timing views, one session a corner. The
# top's layout keeps the release-1.0 views of build/lane/views, and sign-off,
# flat timing and the hand-off read these.
$(K5_VIEWS)/stc_lane_%.lib: $(call k5_hashes,$(K5)/final.odb flow/lane/views.tcl flow/cluster/kit.tcl $(LANE_VIEW_SDC))
	@mkdir -p $(K5_VIEWS)/logs
	LANE_VIEWS=$(K5_VIEWS) LANE_DB=$(K5)/final.odb LANE_SDC_DIR=constraints CORNER=$* \
	  $(call place_and_route,flow/lane/views.tcl) 2>&1 | tee $(K5_VIEWS)/logs/$*.log

$(K5_VIEWS)/stc_lane.lef: $(K5_VIEWS)/stc_lane_slow.lib
	test -f $@

# SAME ABSTRACT
# The ECO keeps the lane's outline, pins and pin order, so the abstract of the
# released lane must equal the release-1.0 abstract in its macro size and in
# every pin's name, direction, layer and shape.
$(K5)/abstract_diff.txt: $(K5_VIEWS)/stc_lane.lef $(LANE_VIEWS)/stc_lane.lef flow/lef_pins.py
	python3 flow/lef_pins.py $(LANE_VIEWS)/stc_lane.lef > $(K5)/abstract_release_1_0.txt
	python3 flow/lef_pins.py $(K5_VIEWS)/stc_lane.lef > $(K5)/abstract_k5.txt
	diff $(K5)/abstract_release_1_0.txt $(K5)/abstract_k5.txt > $@.tmp; \
	  status=$$?; mv $@.tmp $@; test $$status -eq 0 || { cat $@; echo "abstract: FAIL"; exit 1; }
	echo "abstract: PASS, $$(wc -l < $(K5)/abstract_k5.txt) lines of outline and pins equal" | tee -a $@

eco-k5: $(K5)/final.gds
views-k5: $(K5_VIEW_FILES)
abstract-k5: $(K5)/abstract_diff.txt

# PICTURES
# The routed lane as the other levels are drawn, and a plan of the cells that
# the ECO added and removed.
$(K5)/reports/lane_final.png: $(K5)/final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_RESOLUTION=0.2 PICTURE_PNG=$@ $(picture_cmd) > $(K5)/logs/picture_final.log 2>&1

K5_PICTURE_LEF := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

$(K5)/reports/eco_cells.png: build/lane/final.def $(K5)/final.def flow/lane/eco_k5_picture.py
	@mkdir -p $(@D)
	python3 flow/lane/eco_k5_picture.py --start build/lane/final.def --final $(K5)/final.def \
	  --lef $(K5_PICTURE_LEF) --png $@ --scale 4

pictures-k5: $(K5)/reports/lane_final.png $(K5)/reports/eco_cells.png

.PHONY: k5-rtl eco-k5 views-k5 abstract-k5 pictures-k5
