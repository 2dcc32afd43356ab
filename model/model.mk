MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= gcc

# runs that must find no error
MODEL_RUNS := \
  messages_traffic \
  messages_reads \
  messages_bases \
  messages_open_limit \
  messages_enable \
  messages_core_reset \
  messages_media_reset \
  messages_both_resets \
  messages_apb_reset \
  pipeline \
  pipeline_forward_set \
  pipeline_forward_cleared

messages_traffic.source := wgu_messages.m
messages_traffic.set := TAGS=3 OPENINGS=4 READS=1 CORE_RESETS=0 MEDIA_RESETS=0

messages_reads.source := wgu_messages.m
messages_reads.set := TAGS=3 OPENINGS=3 READS=2 CORE_RESETS=0 MEDIA_RESETS=0

messages_bases.source := wgu_messages.m
messages_bases.set := TAGS=3 OPENINGS=3 READS=1 BASES=2 CORE_RESETS=0 MEDIA_RESETS=0 TIMEOUTS=0

messages_open_limit.source := wgu_messages.m
messages_open_limit.set := TAGS=3 OPENINGS=4 READS=1 CORE_RESETS=0 MEDIA_RESETS=0 OPEN_LIMIT=2 TIMEOUTS=0

messages_enable.source := wgu_messages.m
messages_enable.set := TAGS=3 OPENINGS=3 READS=1 CORE_RESETS=0 MEDIA_RESETS=0 DISABLES=1

messages_core_reset.source := wgu_messages.m
messages_core_reset.set := TAGS=3 OPENINGS=3 READS=1 CORE_RESETS=1 MEDIA_RESETS=0

messages_media_reset.source := wgu_messages.m
messages_media_reset.set := TAGS=3 OPENINGS=3 READS=1 CORE_RESETS=0 MEDIA_RESETS=1

messages_both_resets.source := wgu_messages.m
messages_both_resets.set := TAGS=2 OPENINGS=3 READS=1 CORE_RESETS=1 MEDIA_RESETS=1

messages_apb_reset.source := wgu_messages.m
messages_apb_reset.set := TAGS=3 OPENINGS=3 READS=1 CORE_RESETS=0 MEDIA_RESETS=0 APB_RESETS=1 TIMEOUT_ON=false TIMEOUT_WRITES=1

pipeline.source := wgu_pipeline.m
pipeline.set := FORWARD_OFF_CHANGES=0

pipeline_forward_set.source := wgu_pipeline.m
pipeline_forward_set.set := FORWARD_OFF_CHANGES=1 TIMEOUTS=0

pipeline_forward_cleared.source := wgu_pipeline.m
pipeline_forward_cleared.set := FORWARD_OFF_START=true FORWARD_OFF_CHANGES=1 TIMEOUTS=0

# two changes of the bit within a run (0, 1, 0 and 1, 0, 1); longer, so each is run on its own with a stated time limit
# (make model-run-pipeline_forward_twice MODEL_TIME_LIMIT=...) and is not one of the runs of make model
pipeline_forward_twice.source := wgu_pipeline.m
pipeline_forward_twice.set := FORWARD_OFF_CHANGES=2 TIMEOUTS=0

pipeline_forward_twice_cleared.source := wgu_pipeline.m
pipeline_forward_twice_cleared.set := FORWARD_OFF_START=true FORWARD_OFF_CHANGES=2 TIMEOUTS=0

# earlier rules of the specification, each of which must still show its counterexample
MODEL_FAULTS := \
  fault_unstarted_write_kept \
  fault_open_limit \
  fault_enable_wait \
  fault_opening_while_disabled \
  fault_presetn_enable_wait \
  fault_commit_starved \
  fault_forward_dropped \
  fault_waiting_read_forwarded \
  fault_waiting_read_overtaken

fault_unstarted_write_kept.source := wgu_messages.m
fault_unstarted_write_kept.set := TAGS=2 OPENINGS=2 READS=1 CORE_RESETS=1 MEDIA_RESETS=0 CORE_RESET_DISCARDS_UNSTARTED=false
fault_unstarted_write_kept.expect := stale record acknowledge accepted

