# The root Makefile includes tools/tools.mk before this file, which gives
# simulate_netlist. These runs start every register of a routed netlist unknown
# and fail on any control output or clock gate that reset leaves unknown.

RESET_X_BUILD    := build/reset_x
RESET_X_TIMEOUT  := 120
RESET_X_PASS     := ^reset x: [1-9][0-9]* control outputs known after reset, 0 unknown$$
RESET_X_GATE     := ^ ICGx[0-9A-Za-z]+_ASAP7_75t_R[ ]

RESET_X_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_CELLS    := $(addprefix $(RESET_X_CELL_DIR)/asap7sc7p5t_, AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                      OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
RESET_X_MEMORIES := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv

.PHONY: reset-x-tile reset-x-group reset-x-fails

# NETLIST COPIES
# The kit models only the regular threshold voltage, and the other thresholds
# have the same logic, so their instances are renamed to it. Fill, tap and
# decap instances have no logic and are dropped.
$(RESET_X_BUILD)/%.v: build/%/final.v mk/reset.mk
	@mkdir -p $(RESET_X_BUILD)
	LC_ALL=C grep -vE '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $< \
	  | LC_ALL=C sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' > $@.new
	! LC_ALL=C grep -qE '_ASAP7_75t_(L|SL) |^ (FILLER|TAPCELL|DECAP)' $@.new
	mv $@.new $@

$(RESET_X_BUILD)/agu_tile_no_reset.v: $(RESET_X_BUILD)/agu_tile.v tests/cases/tile_ready_no_reset.py
	python3 tests/cases/tile_ready_no_reset.py $< $@

# A register gate with its enable left undriven. The control outputs stay known
# without this gate, so the probe alone must fail the run.
RESET_X_CUT_GATE := u_sequencer.u_flight_gate.u_cell

$(RESET_X_BUILD)/agu_tile_gate_cut.v: $(RESET_X_BUILD)/agu_tile.v tests/cases/tile_gate_enable_cut.py
	python3 tests/cases/tile_gate_enable_cut.py $< $@ $(RESET_X_CUT_GATE)

# CLOCK GATE PROBES
# Each run binds a probe into the bench that samples every clock gate of its
# netlists at both phases of core_clk, from START cycles after the release of
# reset for CYCLES cycles, and prints its own summary line. The window ends
# before the bench's last check, so the bench's line stays the last of the log.
# The group's window takes in the restart of cfg_clk, so its gates are seen at
# both phases of their own clock.
# $(call gate_probe,bench,top,netlists,start,cycles)
gate_probe = python3 scripts/clock_gate_probe.py --bench $(1) --top $(2) $(addprefix --netlist ,$(3)) \
  --start $(4) --cycles $(5) --out $@

$(RESET_X_BUILD)/%_gates.sv: $(RESET_X_BUILD)/%.v scripts/clock_gate_probe.py scripts/scan_chains.py
	$(call gate_probe,reset_x_tile_tb,agu_tile,$<,0,16)

$(RESET_X_BUILD)/agu_group_gates.sv: $(RESET_X_BUILD)/agu_group.v $(RESET_X_BUILD)/agu_tile.v \
    scripts/clock_gate_probe.py scripts/scan_chains.py
	$(call gate_probe,reset_x_group_tb,agu_group,$(filter %.v,$^),0,20)

# Gates in the netlists, counted apart from the probe: the top's own, and each
# tile's once for every agu_tile instance of the group.
tile_gates  = $$(LC_ALL=C grep -cE '$(RESET_X_GATE)' $(RESET_X_BUILD)/agu_tile.v)
group_gates = $$(( $$(LC_ALL=C grep -cE '$(RESET_X_GATE)' $(RESET_X_BUILD)/agu_group.v) + \
  $$(LC_ALL=C grep -cE '^ agu_tile ' $(RESET_X_BUILD)/agu_group.v) * $(tile_gates) ))

# ONE RUN
# $(call reset_x_run,log name,bench,netlists,plusargs,probe,gates): a run passes
# only with exit 0, the bench's summary line as its last line, and the probe's
# line with every gate of the netlists known. A time-out, a crash or a missing
# file leaves no such lines.
reset_x_run = { mkdir -p $(RESET_X_BUILD); log=$(RESET_X_BUILD)/$(1).log; status=0; gates=$(6); \
  timeout $(RESET_X_TIMEOUT) $(call simulate_netlist,$(2),$(RESET_X_CELLS),$(RESET_X_MEMORIES) $(3) tb/$(2).sv \
    $(5),$(4)) > $$log 2>&1 || status=$$?; \
  echo "$(1): exit $$status, $$log, $$gates clock gates in the netlists"; \
  grep -E '^[A-Z]+: ' $$log | head -20; \
  grep -E '^clock gates: [0-9]+ known' $$log; \
  tail -1 $$log; \
  [ $$status -eq 0 ] && tail -1 $$log | grep -qE '$(RESET_X_PASS)' && [ $$gates -gt 0 ] && \
    grep -qxE "clock gates: $$gates known after reset, 0 unknown" $$log; }

# TARGETS
reset-x-tile: $(RESET_X_BUILD)/agu_tile.v $(RESET_X_BUILD)/agu_tile_gates.sv
	@$(call reset_x_run,tile,reset_x_tile_tb,$<,,$(word 2,$^),$(tile_gates))

# The power-on run holds both resets low from the start. The second run first
# holds them high for four cycles, as for a reset of a group already running. Both run
# before the result is taken.
reset-x-group: $(RESET_X_BUILD)/agu_tile.v $(RESET_X_BUILD)/agu_group.v $(RESET_X_BUILD)/agu_group_gates.sv
	@$(call reset_x_run,group_power_on,reset_x_group_tb,$(filter %.v,$^),+lead_in=0,$(word 3,$^),$(group_gates)); \
	power_on=$$?; \
	$(call reset_x_run,group_reset_again,reset_x_group_tb,$(filter %.v,$^),+lead_in=4,$(word 3,$^),$(group_gates)) \
	  && [ $$power_on -eq 0 ]

# Each copy must fail, and for what it broke: the register that lost its reset,
# and the clock gate whose enable was cut.
RESET_X_NO_RESET := $(RESET_X_BUILD)/agu_tile_no_reset
RESET_X_GATE_CUT := $(RESET_X_BUILD)/agu_tile_gate_cut

reset-x-fails: reset-x-tile $(RESET_X_NO_RESET).v $(RESET_X_NO_RESET)_gates.sv $(RESET_X_GATE_CUT).v $(RESET_X_GATE_CUT)_gates.sv
	@! $(call reset_x_run,tile_no_reset,reset_x_tile_tb,$(RESET_X_NO_RESET).v,,$(RESET_X_NO_RESET)_gates.sv,$(tile_gates))
	grep -q 'rd_req_ready is x' $(RESET_X_BUILD)/tile_no_reset.log
	@! $(call reset_x_run,tile_gate_cut,reset_x_tile_tb,$(RESET_X_GATE_CUT).v,,$(RESET_X_GATE_CUT)_gates.sv,$(tile_gates))
	grep -qF 'clock gates: $(RESET_X_CUT_GATE) has CLK' $(RESET_X_BUILD)/tile_gate_cut.log
	grep -qxE 'clock gates: [0-9]+ known after reset, 1 unknown' $(RESET_X_BUILD)/tile_gate_cut.log
	tail -1 $(RESET_X_BUILD)/tile_gate_cut.log | grep -qE '$(RESET_X_PASS)'
	@echo "reset-x-fails: the check fails on the copy without the rd_req_ready reset and on the copy" \
	  "with the enable of $(RESET_X_CUT_GATE) cut, as it must"
