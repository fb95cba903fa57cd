POWER_BUILD        := build/power
POWER_TILE_LAYOUT  ?= build/agu_tile
POWER_GROUP_LAYOUT ?= build/agu_group
POWER_SIM_TIMEOUT  := 300
POWER_TIMEOUT      := 900
POWER_THREADS      := 2
POWER_SIM_PASS     := ^IDLE PASS window_ns=[0-9.]+ [0-9.]+$$
POWER_PASS         := ^idle power agu_(tile|group): total [0-9.]+ mW, clock [0-9.]+, sequential [0-9.]+, \
                      combinational [0-9.]+, macro [0-9.]+, pad [0-9.]+, leakage [0-9.]+ mW, \
                      window [0-9.]+-[0-9.]+ ns, annotated [0-9]+ of [0-9]+ pins$$
POWER_SCRIPT_FILES := scripts/idle_power.tcl flow/settings.tcl flow/group/settings.tcl /opt/signoff/sdc.tcl

.PHONY: idle-power-tile idle-power-group idle-power-fails

# NETLIST COPIES
# As for the four-state runs: fill, tap and decap instances dropped, the other
# thresholds renamed to the regular one, which the kit models.
power_copy = mkdir -p $(POWER_BUILD) && \
  LC_ALL=C grep -vE '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(1) \
    | LC_ALL=C sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' > $(2).new && \
  ! LC_ALL=C grep -qE '_ASAP7_75t_(L|SL) |^ (FILLER|TAPCELL|DECAP)' $(2).new && \
  mv $(2).new $(2)

$(POWER_BUILD)/agu_tile.v: $(POWER_TILE_LAYOUT)/final.v mk/power.mk
	$(call power_copy,$<,$@)

$(POWER_BUILD)/agu_group.v: $(POWER_GROUP_LAYOUT)/final.v mk/power.mk
	$(call power_copy,$<,$@)

# IDLE RUN
# $(call idle_run,level,files): the cell models and memories of mk/reset.mk. The
# dump is kept only when the run exits 0 with the pass line last, so a time-out, a
# crash or a failed check leaves none.
idle_run = { mkdir -p $(POWER_BUILD)/$(1); log=$(POWER_BUILD)/$(1)/idle_sim.log; status=0; start=$$SECONDS; \
  rm -f $(POWER_BUILD)/$(1)/idle.vcd $(POWER_BUILD)/$(1)/idle.vcd.new; \
  timeout $(POWER_SIM_TIMEOUT) $(call simulate_netlist,idle_$(1)_tb,$(RESET_X_CELLS),$(RESET_X_MEMORIES) $(2) \
    tests/idle/idle_$(1)_tb.sv,+vcd=$(POWER_BUILD)/$(1)/idle.vcd.new) > $$log 2>&1 || status=$$?; \
  echo "idle $(1) simulation: exit $$status after $$((SECONDS - start)) s, $$log"; \
  grep -E '^(Error|ERROR|IDLE)' $$log | head -20; \
  [ $$status -eq 0 ] && tail -1 $$log | grep -qE '$(POWER_SIM_PASS)' && \
  mv $(POWER_BUILD)/$(1)/idle.vcd.new $(POWER_BUILD)/$(1)/idle.vcd; }

$(POWER_BUILD)/tile/idle.vcd: $(POWER_BUILD)/agu_tile.v tests/idle/idle_tile_tb.sv $(RESET_X_MEMORIES)
	@$(call idle_run,tile,$(POWER_BUILD)/agu_tile.v)

$(POWER_BUILD)/group/idle.vcd: $(POWER_BUILD)/agu_tile.v $(POWER_BUILD)/agu_group.v tests/idle/idle_group_tb.sv \
    tb/agu_axi_master.sv $(RESET_X_MEMORIES)
	@$(call idle_run,group,$(POWER_BUILD)/agu_tile.v $(POWER_BUILD)/agu_group.v tb/agu_axi_master.sv)

# POWER
# $(call idle_power,level,log,environment): the script's exit status, as it ran.
idle_power = { start=$$SECONDS; status=0; \
  IDLE_LEVEL=$(1) IDLE_THREADS=$(POWER_THREADS) IDLE_TILE_NETLIST=$(POWER_TILE_LAYOUT)/final.v \
  IDLE_TILE_SPEF=$(POWER_TILE_LAYOUT)/final.spef IDLE_GROUP_NETLIST=$(POWER_GROUP_LAYOUT)/final.v \
  IDLE_GROUP_SPEF=$(POWER_GROUP_LAYOUT)/final.spef $(3) \
    timeout $(POWER_TIMEOUT) $(call place_and_route,scripts/idle_power.tcl) > $(2) 2>&1 || status=$$?; \
  echo "idle $(1) power: exit $$status after $$((SECONDS - start)) s, $(2)"; \
  grep -E '^idle power:' $(2); \
  (exit $$status); }

