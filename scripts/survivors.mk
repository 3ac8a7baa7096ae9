# Survivor benches of the eight- and six-slice tops

SURVIVORS_OUT := build/survivors
SURVIVORS_BAD := build/survivors_bad
SURVIVOR_PARTS := tcpnorm tcpnorm6
SURVIVOR_CASES := stage1_gate_open low_full_inverted slice5_sram_bit32_low acknowledge_reset_high \
  state_s9_pass_ignored core_reset_ring_stuck

# Build folder of each part's bench
SURVIVORS_OUT.tcpnorm := $(SURVIVORS_OUT)
SURVIVORS_OUT.tcpnorm6 := $(SURVIVORS_OUT)6

# Part whose bench each bad case runs
SURVIVOR_PART.stage1_gate_open := tcpnorm
SURVIVOR_PART.low_full_inverted := tcpnorm
SURVIVOR_PART.slice5_sram_bit32_low := tcpnorm6
SURVIVOR_PART.acknowledge_reset_high := tcpnorm6
SURVIVOR_PART.state_s9_pass_ignored := tcpnorm6
SURVIVOR_PART.core_reset_ring_stuck := tcpnorm

# Line of the log that must show why each bad case failed
SURVIVOR_CAUGHT.stage1_gate_open := stage_clock[1] rose
SURVIVOR_CAUGHT.low_full_inverted := ERROR register mismatch: CNT_NOCTX
SURVIVOR_CAUGHT.slice5_sram_bit32_low := ERROR sram: bit 32 of tcpnorm6_survivors_tb.dut.u_top.gen_six.gen_slice[5].u_slice.u_slice.u_state.g_bank[0].g_word[0].u_sram read 0, written 1
SURVIVOR_CAUGHT.acknowledge_reset_high := u_config: acknowledge is 1 after a core reset edge
SURVIVOR_CAUGHT.state_s9_pass_ignored := gen_slice[0].u_slice.u_slice: u_state.clock_state_s9 rose with valid[8] & ~pass_s8 low
SURVIVOR_CAUGHT.core_reset_ring_stuck := core reset is 1 while rst_core_n is low

.PHONY: survivor-tests survivor-tests-bad $(SURVIVOR_PARTS:%=survivor-tests-%)
survivor-tests:
	$(call run_steps,survivor-tests,$(SURVIVOR_PARTS:%=survivor-tests-%))

$(SURVIVOR_PARTS:%=survivor-tests-%): survivor-tests-%:
	@SURVIVORS_BUILD=$(SURVIVORS_OUT.$*) tests/survivors/run.sh $*

# Every case runs, and the target fails at the end if any of them passed
survivor-tests-bad:
	$(call run_steps,survivor-tests-bad,$(SURVIVOR_CASES:%=survivor-tests-bad-%))

survivor-tests-bad-%:
	@test -n "$(SURVIVOR_PART.$*)" || { echo "$@: no part set for the case $*"; exit 1; }
	@rm -rf $(SURVIVORS_BAD)/$*
	@mkdir -p $(SURVIVORS_BAD)/$*
	@cp -r rtl $(SURVIVORS_BAD)/$*/
	@patch -d $(SURVIVORS_BAD)/$* -p1 -s --no-backup-if-mismatch < tests/cases/survivors_bad/$*.patch \
	  || { echo "$@: tests/cases/survivors_bad/$*.patch does not apply"; exit 1; }
	@echo "$@: $*.patch applied to a copy of rtl/ in $(SURVIVORS_BAD)/$*/rtl"
	@if SURVIVORS_RTL=$(SURVIVORS_BAD)/$*/rtl SURVIVORS_BUILD=$(SURVIVORS_BAD)/$*/build \
	  tests/survivors/run.sh $(SURVIVOR_PART.$*) > $(SURVIVORS_BAD)/$*/run.log 2>&1; then \
	  tail -n 5 $(SURVIVORS_BAD)/$*/run.log; echo "$@: the patched RTL passed"; exit 1; fi
	@grep -m1 -F '$(SURVIVOR_CAUGHT.$*)' $(SURVIVORS_BAD)/$*/run.log | cut -c1-220 \
	  || { grep -m3 'ERROR\|survivors:' $(SURVIVORS_BAD)/$*/run.log; \
	       echo "$@: failed, but not for the expected reason"; exit 1; }
	@grep -m1 'headers returned, .* errors, ' $(SURVIVORS_BAD)/$*/run.log || true
	@tail -n 1 $(SURVIVORS_BAD)/$*/run.log
	@echo "$@: failed as required"
