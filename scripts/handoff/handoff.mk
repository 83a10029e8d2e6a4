# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_LEVELS ?= hte_lane hte
HANDOFF_LANE ?= $(LANE)
HANDOFF_TOP ?= $(TOP)
RECORD ?= 0

# Build both levels first
# Set HANDOFF_AFTER empty to collect from databases that are already built, without a stage being looked
# at again, as tests/handoff_bad.sh does with its damaged copies.
HANDOFF_AFTER ?= lane-final lane-abstract top-final

# Release 1.2: the ECO'd lane and the ECO'd top
HANDOFF_ECO_DIR ?= build/handoff_1.2
HANDOFF_ECO_LANE ?= build/hte_lane_eco
HANDOFF_ECO_TOP ?= build/hte_eco
HANDOFF_ECO_AFTER ?= eco-lane-abstract eco-final

.PHONY: handoff handoff-eco handoff-bad

handoff: $(HANDOFF_AFTER)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" \
	  HANDOFF_LANE=$(HANDOFF_LANE) HANDOFF_TOP=$(HANDOFF_TOP) RECORD=$(RECORD) scripts/handoff/run_handoff.sh

handoff-eco: $(HANDOFF_ECO_AFTER)
	HANDOFF_RELEASE=1.2 HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" \
	  HANDOFF_LANE=$(HANDOFF_ECO_LANE) HANDOFF_TOP=$(HANDOFF_ECO_TOP) RECORD=$(RECORD) scripts/handoff/run_handoff.sh

handoff-bad:
	tests/handoff_bad.sh
