# protocol models of the retry aligner, run outside ci

MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc -O2 -mcx16

# model:variant:outcome, where the outcome is pass or the check that the
# variant must trip, with spaces written as underscores
MODEL_RUNS := \
  messages:0:pass \
  messages:1:pass \
  messages:2:holding_buffer_overflow \
  messages:3:credit_beyond_the_l2_return_buffer \
  messages:4:data_marked_good \
  messages:5:data_marked_good \
  messages:6:every_read_is_released \
  messages:7:every_read_is_released \
  pipeline:0:pass \
  pipeline:1:l2_word_from_an_unread_buffer \
  pipeline:2:l2_word_out_of_request_order \
  pipeline:3:release_without_a_credit \
  pipeline:4:every_read_is_released

MODEL_LOGS := $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(word 1,$(subst :, ,$(run)))-$(word 2,$(subst :, ,$(run))).log)

# a verifier that runs out of time leaves a log without "exit 0" or "exit 1"
$(MODEL_BUILD)/%.log: model/messages.m model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	name=$*; source=$${name%-*}; variant=$${name##*-}; \
	sed "s/^  VARIANT : 0;/  VARIANT : $$variant;/" model/$$source.m > $(MODEL_BUILD)/$*.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@

model: $(MODEL_LOGS)
	@failures=0; \
	for run in $(MODEL_RUNS); do \
	  source=$${run%%:*}; rest=$${run#*:}; variant=$${rest%%:*}; outcome=$${rest#*:}; \
	  log=$(MODEL_BUILD)/$$source-$$variant.log; \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$log | awk '{print $$1}'); \
	  if [ "$$outcome" = pass ]; then \
	    if grep -q '^exit 0$$' $$log && grep -q 'No error found' $$log; then \
	      echo "$$source variant $$variant: no error in $$states states"; \
	    else \
	      echo "$$source variant $$variant: FAILED, see $$log"; failures=$$((failures + 1)); \
	    fi; \
	  else \
	    check=$$(echo $$outcome | tr _ ' '); \
	    if grep -q '^exit 1$$' $$log && grep -q "$$check" $$log; then \
	      echo "$$source variant $$variant: tripped '$$check' as required"; \
	    else \
	      echo "$$source variant $$variant: FAILED to trip '$$check', see $$log"; failures=$$((failures + 1)); \
	    fi; \
	  fi; \
	done; \
	test $$failures -eq 0
