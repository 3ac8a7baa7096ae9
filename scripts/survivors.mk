# Clock gating and counter bench of the top

SURVIVORS_OUT := build/survivors
SURVIVORS_BAD := build/survivors_bad
SURVIVOR_CASES := stage1_gate_open low_full_inverted

# Line of the log that must show why each bad case failed
SURVIVOR_CAUGHT.stage1_gate_open := stage_clock[1] rose
SURVIVOR_CAUGHT.low_full_inverted := ERROR register mismatch: CNT_NOCTX

.PHONY: survivor-tests survivor-tests-bad
survivor-tests:
	@SURVIVORS_BUILD=$(SURVIVORS_OUT) tests/survivors/run.sh

# Every case runs, and the target fails at the end if any of them passed
survivor-tests-bad:
	$(call run_steps,survivor-tests-bad,$(SURVIVOR_CASES:%=survivor-tests-bad-%))

survivor-tests-bad-%:
	@rm -rf $(SURVIVORS_BAD)/$*
	@mkdir -p $(SURVIVORS_BAD)/$*
	@cp -r rtl $(SURVIVORS_BAD)/$*/
	@patch -d $(SURVIVORS_BAD)/$* -p1 -s --no-backup-if-mismatch < tests/cases/survivors_bad/$*.patch \
	  || { echo "$@: tests/cases/survivors_bad/$*.patch does not apply"; exit 1; }
	@echo "$@: $*.patch applied to a copy of rtl/ in $(SURVIVORS_BAD)/$*/rtl"
	@if SURVIVORS_RTL=$(SURVIVORS_BAD)/$*/rtl SURVIVORS_BUILD=$(SURVIVORS_BAD)/$*/build \
	  tests/survivors/run.sh > $(SURVIVORS_BAD)/$*/run.log 2>&1; then \
	  tail -n 5 $(SURVIVORS_BAD)/$*/run.log; echo "$@: the patched RTL passed"; exit 1; fi
	@grep -m1 -F '$(SURVIVOR_CAUGHT.$*)' $(SURVIVORS_BAD)/$*/run.log | cut -c1-220 \
	  || { grep -m3 'ERROR\|survivors:' $(SURVIVORS_BAD)/$*/run.log; \
	       echo "$@: failed, but not for the expected reason"; exit 1; }
	@grep -m1 ' gate errors, ' $(SURVIVORS_BAD)/$*/run.log || true
	@tail -n 1 $(SURVIVORS_BAD)/$*/run.log
	@echo "$@: failed as required"
