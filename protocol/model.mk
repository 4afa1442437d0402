# Protocol models

PROTOCOL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(PROTOCOL_DIR)/../build/protocol
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODELS := bank_pipeline bank_window links apb_handshake

# Each variant breaks one rule and must give its counterexample
MODEL_VARIANTS := bank_forward2 bank_oldest bank_popped bank_nobarrier \
  window_latemark window_early window_nobypass window_newvote links_nohold apb_ackwins apb_short

bank_forward2_SOURCE := bank_pipeline
bank_forward2_EDIT := s/FORWARD_DEPTH : 3;/FORWARD_DEPTH : 2;/
bank_forward2_EXPECT := undefined read word used

bank_oldest_SOURCE := bank_pipeline
bank_oldest_EDIT := s/NEWEST_WINS : true;/NEWEST_WINS : false;/
bank_oldest_EXPECT := retire lost a vote made before it

bank_popped_SOURCE := bank_pipeline
bank_popped_EDIT := s/SKIP_POPPED : true;/SKIP_POPPED : false;/
bank_popped_EXPECT := count differs from the votes made since its clear

bank_nobarrier_SOURCE := bank_pipeline
bank_nobarrier_EDIT := s/RETIRE_BARRIER : true;/RETIRE_BARRIER : false;/
bank_nobarrier_EXPECT := retire cleared a vote made after it

window_latemark_SOURCE := bank_window
window_latemark_EDIT := s/WAIT_FOR_FRONT : true;/WAIT_FOR_FRONT : false;/
window_latemark_EXPECT := unmarked word holds votes

window_early_SOURCE := bank_window
window_early_EDIT := s/WAIT_FOR_OLD : true;/WAIT_FOR_OLD : false;/
window_early_EXPECT := retire overtook a vote made before it

window_nobypass_SOURCE := bank_window
window_nobypass_EDIT := s/OLD_BYPASS : true;/OLD_BYPASS : false;/
window_nobypass_EXPECT := retirements finish

window_newvote_SOURCE := bank_window
window_newvote_EDIT := s/NEW_WAITS : true;/NEW_WAITS : false;/
window_newvote_EXPECT := vote overtook the retire of its row

links_nohold_SOURCE := links
links_nohold_EDIT := s/HOLD_FLUSH : true;/HOLD_FLUSH : false;/
links_nohold_EXPECT := candidate scanned against another frame
# The search order of several threads can reach another error of the same
# fault first, so this variant runs on one thread.
links_nohold_THREADS := 1

apb_ackwins_SOURCE := apb_handshake
apb_ackwins_EDIT := s/FLAG_WINS : true;/FLAG_WINS : false;/
apb_ackwins_EXPECT := access completed without effect

apb_short_SOURCE := apb_handshake
apb_short_EDIT := s/RESET_PCLK_CYCLES : 6;/RESET_PCLK_CYCLES : 0;/
apb_short_EXPECT := core acted on an access that had ended

.PHONY: model model-tools model-force
.SECONDEXPANSION:

model: model-tools $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.fail)
	@echo "model: $(words $(MODELS)) models pass, $(words $(MODEL_VARIANTS)) variants give their counterexamples"

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Copy a variant with its one edit, and refuse an edit that matched nothing
$(MODEL_BUILD)/%.m: $(PROTOCOL_DIR)/$$($$*_SOURCE).m | model-tools
	sed '$($*_EDIT)' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/%.c: $(PROTOCOL_DIR)/%.m | model-tools
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --threads $(or $($*_THREADS),$(MODEL_THREADS)) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a model and require a clean finish
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier model-force
	@echo "model: checking $*"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model: $* gave no verdict"; exit 1; }
	@grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tee $@
	@echo "model: $* passes"

# Run a variant and require its own counterexample
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier model-force
	@echo "model: checking variant $*"
	@rm -f $@
	@if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then echo "model: variant $* found no error"; exit 1; fi
	@grep -q 'Assertion failed: .*$($*_EXPECT)' $(MODEL_BUILD)/$*.log || { echo "model: variant $* failed without its expected error"; exit 1; }
	@grep -E 'Assertion failed|^Rule ' $(MODEL_BUILD)/$*.log > $@
	@echo "model: variant $* gives \"$($*_EXPECT)\" after $$(grep -c '^Rule ' $@) steps"

# A deadlock shows as a failed liveness property, not as an assertion
$(MODEL_BUILD)/window_nobypass.fail: $(MODEL_BUILD)/window_nobypass.verifier model-force
	@echo "model: checking variant window_nobypass"
	@rm -f $@
	@if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/window_nobypass.log 2>&1; then echo "model: variant window_nobypass found no error"; exit 1; fi
	@grep -q 'liveness property "$(window_nobypass_EXPECT)" violated' $(MODEL_BUILD)/window_nobypass.log || { echo "model: variant window_nobypass failed without its expected error"; exit 1; }
	@grep -E 'violated|^Rule ' $(MODEL_BUILD)/window_nobypass.log > $@
	@echo "model: variant window_nobypass gives \"$(window_nobypass_EXPECT)\" after $$(grep -c '^Rule ' $@) steps"

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
