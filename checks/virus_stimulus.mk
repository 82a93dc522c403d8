# POWER-VIRUS STIMULUS
# The bench's virus run with the seed and plusargs of the sign-off bench, whose
# netlist run gives the activity for power and IR. The bench prints the
# cluster's ports once a cycle, and the lines become the hand-off file.
STIMULUS := build/stimulus
VIRUS_STIMULUS := $(STIMULUS)/stc_cluster_virus.txt
BENCH_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/stc_cluster.json)
VIRUS_PLUSARGS := +test=virus +period_ns=$(BENCH_PERIOD_NS)
BENCH_FILES := checks/sequential_cells.sv $(CHECK_MODELS) $(K5_CLUSTER_RTL) tb/stc_tb.sv
BENCH_INCLUDES := tb/stc_tb_common.svh

$(VIRUS_STIMULUS): $(call checks_hashes,$(BENCH_FILES) $(BENCH_INCLUDES) designs/stc_cluster.json)
	@mkdir -p $(@D)
	$(call simulate_rtl,stc_tb,+incdir+tb $(BENCH_FILES),$(VIRUS_PLUSARGS) +stimulus_out) > $(STIMULUS)/virus.log 2>&1
	grep -E '^(INFO (test|result)|BENCH)' $(STIMULUS)/virus.log
	grep -qx 'BENCH PASS' $(STIMULUS)/virus.log
	sed -n 's/^STIMULUS //p' $(STIMULUS)/virus.log > $@
	@echo "virus stimulus: $$(grep -vc '^#' $@) cycles in $@"

virus-stimulus: $(VIRUS_STIMULUS)

# REPLAY OF THE STIMULUS
# The bench drives every input from the file and still checks each result
# against its own reference, the full rate and the cycle limit. The run must
# pass and end with the cycle count, beat counts and result digest of the run
# that wrote the file.
VIRUS_REPLAY_INPUT ?= $(VIRUS_STIMULUS)
VIRUS_REPLAY_LOG ?= $(STIMULUS)/replay.log
replay_summary = grep -E '^INFO (test|result digest)' $(1)

check-virus-replay: $(VIRUS_STIMULUS)
	status=0; \
	  $(call simulate_rtl,stc_tb,+incdir+tb $(BENCH_FILES),$(VIRUS_PLUSARGS) +stimulus_in=$(VIRUS_REPLAY_INPUT)) \
	    > $(VIRUS_REPLAY_LOG) 2>&1 || status=$$?; \
	  grep -E '^(BENCH|INFO (test|result|stimulus))' $(VIRUS_REPLAY_LOG) | head -30; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(VIRUS_REPLAY_LOG); then \
	    echo "virus replay: FAIL, the bench did not pass from $(VIRUS_REPLAY_INPUT)"; exit 1; fi; \
	  if [ -z "$$($(call replay_summary,$(VIRUS_REPLAY_LOG)))" ] || \
	    ! diff <($(call replay_summary,$(STIMULUS)/virus.log)) <($(call replay_summary,$(VIRUS_REPLAY_LOG))); then \
	    echo "virus replay: FAIL, the results differ from the run that wrote the stimulus"; exit 1; fi; \
	  echo "virus replay: PASS, as written:" $$($(call replay_summary,$(VIRUS_REPLAY_LOG)) | cut -d' ' -f2-)

.PHONY: virus-stimulus check-virus-replay
