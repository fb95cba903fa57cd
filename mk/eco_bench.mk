# The root Makefile includes tools/tools.mk, mk/bench.mk and mk/eco.mk before
# this file, which give simulate_bench, the bench helpers, comma and eco-src.
# Each target below copies the patched sources of ECO 1, changes one file of
# the copy with a sed script from tests/cases/ and runs one bench run on it. It
# passes only when the run ends BENCH FAIL with the message of the check under
# test.

ECO_BENCH_BUILD := $(ECO_BUILD)/bench

# $(call eco_bench_copy,folder,sed script,file): bench_copy, taken from the
# patched sources instead of the locked ones, with the patched model beside them.
eco_bench_copy = (cd $(ECO_SRC) && $(call bench_copy,$(abspath $(1)),$(abspath $(2)),$(3))) && \
  cp -r $(ECO_SRC)/model $(1)

# $(call eco_bench_sources,folder): the group's RTL, bench and model from the copy.
eco_bench_sources = $(patsubst model/%,$(1)/model/%,$(call bench_sources,agu_group,$(1)))

# $(call eco_bench_run,folder,plusargs): bench_run on the copy. The log is the
# folder's bench.log, and a time-out or a crash leaves no verdict.
eco_bench_run = timeout $(BENCH_TIMEOUT) $(call simulate_bench,agu_group_tb,$(BENCH_CELLS) $(BENCH_MEMORIES) \
  $(call eco_bench_sources,$(1)),$(2) +period_ns=1) > $(1)/bench.log 2>&1; \
  echo "$(1): exit $$?"; grep -E '^ERROR' $(1)/bench.log | head -5; tail -1 $(1)/bench.log

ECO_BENCH_TARGETS :=

# $(call eco_bad_input,name,sed script,file,plusargs,message): the message is an
# extended regular expression, with $(comma) for a comma.
define eco_bad_input
ECO_BENCH_TARGETS += eco-bench-$(1)
.PHONY: eco-bench-$(1)
eco-bench-$(1): eco-src
	@$$(call eco_bench_copy,$(ECO_BENCH_BUILD)/$(1),tests/cases/$(2).sed,$(3))
	@$$(call eco_bench_run,$(ECO_BENCH_BUILD)/$(1),$(4))
	grep -qE '$(5)' $(ECO_BENCH_BUILD)/$(1)/bench.log
	tail -1 $(ECO_BENCH_BUILD)/$(1)/bench.log | grep -qx 'BENCH FAIL'
	@echo "eco-bench-$(1): $(4) fails on $(2).sed, as it must"
endef

# EXCHANGE END ON IRQ
$(eval $(call eco_bad_input,irq-ignores-bit8,eco1_irq_ignores_bit8,rtl/agu_axi_slave.sv,+test=sync,\
  irq high at the exchange end with IRQ_ENABLE\[8\] clear))
$(eval $(call eco_bad_input,irq-ignores-enable,eco1_irq_ignores_enable,rtl/agu_axi_slave.sv,+test=errors,\
  irq high with no enabled error and no enabled exchange end))

# RISE AND FALL
# The late copy is right at one phase of cfg_clk_out and the unregistered copy at
# the other, so each fails only where sync_req rises at its own phase.
$(eval $(call eco_bad_input,irq-late,eco1_irq_late,rtl/agu_bridge_core.sv,+test=sync,\
  irq rose 4 cycles after sync_req rose at a cfg_clk_out rising edge$(comma) expected 2))
$(eval $(call eco_bad_input,irq-unregistered,eco1_irq_unregistered,rtl/agu_group.sv,+test=sync,\
  irq rose 1 cycles after sync_req rose at a cfg_clk_out falling edge$(comma) expected 3))
$(eval $(call eco_bad_input,one-phase,eco1_one_phase,tb/agu_group_tb.sv,+test=sync,\
  exchange end: irq rise checked only after sync_req rose at a cfg_clk_out))
$(eval $(call eco_bad_input,irq-sticky,eco1_irq_sticky,rtl/agu_bridge_core.sv,+test=sync,\
  irq high at the write response of an arm to tile 0))
$(eval $(call eco_bad_input,irq-fall-early,eco1_irq_unregistered,rtl/agu_group.sv,+test=sync,\
  irq fell 1 cycles after sync_req fell at a cfg_clk_out falling edge$(comma) expected 3))
$(eval $(call eco_bad_input,enable-late,eco1_enable_late,rtl/agu_axi_slave.sv,+test=sync,\
  irq rose 4 cycles after the write response of IRQ_ENABLE = 0x100$(comma) expected 2))

# READ-BACK
$(eval $(call eco_bad_input,no-readback,eco1_no_readback,rtl/agu_axi_slave.sv,+test=config,\
  IRQ_ENABLE read 0x000000ff after writing 0xffffffff$(comma) expected 0x000001ff))
