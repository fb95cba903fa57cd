# The root Makefile includes tools/tools.mk before this file, which gives
# simulate_netlist. These runs shift a pattern through every scan chain of the
# routed netlists, with the chains' lengths and polarities traced from the
# netlists themselves.

SCAN_BUILD    := build/scan
SCAN_TIMEOUT  := 300
SCAN_PASS     := ^scan shift: [1-9][0-9]* chains, [1-9][0-9]* flops, 0 failing$$

SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS    := $(addprefix $(SCAN_CELL_DIR)/asap7sc7p5t_, AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                   OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_MEMORIES := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv

SCAN_TILE_NETLIST  := build/agu_tile/final.v
SCAN_GROUP_NETLIST := build/agu_group/final.v
SCAN_TILE_OPTIONS  := --chains 6
SCAN_GROUP_OPTIONS := --chains 52 --partition-chains 6 --first-partition-chain 4 --scan-mode \
                      --exclusions flow/group/settings.tcl --clock-buffer cfg_clk=u_clock_div.u_cfg_clk_buf

.PHONY: scan-shift-tile scan-shift-group scan-shift-fails

# STEPS
# $(call scan_trace,folder,top,netlists,options): the chain table, the bench's
# include files and the cell wrappers go into the folder.
scan_trace = { mkdir -p $(1) && rm -f $(1)/scan_chains.svh && \
  python3 scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) --models $(SCAN_CELLS) $(SCAN_MEMORIES) \
    --out $(1) $(4); }

# $(call scan_shift,folder,netlists): a run passes only with exit 0 and the
# summary line as its last line. A time-out, a crash or a missing file leaves no
# such line. The kit's flop models are tables that Verilator updates at once, not
# at the end of the time step, so in a Verilator build a bit crossed several flops
# at one edge and every chain failed. The runs use the simulator of tools.mk.
scan_shift = { log=$(1)/shift.log; status=0; start=$$SECONDS; \
  timeout $(SCAN_TIMEOUT) $(call simulate_netlist,scan_shift_tb,$(SCAN_CELLS),$(SCAN_MEMORIES) \
    $(1)/scan_cells.v $(2) +incdir+$(1) tb/scan_shift_tb.sv) > $$log 2>&1 || status=$$?; \
  echo "simulation: exit $$status after $$((SECONDS - start)) s, $$log"; \
  cat $$log; \
  [ $$status -eq 0 ] && tail -1 $$log | grep -qE '$(SCAN_PASS)'; }

# TILE
# The trace and the run read one copy of each netlist, so that a layout run that
# rewrites a netlist meanwhile cannot give them different ones.
$(SCAN_BUILD)/tile/scan_chains.svh: $(SCAN_TILE_NETLIST) scripts/scan_chains.py mk/scan.mk
	mkdir -p $(@D) && cp $(SCAN_TILE_NETLIST) $(@D)/agu_tile.v
	$(call scan_trace,$(@D),agu_tile,$(@D)/agu_tile.v,$(SCAN_TILE_OPTIONS))

scan-shift-tile: $(SCAN_BUILD)/tile/scan_chains.svh
	@$(call scan_shift,$(SCAN_BUILD)/tile,$(SCAN_BUILD)/tile/agu_tile.v)

# GROUP
# The tiles' netlist follows the group's, which holds agu_tile as a black box.
$(SCAN_BUILD)/group/scan_chains.svh: $(SCAN_GROUP_NETLIST) $(SCAN_TILE_NETLIST) scripts/scan_chains.py mk/scan.mk \
    flow/group/settings.tcl
	mkdir -p $(@D) && cp $(SCAN_GROUP_NETLIST) $(@D)/agu_group.v && cp $(SCAN_TILE_NETLIST) $(@D)/agu_tile.v
	$(call scan_trace,$(@D),agu_group,$(@D)/agu_group.v $(@D)/agu_tile.v,$(SCAN_GROUP_OPTIONS))

scan-shift-group: $(SCAN_BUILD)/group/scan_chains.svh
	@$(call scan_shift,$(SCAN_BUILD)/group,$(SCAN_BUILD)/group/agu_group.v $(SCAN_BUILD)/group/agu_tile.v)

# BAD COPIES
# Two scan inputs traded must stop the trace. A scan enable tied low leaves the
# wiring whole, so the trace passes and the shift must fail on that one chain.
# So must a register gate whose test pin is tied low, on the chains through its
# flops, because scan_en no longer opens it.
SCAN_FAILS     := $(SCAN_BUILD)/fails
SCAN_SHUT_GATE := u_sequencer.u_flight_gate.u_cell

$(SCAN_FAILS)/agu_tile_swapped.v: $(SCAN_TILE_NETLIST) tests/cases/scan_swap_links.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_swap_links.py $< $@

$(SCAN_FAILS)/agu_tile_enable_low.v: $(SCAN_TILE_NETLIST) tests/cases/scan_enable_low.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_enable_low.py $< $@

$(SCAN_FAILS)/agu_tile_gate_shut.v: $(SCAN_TILE_NETLIST) tests/cases/scan_gate_test_low.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_gate_test_low.py $< $@ $(SCAN_SHUT_GATE)

scan-shift-fails: scan-shift-tile $(SCAN_FAILS)/agu_tile_swapped.v $(SCAN_FAILS)/agu_tile_enable_low.v \
    $(SCAN_FAILS)/agu_tile_gate_shut.v
	! $(call scan_trace,$(SCAN_FAILS)/swapped,agu_tile,$(SCAN_FAILS)/agu_tile_swapped.v,$(SCAN_TILE_OPTIONS)) \
	  > $(SCAN_FAILS)/swapped.log 2>&1
	cat $(SCAN_FAILS)/swapped.log
	grep -qE '^scan chains: chain [0-9]+ (ends at scan_out|is cut|reaches)' $(SCAN_FAILS)/swapped.log
	$(call scan_trace,$(SCAN_FAILS)/enable_low,agu_tile,$(SCAN_FAILS)/agu_tile_enable_low.v,$(SCAN_TILE_OPTIONS))
	! $(call scan_shift,$(SCAN_FAILS)/enable_low,$(SCAN_FAILS)/agu_tile_enable_low.v)
	grep -qE '^scan shift: 6 chains, [0-9]+ flops, 1 failing$$' $(SCAN_FAILS)/enable_low/shift.log
	$(call scan_trace,$(SCAN_FAILS)/gate_shut,agu_tile,$(SCAN_FAILS)/agu_tile_gate_shut.v,$(SCAN_TILE_OPTIONS))
	! $(call scan_shift,$(SCAN_FAILS)/gate_shut,$(SCAN_FAILS)/agu_tile_gate_shut.v)
	grep -qE '^scan shift: 6 chains, [0-9]+ flops, [1-6] failing$$' $(SCAN_FAILS)/gate_shut/shift.log
	@echo "scan-shift-fails: the trace fails on the swapped links, and the shift on the tied enable and on the" \
	  "gate that scan_en no longer opens, as they must"
