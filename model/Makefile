BUILD ?= ../build/models
THREADS ?= 4
TIME_LIMIT ?= 300

deadlock_omb_msg := stuck
deadlock_omb_window := off

# switch, value that breaks the design, message the verifier must report
mutant_omb_msg.slots := CREDITS_FROM_ENTRIES_ONLY|request credits match free resources
mutant_omb_msg.age := MATCH_BY_AGE|R or B matched to another request
mutant_omb_msg.region := DEVICE_PAIR_IN_REGION|reaches its target ahead of an older one of its stream
mutant_omb_window.age := MATCH_BY_AGE|matched to another request
mutant_omb_window.stage2 := STAGE2_BYPASS|request issued against the ordering rules
mutant_omb_window.clear := CLEAR_BYPASS|dependencies point to valid, older, pending entries
mutant_omb_window.oldest := OLDEST_FIRST|Device request issued ahead of an older one of its stream
mutant_omb_window.region := BYPASS_REGION|request issued against the ordering rules

MODELS := omb_msg omb_window
MUTANTS := omb_msg.slots omb_msg.age omb_msg.region omb_window.age omb_window.stage2 omb_window.clear \
  omb_window.oldest omb_window.region

.PHONY: model mutants clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

mutants: $(MUTANTS:%=$(BUILD)/%.fail)

$(BUILD)/%.log: %.m
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --pack-state off --deadlock-detection $(deadlock_$*) \
	  --output $(BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.run 2>&1 \
	  || { tail -n 60 $(BUILD)/$*.run; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.run
	grep -A3 'State Space Explored' $(BUILD)/$*.run
	mv $(BUILD)/$*.run $@

# each mutant flips one switch to the broken design and must fail with its message
model_of = $(basename $*)
switch_of = $(word 1,$(subst |, ,$(mutant_$*)))
message_of = $(wordlist 2,99,$(subst |, ,$(mutant_$*)))

$(BUILD)/%.fail: $(MODELS:%=%.m)
	@mkdir -p $(BUILD)
	sed 's/^  $(switch_of): \(true\|false\);/  $(switch_of): FLIP_\1;/; s/FLIP_true/false/; s/FLIP_false/true/' \
	  $(model_of).m > $(BUILD)/$*.m
	! cmp -s $(model_of).m $(BUILD)/$*.m
	rumur --threads $(THREADS) --pack-state off --deadlock-detection $(deadlock_$(model_of)) \
	  --output $(BUILD)/$*.c $(BUILD)/$*.m
	cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.run 2>&1
	grep -q '$(message_of)' $(BUILD)/$*.run
	mv $(BUILD)/$*.run $@

clean:
	rm -rf $(BUILD)
