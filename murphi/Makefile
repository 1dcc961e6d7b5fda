export BUILD ?= $(abspath $(CURDIR)/../build/murphi)
export THREADS ?= 4
export LIMIT ?= 300

# each broken run is a name, a model and the constants that break one rule.
# the pipeline runs use 3 requests, because a liveness failure is only reported
# after the whole state space is explored, which takes too long at 4
# the shared unlock run needs 3 waiter slots, because with 4 the ordinary channel
# always has room for the unlock of one of 3 requesters
BROKEN = \
  messages_no_slot_dependency:lock_messages:FAULT=1 \
  messages_first_entry_only:lock_messages:FAULT=2 \
  messages_no_widening:lock_messages:FAULT=3 \
  messages_shared_unlock:lock_messages:FAULT=4,SLOTS=3,HOLDER_ACCESS=0 \
  messages_widened_request:lock_messages:FAULT=5 \
  messages_no_recheck:lock_messages:FAULT=6 \
  pipeline_no_bypass:lock_pipeline:FAULT=1,REQUESTS=3 \
  pipeline_single_dependency:lock_pipeline:FAULT=2,REQUESTS=3 \
  pipeline_threshold_batch:lock_pipeline:FAULT=3,REQUESTS=3 \
  pipeline_no_recheck:lock_pipeline:FAULT=4,REQUESTS=3

.PHONY: all lock_messages lock_pipeline faults holder_hang clean

all: lock_messages lock_pipeline

lock_messages lock_pipeline:
	./run_model.sh $@.m $@

# every broken run must end in an error trace
faults:
	@for run in $(BROKEN); do \
	  name=$${run%%:*}; rest=$${run#*:}; model=$${rest%%:*}; settings=$$(echo $${rest#*:} | tr , ' '); \
	  ./run_model.sh $$model.m $$name $$settings; status=$$?; \
	  [ $$status -eq 1 ] || { echo "$$name: the broken rule was not caught"; exit 1; }; \
	done

# a holder that breaks the software rule hangs, and this run must show it
holder_hang:
	./run_model.sh lock_messages.m messages_holder_hang SOFTWARE_RULE=0; status=$$?; \
	[ $$status -eq 1 ] || { echo "messages_holder_hang: the hang was not found"; exit 1; }

clean:
	rm -rf $(BUILD)
