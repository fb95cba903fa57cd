# The root Makefile includes tools/tools.mk before this file, which gives
# simulate_netlist. These runs start every register of a routed netlist unknown
# and fail on any control output that reset leaves unknown.

RESET_X_BUILD    := build/reset_x
RESET_X_TIMEOUT  := 120
RESET_X_PASS     := ^reset x: [1-9][0-9]* control outputs known after reset, 0 unknown$$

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

# ONE RUN
# $(call reset_x_run,log name,bench,netlists,plusargs): a run passes only with
# exit 0 and the summary line as its last line. A time-out, a crash or a missing
# file leaves no such line.
reset_x_run = { mkdir -p $(RESET_X_BUILD); log=$(RESET_X_BUILD)/$(1).log; status=0; \
  timeout $(RESET_X_TIMEOUT) $(call simulate_netlist,$(2),$(RESET_X_CELLS),$(RESET_X_MEMORIES) $(3) tb/$(2).sv,$(4)) \
    > $$log 2>&1 || status=$$?; \
  echo "$(1): exit $$status, $$log"; \
  grep -E '^[A-Z]+: ' $$log | head -20; \
  tail -1 $$log; \
  [ $$status -eq 0 ] && tail -1 $$log | grep -qE '$(RESET_X_PASS)'; }

# TARGETS
reset-x-tile: $(RESET_X_BUILD)/agu_tile.v
	@$(call reset_x_run,tile,reset_x_tile_tb,$^)

# The power-on run holds both resets low from the start. The second run first
# holds them high for four cycles, as for a reset of a group already running. Both run
# before the result is taken.
reset-x-group: $(RESET_X_BUILD)/agu_tile.v $(RESET_X_BUILD)/agu_group.v
	@$(call reset_x_run,group_power_on,reset_x_group_tb,$^,+lead_in=0); power_on=$$?; \
	$(call reset_x_run,group_reset_again,reset_x_group_tb,$^,+lead_in=4) && [ $$power_on -eq 0 ]

# The copy must fail, and for the register that lost its reset.
reset-x-fails: reset-x-tile $(RESET_X_BUILD)/agu_tile_no_reset.v
	@! $(call reset_x_run,tile_no_reset,reset_x_tile_tb,$(RESET_X_BUILD)/agu_tile_no_reset.v)
	grep -q 'rd_req_ready is x' $(RESET_X_BUILD)/tile_no_reset.log
	@echo "reset-x-fails: the check fails on the copy without the rd_req_ready reset, as it must"
