# PROTOCOL MODELS
MODEL_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc -std=c11 -O2 -mcx16
comma := ,

# A run can also set numeric constants (NAME=VALUE) and leave out one group of covers, which
# runs from its heading comment to the next blank line.
# $(call model_verifier,run,model,constants to set false,constants to set,cover group left out)
define model_verifier
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach name,$(3),-e 's/\<$(name) : true;/$(name) : false;/') \
	  $(foreach setting,$(4),-e 's/\<$(firstword $(subst =, ,$(setting))) : [0-9]*;/$(subst =, : ,$(setting));/') \
	  $(if $(5),-e '/^-- $(5)$$/$(comma)/^$$/d') \
	  $(MODEL_SOURCE)$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# $(call model_pass,run,model,constants to set false,constants to set,cover group left out)
define model_pass
	$(call model_verifier,$(1),$(2),$(3),$(4),$(5))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	grep "states, " $(MODEL_BUILD)/$(1).log
endef

# A fault run must end with a counterexample, not a pass or a time-out.
# $(call model_fault,run,model,constants to set false,constants to set,cover group left out)
define model_fault
	$(call model_verifier,$(1),$(2),$(3),$(4),$(5))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log || true
	grep -q "error(s) found" $(MODEL_BUILD)/$(1).log
	! grep -q "No error found" $(MODEL_BUILD)/$(1).log
	grep -m 1 "Assertion failed\|violated\|deadlock" $(MODEL_BUILD)/$(1).log
endef

.PHONY: model model-faults

model:
	$(call model_pass,messages,srb_messages,)
	$(call model_pass,messages_liveness,srb_messages,CORE_RESET)
	$(call model_pass,pipeline,srb_pipeline,,,CASES AT THE WAKE LIMIT)
	$(call model_pass,pipeline_wake_limit,srb_pipeline,ALL_REQUESTS,TOKENS=5,CASES OF RELEASES AND OVERLAPPING REQUESTS)

model-faults:
	$(call model_fault,fault_release_after_accept,srb_messages,RELEASE_AFTER_ACCEPT)
	$(call model_fault,fault_reset_clears_read_path,srb_messages,RESET_CLEARS_READ_PATH)
	$(call model_fault,fault_single_return,srb_messages,SINGLE_RETURN)
	$(call model_fault,fault_round_trip,srb_messages,ROUND_TRIP)
	$(call model_fault,fault_fence_restart,srb_messages,FENCE_RESTART CORE_RESET)
	$(call model_fault,fault_mask_picked,srb_pipeline,MASK_PICKED,,CASES AT THE WAKE LIMIT)
	$(call model_fault,fault_woken_from_pick,srb_pipeline,WOKEN_FROM_PICK,,CASES AT THE WAKE LIMIT)
	$(call model_fault,fault_forward_to_wake,srb_pipeline,FORWARD_TO_WAKE,,CASES AT THE WAKE LIMIT)
	$(call model_fault,fault_forward_to_join,srb_pipeline,FORWARD_TO_JOIN,TOKENS=5,CASES AT THE WAKE LIMIT)
	$(call model_fault,fault_count_ready_only,srb_pipeline,COUNT_READY_ONLY,,CASES AT THE WAKE LIMIT)
	$(call model_fault,fault_error_wake_any_time,srb_pipeline,ERROR_WAKE_ANY_TIME,,CASES AT THE WAKE LIMIT)
	$(call model_fault,fault_wake_limit,srb_pipeline,ALL_REQUESTS WAKE_LIMIT,TOKENS=5,CASES OF RELEASES AND OVERLAPPING REQUESTS)
