# The root Makefile includes tools/tools.mk before this file, which gives
# simulate_bench. Each target below copies rtl/ and tb/ under build/, changes
# one file of the copy with a sed script from tests/cases/ and runs one bench on
# it. It passes only when the bench fails with the message of the check under
# test.

BENCH_BUILD    := build/bench
BENCH_TIMEOUT  := 300
BENCH_MEMORIES := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv
BENCH_CELLS    := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: bench-latency-fails bench-walk-fails bench-walk-cases-fails

# $(call bench_sources,design,copy): the design's RTL and bench from the copy.
bench_sources = $(shell python3 -c 'import json, re; d = json.load(open("designs/$(1).json")); \
  print(" ".join(re.sub("^(rtl|tb)/", "$(2)/\\1/", f) for f in d["files"] + d["bench"]["files"]))')

# $(call bench_copy,folder,sed script,file): a copy of rtl/ and tb/ in which the
# script must change the file.
bench_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1) && sed -i -f $(2) $(1)/$(3) && \
  ! cmp -s $(3) $(1)/$(3)

# $(call bench_change,folder,sed script,file): one more change to the copy.
bench_change = sed -i -f $(2) $(1)/$(3) && ! cmp -s $(3) $(1)/$(3)

# $(call bench_run,folder,design,top,plusargs): the log is the folder's bench.log.
# A time-out or a crash leaves neither the message nor the verdict, so the target fails.
bench_run = timeout $(BENCH_TIMEOUT) $(call simulate_bench,$(3),$(BENCH_CELLS) $(BENCH_MEMORIES) \
  $(call bench_sources,$(2),$(1)),$(4) +period_ns=1) > $(1)/bench.log 2>&1; \
  echo "$(1): exit $$?"; grep -E '^(ERROR|FIGURE ingress|ingress to bank)' $(1)/bench.log | head -5; tail -1 $(1)/bench.log

# INGRESS TO BANK
# One register stage more in the column station gives nine edges, which the
# requirement allows. One more in the tile ingress gives ten, which must fail.
# The copies also shift the model's view of the tiles by a cycle, so other checks
# of the one-stage run may fail; only its latency is judged.
bench-latency-fails:
	@$(call bench_copy,$(BENCH_BUILD)/latency9,tests/cases/station_extra_stage.sed,rtl/agu_column_station.sv)
	@$(call bench_run,$(BENCH_BUILD)/latency9,agu_group,agu_group_tb,+test=workload)
	grep -qx 'FIGURE ingress_to_bank_edges 9' $(BENCH_BUILD)/latency9/bench.log
	! grep -q 'ingress to bank took' $(BENCH_BUILD)/latency9/bench.log
	@$(call bench_copy,$(BENCH_BUILD)/latency10,tests/cases/station_extra_stage.sed,rtl/agu_column_station.sv)
	@$(call bench_change,$(BENCH_BUILD)/latency10,tests/cases/tile_ingress_extra_stage.sed,rtl/agu_tile_ingress.sv)
	@$(call bench_run,$(BENCH_BUILD)/latency10,agu_group,agu_group_tb,+test=workload)
	grep -q 'ingress to bank took 10 edges, limit 9' $(BENCH_BUILD)/latency10/bench.log
	tail -1 $(BENCH_BUILD)/latency10/bench.log | grep -qx 'BENCH FAIL'
	@echo "bench-latency-fails: nine edges pass and ten fail, as they must"

# ONE-CYCLE WALK
# The copy's walk state takes a cycle's beats one cycle late, so a context that
# takes beats in consecutive cycles walks the second from a stale state.
bench-walk-fails:
	@$(call bench_copy,$(BENCH_BUILD)/walk,tests/cases/walk_late_update.sed,rtl/agu_context_walk.sv)
	@$(call bench_run,$(BENCH_BUILD)/walk,agu_tile,agu_tile_tb,+test=contexts +seed=1)
	grep -q 'second of two consecutive cycles of its context, written at word' $(BENCH_BUILD)/walk/bench.log
	tail -1 $(BENCH_BUILD)/walk/bench.log | grep -qx 'BENCH FAIL'
	@echo "bench-walk-fails: the walk check fails on the copy with the late update, as it must"

# Without the directed window of the contexts run, some cases of the walk are
# never exercised, and the run must fail for it.
bench-walk-cases-fails:
	@$(call bench_copy,$(BENCH_BUILD)/walk_cases,tests/cases/walk_cases_skipped.sed,tb/agu_tile_tb.sv)
	@$(call bench_run,$(BENCH_BUILD)/walk_cases,agu_tile,agu_tile_tb,+test=contexts +seed=1)
	grep -q 'walk cases not exercised:' $(BENCH_BUILD)/walk_cases/bench.log
	tail -1 $(BENCH_BUILD)/walk_cases/bench.log | grep -qx 'BENCH FAIL'
	@echo "bench-walk-cases-fails: the case count fails without the directed window, as it must"
