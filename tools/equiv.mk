# EQUIVALENCE
# The lane netlist after scan stitch and legalization is proved against the
# lane RTL with scan_en held low. The checker refuses a path through a
# symbolic link and any input in its working folder, so it runs in the real
# build/equiv folder with every input one level below.
EQUIV := build/equiv
EQUIV_DB ?= build/lane/legalize.odb
EQUIV_HINTS ?= build/synth/lane/stages
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= $(THREADS)

EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
EQUIV_LIBERTY = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# REFERENCE
# Macros are Liberty cells without a function, so both sides keep them as
# boxes compared at their pins.
$(EQUIV)/lane/reference/stc_lane.v: $(call hashes,$(LANE_RTL) tools/equiv.mk) $(STAMPS)/setting/PAIRS
	@mkdir -p $(@D)
	gatesyn ref --top stc_lane -D STC_PAIRS=$(PAIRS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(@D)/stc_lane.findings -o $@ $(LANE_RTL) \
	  2>&1 | tee $(@D)/reference.log

# CANDIDATE
$(EQUIV)/lane/netlist/stc_lane.v: $(call hashes,$(EQUIV_DB) tools/equiv/netlist.tcl)
	@mkdir -p $(@D)
	EQUIV_DB=$(EQUIV_DB) EQUIV_PLACED=$(EQUIV)/lane/placed.v EQUIV_CANDIDATE=$@ \
	  $(call place_and_route,tools/equiv/netlist.tcl) 2>&1 | tee $(EQUIV)/lane/netlist.log

# BROKEN COPY
$(EQUIV)/broken/netlist/stc_lane.v: $(EQUIV)/lane/netlist/stc_lane.v tools/equiv/break_gate.py
	@mkdir -p $(@D)
	python3 tools/equiv/break_gate.py $< $@

# JOB
# $(call equivalence,RUN) runs the job of build/equiv/RUN on RUN/netlist.
equivalence = cd "$$(realpath $(EQUIV))" && \
  sed -e 's|@REFERENCE@|lane/reference/stc_lane.v|g' -e 's|@CANDIDATE@|$(1)/netlist/stc_lane.v|' \
    -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
    -e "s|@HINTS@|$$(realpath $(CURDIR)/$(EQUIV_HINTS))|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@OUT@|$(1)|' \
    $(CURDIR)/tools/equiv/stc_lane.yaml.in > $(1)/job.yaml && \
  eqcheck --config $(1)/job.yaml 2>&1 | tee $(1)/eqcheck.out

eq-lane: $(EQUIV)/lane/reference/stc_lane.v $(EQUIV)/lane/netlist/stc_lane.v tools/equiv/stc_lane.yaml.in
	$(call equivalence,lane)

eq-lane-broken: $(EQUIV)/lane/reference/stc_lane.v $(EQUIV)/broken/netlist/stc_lane.v tools/equiv/stc_lane.yaml.in
	$(call equivalence,broken)

.PHONY: eq-lane eq-lane-broken
