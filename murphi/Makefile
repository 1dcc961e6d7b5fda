export BUILD ?= $(abspath $(CURDIR)/../build/murphi)
export THREADS ?= 4
export LIMIT ?= 300

# each broken run is a name, a model and the constants that break one rule.
# the pipeline runs use 3 requests, because a liveness failure is only reported
# after the whole state space is explored, which takes too long at 4
BROKEN = \
  messages_no_slot_dependency:lock_messages:FAULT=1 \
  messages_first_entry_only:lock_messages:FAULT=2 \
  messages_no_widening:lock_messages:FAULT=3 \
  messages_shared_unlock:lock_messages:FAULT=4 \
  messages_holder_access:lock_messages:HOLDER_ACCESS=1 \
  pipeline_no_bypass:lock_pipeline:FAULT=1,REQUESTS=3 \
  pipeline_single_dependency:lock_pipeline:FAULT=2,REQUESTS=3 \
  pipeline_threshold_batch:lock_pipeline:FAULT=3,REQUESTS=3

.PHONY: all lock_messages lock_pipeline faults clean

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

clean:
	rm -rf $(BUILD)
