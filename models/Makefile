# Protocol models

RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -std=gnu11 -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 600
BUILD ?= ../build/model

MESSAGES := hte_messages hte_messages_cam_full hte_messages_delete
PIPELINE := hte_cam_pipeline hte_cam_pipeline_cam_full
BROKEN := $(addprefix broken_messages_,1 2 3 4 5 6 7 8 9 10 11) \
          $(addprefix broken_pipeline_,1 2 3 4 5 6 7 8 9 10)

.PHONY: all messages pipeline broken check_rumur clean $(MESSAGES) $(PIPELINE) $(BROKEN)

all: messages pipeline broken

messages: $(MESSAGES)

pipeline: $(PIPELINE)

broken: $(BROKEN)

check_rumur:
	@command -v $(RUMUR) > /dev/null || { echo "error: rumur must be installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)

# Sizes and broken variants are set by rewriting constants in a copy of the model.
# Arguments: name, model, constants as NAME=VALUE, deadlock mode, threads.
define variant
	@echo "== $(1): generating"
	@cp $(2).m $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $(BUILD)/$(1).m || { echo "error: no constant $$name in $(2).m"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $(BUILD)/$(1).m; \
	done
	@$(RUMUR) --threads $(5) --deadlock-detection $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@echo "== $(1): compiling"
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A model passes only when the search finishes with no error inside the time limit.
define passes
	$(call variant,$(1),$(2),$(3),$(4),$(THREADS))
	@echo "== $(1): searching"
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$(1).log | tail -1; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): search not finished in $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  grep -A2 "error trace for" $(BUILD)/$(1).log; echo "FAIL $(1): see $(BUILD)/$(1).log"; exit 1; fi; \
	echo "PASS $(1)"
endef

# A broken variant passes only when the search stops on the expected error.
# It searches on one thread: with several, the first error found varies from run to run, and
# broken_messages_8 stopped on another error in about one run of four.
define fails
	$(call variant,$(1),$(2),$(3) MUTANT=$(5),$(4),1)
	@echo "== $(1): searching, expecting: $(6)"
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): search not finished in $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q "$(6)" $(BUILD)/$(1).log; then \
	  echo "PASS $(1): fired after $$(grep -c '^Rule' $(BUILD)/$(1).log) steps"; \
	else \
	  echo "FAIL $(1): expected error not reported"; exit 1; fi
endef

MESSAGES_CAM_FULL := ENTRIES=1
MESSAGES_DELETE := KEYS=1 ENTRIES=1 CREDITS=2 BROADCAST_DEPTH=3 CPU_DELETE=true
PIPELINE_CAM_FULL := ENTRIES=1 DROP_DEPTH=2

hte_messages: check_rumur
	$(call passes,$@,hte_messages,,stuck)

hte_messages_cam_full: check_rumur
	$(call passes,$@,hte_messages,$(MESSAGES_CAM_FULL),stuck)

hte_messages_delete: check_rumur
	$(call passes,$@,hte_messages,$(MESSAGES_DELETE),stuck)

hte_cam_pipeline: check_rumur
	$(call passes,$@,hte_cam_pipeline,,stuttering)

hte_cam_pipeline_cam_full: check_rumur
	$(call passes,$@,hte_cam_pipeline,$(PIPELINE_CAM_FULL),stuttering)

# Message model, broken variants
broken_messages_1: check_rumur
	$(call fails,$@,hte_messages,,stuck,1,stale glean opens a new entry)

broken_messages_2: check_rumur
	$(call fails,$@,hte_messages,,stuck,2,stale glean opens a new entry)

broken_messages_3: check_rumur
	$(call fails,$@,hte_messages,,stuck,3,forward release before a glean result)

broken_messages_4: check_rumur
	$(call fails,$@,hte_messages,,stuck,4,forward release before every lane)

broken_messages_5: check_rumur
	$(call fails,$@,hte_messages,,stuck,5,one CAM entry per key)

broken_messages_6: check_rumur
	$(call fails,$@,hte_messages,,stuck,6,reply changed an entry that is already installing)

broken_messages_7: check_rumur
	$(call fails,$@,hte_messages,,stuck,7,solicitation acceptance changed an entry not in REQUEST)

broken_messages_8: check_rumur
	$(call fails,$@,hte_messages,$(MESSAGES_DELETE),stuck,8,settled lanes hold the same table)

broken_messages_9: check_rumur
	$(call fails,$@,hte_messages,,stuck,9,drop queue overflow)

broken_messages_10: check_rumur
	$(call fails,$@,hte_messages,$(MESSAGES_CAM_FULL),stuck,10,every parked key has a release on its way)

broken_messages_11: check_rumur
	$(call fails,$@,hte_messages,,stuck,11,deadlock)

# Pipeline model, broken variants
broken_pipeline_1: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,1,reply in the cycle its key is allocated did not install)

broken_pipeline_2: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,2,reply for a pending key did not install)

broken_pipeline_3: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,3,solicitation acceptance changed an entry not in REQUEST)

broken_pipeline_4: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,4,two installs in one slot)

broken_pipeline_5: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,5,one CAM entry per key)

broken_pipeline_6: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,6,reply changed an entry that is already installing)

broken_pipeline_7: check_rumur
	$(call fails,$@,hte_cam_pipeline,$(PIPELINE_CAM_FULL),stuttering,7,every glean has a release on its way)

broken_pipeline_8: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,8,forward release carries another next hop)

broken_pipeline_9: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,9,deadlock)

broken_pipeline_10: check_rumur
	$(call fails,$@,hte_cam_pipeline,,stuttering,10,reply for a pending key did not install)

clean:
	rm -rf $(BUILD)
