# Murphi models of the allocation protocol

MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 8
MODEL_SECONDS ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

MODEL_NAMES := messages pipeline pipeline_deep pipeline_split pipeline_head

# Deep size of the pipeline model: one port, five escape credits
MODEL_DEEP_EDIT := -e 's/^  PORTS: 2;/  PORTS: 1;/' \
                   -e 's/^  CHOICES: 4;/  CHOICES: 2;/' \
                   -e 's/^  ESCAPE_ALLOTMENT: 1;/  ESCAPE_ALLOTMENT: 5;/' \
                   -e 's/^  MAX_ALLOTMENT: 2;/  MAX_ALLOTMENT: 5;/' \
                   -e 's/^  DEEP: false;/  DEEP: true;/'

# Split size of the pipeline model: port 0 streams on the escape input VC alone,
# three escape credits, so that the owner reuses the escape VC while another port waits
MODEL_SPLIT_EDIT := -e 's/^  SPLIT: false;/  SPLIT: true;/' \
                    -e 's/^  ESCAPE_ALLOTMENT: 1;/  ESCAPE_ALLOTMENT: 3;/' \
                    -e 's/^  MAX_ALLOTMENT: 2;/  MAX_ALLOTMENT: 3;/'

# Head stage size of the pipeline model: the head registers and the adaptive
# read port of one port, with two late read-aheads of one VC outstanding
MODEL_HEAD_EDIT := -e 's/^  HEAD_STAGE: false;/  HEAD_STAGE: true;/'

# First forms of the rules: each of these runs must find its counterexample
MODEL_FIRST := room turn priority claim escape
MODEL_FIRST_room := $(MODEL_DEEP_EDIT) -e 's/ROOM_FIX: true/ROOM_FIX: false/'
MODEL_FIRST_turn := -e 's/TURN_FIX: true/TURN_FIX: false/'
MODEL_FIRST_priority := -e 's/PRIORITY_FIX: true/PRIORITY_FIX: false/'
MODEL_FIRST_claim := $(MODEL_SPLIT_EDIT) -e 's/CLAIM_FIX: true/CLAIM_FIX: false/'
MODEL_FIRST_escape := -e 's/ESCAPE_PRIORITY_FIX: true/ESCAPE_PRIORITY_FIX: false/'
MODEL_EXPECT_room := grant queue overflow
MODEL_EXPECT_turn := every input VC delivers a packet
MODEL_EXPECT_priority := every input VC delivers a packet
MODEL_EXPECT_claim := every input VC delivers a packet
MODEL_EXPECT_escape := idle escape VC goes back to its last holder

.PHONY: model model-counterexamples model-tool
.SECONDARY: $(addprefix $(MODEL_BUILD)/first_,$(addsuffix .m,$(MODEL_FIRST)))

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found; install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }

$(MODEL_BUILD)/messages.m: $(MODEL_SOURCE)/messages.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_deep.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed $(MODEL_DEEP_EDIT) $< > $@

$(MODEL_BUILD)/pipeline_split.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed $(MODEL_SPLIT_EDIT) $< > $@

$(MODEL_BUILD)/pipeline_head.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed $(MODEL_HEAD_EDIT) $< > $@

$(MODEL_BUILD)/first_%.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed $(MODEL_FIRST_$*) $< > $@

# Generate and compile each verifier
$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m | model-tool
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# Run each model under the time limit; an error or a time-out fails
model: model-tool $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model: running $$name (limit $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -h 'states,' $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ $$status -eq 124 ]; then echo "model: $$name timed out after $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -h -A2 'error trace for' $(MODEL_BUILD)/$$name.log >&2; \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log" >&2; exit 1; \
	  fi; \
	  echo "model: $$name passed in $$seconds s"; \
	done

# Reproduce the counterexamples of the first forms of the rules
model-counterexamples: model-tool $(addprefix $(MODEL_BUILD)/first_,$(MODEL_FIRST))
	@for name in $(MODEL_FIRST); do \
	  echo "model: running the first form of rule $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/first_$$name > $(MODEL_BUILD)/first_$$name.log 2>&1 || true; \
	  case "$$name" in \
	    room) expect='$(MODEL_EXPECT_room)' ;; \
	    turn) expect='$(MODEL_EXPECT_turn)' ;; \
	    priority) expect='$(MODEL_EXPECT_priority)' ;; \
	    claim) expect='$(MODEL_EXPECT_claim)' ;; \
	    escape) expect='$(MODEL_EXPECT_escape)' ;; \
	  esac; \
	  if grep -q "$$expect" $(MODEL_BUILD)/first_$$name.log; then \
	    echo "model: first form of rule $$name gives its counterexample: $$expect"; \
	  else \
	    echo "model: first form of rule $$name did not give its counterexample" >&2; exit 1; \
	  fi; \
	done

# Reference model tests
MODEL_PYTHON ?= python3

.PHONY: model-test

model-test:
	@$(MODEL_PYTHON) -c 'import pytest' 2>/dev/null || { echo "model-test: pytest not found for $(MODEL_PYTHON)" >&2; exit 1; }
	cd model && $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider test_rip_model.py
	$(MODEL_PYTHON) model/rip_model.py --derive