# A result counts only with exit 0, the summary line last, and the window of the
# bench's pass line.
$(POWER_BUILD)/%/idle_power.json: $(POWER_BUILD)/%/idle.vcd $(POWER_SCRIPT_FILES)
	@log=$(@D)/idle_power.log; rm -f $@; \
	  $(call idle_power,$*,$$log,IDLE_VCD=$< IDLE_RESULT=$@.new) || exit 1; \
	  window=$$(tail -1 $(@D)/idle_sim.log | sed -E 's/^IDLE PASS window_ns=([0-9.]+) ([0-9.]+)$$/\1-\2/'); \
	  tail -1 $$log | grep -qE '$(POWER_PASS)' && tail -1 $$log | grep -qF "window $$window ns," \
	    && mv $@.new $@

$(POWER_BUILD)/tile/idle_power.json: $(POWER_TILE_LAYOUT)/final.v $(POWER_TILE_LAYOUT)/final.spef \
  constraints/agu_tile_func.sdc constraints/agu_tile.sdc
$(POWER_BUILD)/group/idle_power.json: $(POWER_TILE_LAYOUT)/final.v $(POWER_TILE_LAYOUT)/final.spef \
  $(POWER_GROUP_LAYOUT)/final.v $(POWER_GROUP_LAYOUT)/final.spef constraints/agu_group_func.sdc \
  constraints/agu_group.sdc

# TARGETS
idle-power-tile: $(POWER_BUILD)/tile/idle_power.json
	@tail -1 $(POWER_BUILD)/tile/idle_power.log

idle-power-group: $(POWER_BUILD)/group/idle_power.json
	@tail -1 $(POWER_BUILD)/group/idle_power.log

# BAD INPUTS
# The script must fail on a dump that does not exist, and on a copy of the tile's
# dump in which core_clk never toggles. Both run before the result is taken.
POWER_FAILS := $(POWER_BUILD)/fails

idle-power-fails: $(POWER_BUILD)/tile/idle_power.json tests/cases/idle_clock_stopped.py
	@mkdir -p $(POWER_FAILS); rm -f $(POWER_FAILS)/missing.vcd; \
	python3 tests/cases/idle_clock_stopped.py $(POWER_BUILD)/tile/idle.vcd $(POWER_FAILS)/clock_stopped.vcd \
	  idle_tile_tb/dut || exit 1; \
	$(call idle_power,tile,$(POWER_FAILS)/missing.log,IDLE_VCD=$(POWER_FAILS)/missing.vcd \
	  IDLE_RESULT=$(POWER_FAILS)/missing.json); missing=$$?; \
	$(call idle_power,tile,$(POWER_FAILS)/clock_stopped.log,IDLE_VCD=$(POWER_FAILS)/clock_stopped.vcd \
	  IDLE_RESULT=$(POWER_FAILS)/clock_stopped.json); stopped=$$?; \
	[ $$missing -ne 0 ] && grep -q '^idle power: no input $(POWER_FAILS)/missing.vcd' $(POWER_FAILS)/missing.log && \
	[ $$stopped -ne 0 ] && grep -q '^idle power: core_clk does not toggle' $(POWER_FAILS)/clock_stopped.log && \
	echo "idle-power-fails: the script fails on the missing dump and on the stopped clock, as it must"

# ENABLE DUTY
# The duty of each clock gate at the workload, from the tile's last whole run. The
# script must refuse a copy of the activity without core_clk.
GATE_DUTY_RUN := $(SIGNOFF_OUT)/agu_tile
GATE_DUTY_BAD := $(POWER_BUILD)/duty_bad

.PHONY: gate-duty gate-duty-fails

gate-duty:
	python3 scripts/gate_duty.py $(GATE_DUTY_RUN) --netlist $(TILE_BUILD)/final.v

gate-duty-fails:
	rm -rf $(GATE_DUTY_BAD) && mkdir -p $(GATE_DUTY_BAD)/activity
	grep -v '^set "::so::activity(core_clk)"' $(GATE_DUTY_RUN)/activity/activity.tcl > $(GATE_DUTY_BAD)/activity/activity.tcl
	! python3 scripts/gate_duty.py $(GATE_DUTY_BAD) --netlist $(TILE_BUILD)/final.v > $(GATE_DUTY_BAD)/run.log 2>&1
	grep -q "no toggle rate for core_clk" $(GATE_DUTY_BAD)/run.log
	@echo "gate-duty-fails: the script refuses the activity without core_clk, as it must"