fault_open_limit.source := wgu_messages.m
fault_open_limit.set := TAGS=3 OPENINGS=3 READS=1 CORE_RESETS=0 MEDIA_RESETS=0 OPEN_LIMIT=2 TIMEOUTS=0 HOST_OPENS_WITHIN_LIMIT=false
fault_open_limit.expect := deadlock

fault_enable_wait.source := wgu_messages.m
fault_enable_wait.set := TAGS=2 OPENINGS=2 READS=1 CORE_RESETS=0 MEDIA_RESETS=0 TIMEOUTS=0 DISABLES=1 HELD_GROUPS_EXCEPTED=false
fault_enable_wait.expect := deadlock

fault_opening_while_disabled.source := wgu_messages.m
fault_opening_while_disabled.set := TAGS=2 OPENINGS=2 READS=1 CORE_RESETS=0 MEDIA_RESETS=0 TIMEOUTS=0 DISABLES=1 HOST_OPENS_WHILE_ENABLED=false
fault_opening_while_disabled.expect := deadlock

fault_presetn_enable_wait.source := wgu_messages.m
fault_presetn_enable_wait.set := TAGS=2 OPENINGS=2 READS=1 CORE_RESETS=0 MEDIA_RESETS=0 APB_RESETS=1 TIMEOUT_ON=false HELD_GROUPS_EXCEPTED=false
fault_presetn_enable_wait.expect := deadlock

fault_commit_starved.source := wgu_pipeline.m
fault_commit_starved.set := COMMIT_READ_AGES=false
fault_commit_starved.expect := forwards hold a commit read back

fault_forward_dropped.source := wgu_pipeline.m
fault_forward_dropped.set := FORWARD_OFF_CHANGES=1 TIMEOUTS=0 DECISION_HOLDS_SETTING=false
fault_forward_dropped.expect := read decided with forwarding on sent to media

fault_waiting_read_forwarded.source := wgu_pipeline.m
fault_waiting_read_forwarded.set := FORWARD_OFF_START=true FORWARD_OFF_CHANGES=1 TIMEOUTS=0 DECISION_HOLDS_SETTING=false
fault_waiting_read_forwarded.expect := read decided with forwarding off reads staging

fault_waiting_read_overtaken.source := wgu_pipeline.m
fault_waiting_read_overtaken.set := FORWARD_OFF_START=true TIMEOUTS=0 LATER_GROUP_ACCEPTED=false
fault_waiting_read_overtaken.expect := waiting read returns a later group

# the message model has no idle step, so a state without a successor is a
# deadlock; the pipeline model idles, so a state that only repeats itself is
deadlock_wgu_messages.m := stuck
deadlock_wgu_pipeline.m := stuttering

.PHONY: model model-counterexamples

model:
	@failed=""; \
	for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-run-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL:$$failed"; exit 1; fi; \
	echo "model: all runs pass"

model-counterexamples:
	@failed=""; \
	for run in $(MODEL_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-fault-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "model-counterexamples: FAIL:$$failed"; exit 1; fi; \
	echo "model-counterexamples: every earlier rule fails as recorded"

# constants are set by rewriting their lines, and a setting that matches no line stops the run
define model_build
	@command -v rumur >/dev/null || { echo "model $*: FAIL, rumur not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$($*.source) $(MODEL_BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || { echo "model $*: FAIL, no constant $$name"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(deadlock_$($*.source)) \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
endef

# the top Makefile runs recipes under bash -e, so the checker's exit status
# is caught with || rather than read from $$? afterwards
model-run-%:
	$(model_build)
	@start=$$(date +%s); \
	status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, stopped after $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for the error" $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL after $$seconds s, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass, $$states states in $$seconds s"

model-fault-%:
	$(model_build)
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$($*.expect)" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: counterexample found ($($*.expect))"; \
	else \
	  echo "model $*: FAIL, expected \"$($*.expect)\", trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
