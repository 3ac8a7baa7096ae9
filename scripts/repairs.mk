# Benches of the repaired segment rules and ring node, and their bad cases

REPAIRS_BAD := build/repairs_bad
REPAIR_CASES := lower_bound_at_ack zero_window_closed idle_never launch_not_held request_dropped_by_ring_reset \
  frame_cut_by_ring_reset out_is_data_low launch_in_ring_reset

# Bench that runs each case, and the line of its log that shows why it failed
REPAIR_BENCH.lower_bound_at_ack := recovery
REPAIR_BENCH.zero_window_closed := recovery
REPAIR_BENCH.idle_never := slice
REPAIR_BENCH.launch_not_held := top
REPAIR_BENCH.request_dropped_by_ring_reset := top
REPAIR_BENCH.frame_cut_by_ring_reset := top
REPAIR_BENCH.out_is_data_low := top
REPAIR_BENCH.launch_in_ring_reset := top
REPAIR_CAUGHT.lower_bound_at_ack := FAIL verilator tcpnorm_tb test=recovery
REPAIR_CAUGHT.zero_window_closed := FAIL verilator tcpnorm_tb test=recovery
REPAIR_CAUGHT.idle_never := TSval below TS.Recent after the idle time
REPAIR_CAUGHT.launch_not_held := test core reset before an own frame, NUM_SLICES=8: FAIL
REPAIR_CAUGHT.request_dropped_by_ring_reset := test ring reset with an open request, NUM_SLICES=8: FAIL
REPAIR_CAUGHT.frame_cut_by_ring_reset := test ring reset in a passing stream, NUM_SLICES=8: FAIL
REPAIR_CAUGHT.out_is_data_low := test ring reset in a passing stream, NUM_SLICES=8: FAIL
REPAIR_CAUGHT.launch_in_ring_reset := test ring reset at an own frame, NUM_SLICES=8: FAIL

# Commands of the benches, on the RTL folder given as $(1) and a build folder $(2)
repair_bench.recovery = tests/bench/run.sh --rtl-from $(1)/.. --only recovery
repair_bench.slice = SLICE_RTL=$(1) SLICE_BUILD=$(2) SLICE_HEADERS=2000 tests/slice/run.sh 1
repair_bench.top = TOP_SMOKE_RTL=$(1) TOP_SMOKE_BUILD=$(2) tests/top/run.sh

.PHONY: top-smoke slice-bench repair-tests-bad
top-smoke:
	@TOP_SMOKE_BUILD=build/top_smoke tests/top/run.sh

slice-bench:
	@tests/slice/run.sh

# Every case runs, and the target fails at the end if any of them passed
repair-tests-bad:
	$(call run_steps,repair-tests-bad,$(REPAIR_CASES:%=repair-tests-bad-%))

repair-tests-bad-%:
	@test -n "$(REPAIR_BENCH.$*)" || { echo "$@: no bench set for the case $*"; exit 1; }
	@rm -rf $(REPAIRS_BAD)/$*
	@mkdir -p $(REPAIRS_BAD)/$*
	@cp -r rtl $(REPAIRS_BAD)/$*/
	@patch -d $(REPAIRS_BAD)/$* -p1 -s --no-backup-if-mismatch < tests/cases/repairs_bad/$*.patch \
	  || { echo "$@: tests/cases/repairs_bad/$*.patch does not apply"; exit 1; }
	@echo "$@: $*.patch applied to a copy of rtl/ in $(REPAIRS_BAD)/$*/rtl, running the $(REPAIR_BENCH.$*) bench"
	@if $(call repair_bench.$(REPAIR_BENCH.$*),$(abspath $(REPAIRS_BAD)/$*/rtl),$(abspath $(REPAIRS_BAD)/$*/build)) \
	  > $(REPAIRS_BAD)/$*/run.log 2>&1; then \
	  tail -n 5 $(REPAIRS_BAD)/$*/run.log; echo "$@: the patched RTL passed"; exit 1; fi
	@grep -m1 -F '$(REPAIR_CAUGHT.$*)' $(REPAIRS_BAD)/$*/run.log | sed 's/^ *//' | cut -c1-220 \
	  || { tail -n 8 $(REPAIRS_BAD)/$*/run.log; echo "$@: failed, but not for the expected reason"; exit 1; }
	@echo "$@: failed as required"
