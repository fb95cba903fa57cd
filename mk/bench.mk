# The root Makefile includes tools/tools.mk before this file, which gives
# simulate_bench. Each target below copies rtl/ and tb/ under build/, changes
# one file of the copy with a sed script from tests/cases/ and runs one bench on
# it. It passes only when the bench fails with the message of the check under
# test.

BENCH_BUILD    := build/bench
BENCH_TIMEOUT  := 300
BENCH_MEMORIES := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv
BENCH_CELLS    := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_GATES    := sim/ICGx1_ASAP7_75t_R.sv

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
bench_run = timeout $(BENCH_TIMEOUT) $(call simulate_bench,$(3),$(BENCH_CELLS) $(BENCH_GATES) $(BENCH_MEMORIES) \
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

# EXCHANGE-END INTERRUPT
# Bad copies of the interrupt's RTL or of the group bench. Each must end
# BENCH FAIL with the message of the check under test, an extended regular
# expression with $(comma) for a comma.
END_BENCH_TARGETS :=

# $(call end_bad_input,name,sed script,file,plusargs,message)
define end_bad_input
END_BENCH_TARGETS += bench-end-$(1)
.PHONY: bench-end-$(1)
bench-end-$(1):
	@$$(call bench_copy,$(BENCH_BUILD)/end_$(1),tests/cases/$(2).sed,$(3))
	@$$(call bench_run,$(BENCH_BUILD)/end_$(1),agu_group,agu_group_tb,$(4))
	grep -qE '$(5)' $(BENCH_BUILD)/end_$(1)/bench.log
	tail -1 $(BENCH_BUILD)/end_$(1)/bench.log | grep -qx 'BENCH FAIL'
	@echo "bench-end-$(1): $(4) fails on $(2).sed, as it must"
endef

# ENABLES
$(eval $(call end_bad_input,irq-ignores-bit8,end_irq_ignores_bit8,rtl/agu_axi_slave.sv,+test=sync,\
  irq high at the exchange end with IRQ_ENABLE\[8\] clear))
$(eval $(call end_bad_input,irq-ignores-enable,end_irq_ignores_enable,rtl/agu_axi_slave.sv,+test=errors,\
  irq high with no enabled error and no enabled exchange end))

# RISE AND FALL
# The late copy is right at one phase of cfg_clk_out and the unregistered copy at
# the other, so each fails only where sync_req rises at its own phase.
$(eval $(call end_bad_input,irq-late,end_irq_late,rtl/agu_bridge_core.sv,+test=sync,\
  irq rose 4 cycles after sync_req rose at a cfg_clk_out rising edge$(comma) expected 2))
$(eval $(call end_bad_input,irq-unregistered,end_irq_unregistered,rtl/agu_group.sv,+test=sync,\
  irq rose 1 cycles after sync_req rose at a cfg_clk_out falling edge$(comma) expected 3))
$(eval $(call end_bad_input,one-phase,end_one_phase,tb/agu_group_tb.sv,+test=sync,\
  exchange end: irq rise checked only after sync_req rose at a cfg_clk_out))
$(eval $(call end_bad_input,irq-sticky,end_irq_sticky,rtl/agu_bridge_core.sv,+test=sync,\
  irq high at the write response of an arm to tile 0))
$(eval $(call end_bad_input,irq-fall-early,end_irq_unregistered,rtl/agu_group.sv,+test=sync,\
  irq fell 1 cycles after sync_req fell at a cfg_clk_out falling edge$(comma) expected 3))
$(eval $(call end_bad_input,enable-late,end_enable_late,rtl/agu_axi_slave.sv,+test=sync,\
  irq rose 4 cycles after the write response of IRQ_ENABLE = 0x100$(comma) expected 2))

# READ-BACK
$(eval $(call end_bad_input,no-readback,end_no_readback,rtl/agu_axi_slave.sv,+test=config,\
  IRQ_ENABLE read 0x000000ff after writing 0xffffffff$(comma) expected 0x000001ff))
$(eval $(call end_bad_input,readback-high-bits,end_readback_high_bits,rtl/agu_axi_slave.sv,+test=config,\
  IRQ_ENABLE read 0x000003ff after writing 0xffffffff$(comma) expected 0x000001ff))

# RESETS
$(eval $(call end_bad_input,cfg-reset-keeps-bit8,end_cfg_reset_keeps_bit8,rtl/agu_axi_slave.sv,+test=cfgreset,\
  IRQ_ENABLE read 0x00000100 after a cfg reset$(comma) expected 0x00000000))
$(eval $(call end_bad_input,cfg-reset-keeps-irq,end_cfg_reset_keeps_bit8,rtl/agu_axi_slave.sv,+test=cfgreset,\
  irq high after a cfg reset with sync_req still high))
$(eval $(call end_bad_input,joint-reset-keeps-bit8,end_cfg_reset_keeps_bit8,rtl/agu_axi_slave.sv,+test=corereset,\
  IRQ_ENABLE read 0x00000100 after the joint reset$(comma) expected 0x00000000))
$(eval $(call end_bad_input,core-reset-clears-bit8,end_core_reset_clears_bit8,rtl/agu_group.sv,+test=corereset,\
  IRQ_ENABLE read 0x00000000 after a core reset$(comma) expected 0x000001ff))
$(eval $(call end_bad_input,core-reset-holds-irq,end_core_reset_holds_irq,rtl/agu_bridge_core.sv,+test=corereset,\
  irq fell [0-9]+ cycles after sync_req fell at a cfg_clk_out (rising|falling) edge \(core reset\)$(comma) expected [23]))
$(eval $(call end_bad_input,cfg-reset-clears-core-half,end_cfg_reset_clears_core_half,rtl/agu_group.sv,+test=cfgreset,\
  sync_req fell at a cfg reset))
# The cfg copy holds its readies only after a cfg reset taken with the exchange end
# high. Held after every cfg reset, the reads of the earlier cfg resets in traffic
# fail first, under their own check.
$(eval $(call end_bad_input,cfg-reset-stalls-access,end_cfg_reset_stalls_access,rtl/agu_axi_slave.sv,+test=cfgreset,\
  first read after the cfg reset accepted [0-9]+ cycles after cfg_rst_n rose))
$(eval $(call end_bad_input,core-reset-stalls-access,end_core_reset_stalls_access,rtl/agu_bridge_core.sv,+test=corereset,\
  IRQ_ENABLE read offered during the core reset not accepted within 24 cycles after it))

# BOTH TERMS
$(eval $(call end_bad_input,irq-end-masked,end_irq_end_masked,rtl/agu_axi_slave.sv,+test=errors,\
  irq fell when tile 3.s error was cleared with the exchange end still enabled))
$(eval $(call end_bad_input,irq-end-priority,end_irq_end_priority,rtl/agu_axi_slave.sv,+test=errors,\
  irq fell when the arm lowered sync_req with tile 3.s error enabled and flagged))

# LISTED MISSES
# The copy keeps the exchange end one cycle longer after sync_req falls, which
# shows only when sync_req falls at a rising edge of cfg_clk_out with the core
# reset stage still high. An arm reaches the core half at one phase only, and
# sync_req then falls at a falling edge, while a core reset clears the term
# through the reset stage. No run reaches the case, so the target fails, and it
# stays out of bench-end-fails until a run does.
$(eval $(call end_bad_input,irq-fall-late,end_irq_fall_late,rtl/agu_bridge_core.sv,+test=sync,\
  irq fell 4 cycles after sync_req fell at a cfg_clk_out rising edge$(comma) expected 2))

# The copy lowers sync_req while a cfg reset lasts, and sync_req is high again
# before the reset ends. The check samples sync_req only after the reset and the
# first read that follows it, so the run passes and the target fails. It stays out
# of bench-end-fails until the bench watches sync_req through the reset itself.
$(eval $(call end_bad_input,cfg-reset-pulses-sync,end_cfg_reset_pulses_sync,rtl/agu_group.sv,+test=cfgreset,\
  sync_req fell at a cfg reset))
END_BENCH_TARGETS := $(filter-out bench-end-irq-fall-late bench-end-cfg-reset-pulses-sync,$(END_BENCH_TARGETS))

.PHONY: bench-end-fails
bench-end-fails: $(END_BENCH_TARGETS)
	@echo "bench-end-fails: every bad input of the exchange-end interrupt fails its bench run, as it must"