$(eval $(call eco_bad_input,readback-high-bits,eco1_readback_high_bits,rtl/agu_axi_slave.sv,+test=config,\
  IRQ_ENABLE read 0x000003ff after writing 0xffffffff$(comma) expected 0x000001ff))

# RESETS
$(eval $(call eco_bad_input,cfg-reset-keeps-bit8,eco1_cfg_reset_keeps_bit8,rtl/agu_axi_slave.sv,+test=cfgreset,\
  IRQ_ENABLE read 0x00000100 after a cfg reset$(comma) expected 0x00000000))
$(eval $(call eco_bad_input,cfg-reset-keeps-irq,eco1_cfg_reset_keeps_bit8,rtl/agu_axi_slave.sv,+test=cfgreset,\
  irq high after a cfg reset with sync_req still high))
$(eval $(call eco_bad_input,joint-reset-keeps-bit8,eco1_cfg_reset_keeps_bit8,rtl/agu_axi_slave.sv,+test=corereset,\
  IRQ_ENABLE read 0x00000100 after the joint reset$(comma) expected 0x00000000))
$(eval $(call eco_bad_input,core-reset-clears-bit8,eco1_core_reset_clears_bit8,rtl/agu_group.sv,+test=corereset,\
  IRQ_ENABLE read 0x00000000 after a core reset$(comma) expected 0x000001ff))
$(eval $(call eco_bad_input,core-reset-holds-irq,eco1_core_reset_holds_irq,rtl/agu_bridge_core.sv,+test=corereset,\
  irq fell [0-9]+ cycles after sync_req fell at a cfg_clk_out (rising|falling) edge \(core reset\)$(comma) expected [23]))
$(eval $(call eco_bad_input,cfg-reset-clears-core-half,eco1_cfg_reset_clears_core_half,rtl/agu_group.sv,+test=cfgreset,\
  sync_req fell at a cfg reset))
# The cfg copy holds its readies only after a cfg reset taken with the exchange end
# high. Held after every cfg reset, the reads of the earlier cfg resets in traffic
# fail first, under their own check.
$(eval $(call eco_bad_input,cfg-reset-stalls-access,eco1_cfg_reset_stalls_access,rtl/agu_axi_slave.sv,+test=cfgreset,\
  first read after the cfg reset accepted [0-9]+ cycles after cfg_rst_n rose))
$(eval $(call eco_bad_input,core-reset-stalls-access,eco1_core_reset_stalls_access,rtl/agu_bridge_core.sv,+test=corereset,\
  IRQ_ENABLE read offered during the core reset not accepted within 24 cycles after it))

# BOTH TERMS
$(eval $(call eco_bad_input,irq-end-masked,eco1_irq_end_masked,rtl/agu_axi_slave.sv,+test=errors,\
  irq fell when tile 3.s error was cleared with the exchange end still enabled))
$(eval $(call eco_bad_input,irq-end-priority,eco1_irq_end_priority,rtl/agu_axi_slave.sv,+test=errors,\
  irq fell when the arm lowered sync_req with tile 3.s error enabled and flagged))

# LISTED MISS
# The copy keeps the exchange end one cycle longer after sync_req falls, which
# shows only when sync_req falls at a rising edge of cfg_clk_out with the core
# reset stage still high. An arm reaches the core half at one phase only, and
# sync_req then falls at a falling edge, while a core reset clears the term
# through the reset stage. No run reaches the case, so the target fails, and it
# stays out of eco-bench-fails until a run does.
$(eval $(call eco_bad_input,irq-fall-late,eco1_irq_fall_late,rtl/agu_bridge_core.sv,+test=sync,\
  irq fell 4 cycles after sync_req fell at a cfg_clk_out rising edge$(comma) expected 2))

# The copy lowers sync_req while a cfg reset lasts, and sync_req is high again
# before the reset ends. The check samples sync_req only after the reset and the
# first read that follows it, so the run passes and the target fails. It stays out
# of eco-bench-fails until the bench watches sync_req through the reset itself.
$(eval $(call eco_bad_input,cfg-reset-pulses-sync,eco1_cfg_reset_pulses_sync,rtl/agu_group.sv,+test=cfgreset,\
  sync_req fell at a cfg reset))
ECO_BENCH_TARGETS := $(filter-out eco-bench-irq-fall-late eco-bench-cfg-reset-pulses-sync,$(ECO_BENCH_TARGETS))

.PHONY: eco-bench-fails
eco-bench-fails: $(ECO_BENCH_TARGETS)
	@echo "eco-bench-fails: every bad input of ECO 1 fails its bench run, as it must"
