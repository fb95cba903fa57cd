# ECO 1 on the release 1.0 group. The root Makefile includes tools/tools.mk,
# mk/flow.mk and mk/flow_group.mk first, which give the tool commands,
# content_stamp, FORCE and the group's own build.

ECO := agu_group_eco1
ECO_BUILD := build/$(ECO)
ECO_PATCH := eco/eco1.patch
ECO_SRC := $(ECO_BUILD)/src
ECO_SIGNOFF := signoff/$(ECO).toml

.PHONY: eco-src eco-patch-check

# PATCHED SOURCES
# The patch applies to a copy of the locked rtl/, tb/ and model/, and the copy
# is rebuilt whenever the patch or the locked files change.
$(ECO_BUILD)/src.sum: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.sv) FORCE
	$(content_stamp)

$(ECO_SRC)/rtl/agu_group.sv: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/rtl/agu_group.sv

# The patch must apply to the locked files exactly, with no fuzz and no offset.
eco-patch-check:
	@rm -rf $(ECO_BUILD)/patch_check && mkdir -p $(ECO_BUILD)/patch_check
	@cp -r rtl tb model $(ECO_BUILD)/patch_check/
	patch -p1 -d $(ECO_BUILD)/patch_check --dry-run -F 0 < $(ECO_PATCH) > $(ECO_BUILD)/patch_check.log
	! grep -E 'offset|fuzz|FAILED|Hunk' $(ECO_BUILD)/patch_check.log
	@echo "eco-patch-check: $(ECO_PATCH) applies to rtl/, tb/ and model/ as locked"

# START
# The release 1.0 group, rebuilt by its own unchanged flow, is the ECO's start.
ECO_DESIGN := designs/$(ECO).json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_COMMON := flow/eco/settings.tcl flow/eco/eco.tcl $(GROUP_COMMON)

.PHONY: eco-start eco-synth eco-final eco-paths

$(ECO_BUILD)/start.sum: $(GROUP_BUILD)/13_final.odb $(GROUP_BUILD)/final.def FORCE
	$(content_stamp)

$(ECO_BUILD)/start.odb $(ECO_BUILD)/start.def: $(ECO_BUILD)/start.sum
	cp $(GROUP_BUILD)/13_final.odb $(ECO_BUILD)/start.odb
	cp $(GROUP_BUILD)/final.def $(ECO_BUILD)/start.def

eco-start: $(ECO_BUILD)/start.odb

# SYNTHESIS
# The patched RTL, synthesized as the group's is, is the reference that the ECO's
# netlist must equal.
$(ECO_BUILD)/synth.sum: $(ECO_SRC)/rtl/agu_group.sv $(GROUP_SDC_ALL) $(TILE_LIB) tools/group_synth.tcl \
  flow/settings.tcl flow/group/settings.tcl FORCE
	$(content_stamp)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	rm -rf $(ECO_BUILD)/synth
	@mkdir -p $(ECO_BUILD)
	@start=$$(date +%s); ( $(call synthesize_group,$(ECO_RTL),$(GROUP_SDC),$(TILE_LIB),$(ECO_BUILD)/synth) ) \
	  > $(ECO_BUILD)/synth.log 2>&1; status=$$?; echo "synth $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_BUILD)/synth.log; exit $$status; fi
	cp $(ECO_BUILD)/synth/synth.v $@

eco-synth: $(ECO_BUILD)/synth.v

# ECO STAGES
# $(call eco_stage,stage,script,input): each stage reads the database of the one before.
define eco_stage
$(ECO_BUILD)/$(1).sum: $(3) flow/eco/$(2).tcl $(ECO_COMMON) $(GROUP_SDC_ALL) $(TILE_LEF) $(TILE_LIB) \
  $(TILE_TREE_VIEWS) FORCE
	$$(content_stamp)

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sum
	@start=$$$$(date +%s); ( FLOW_THREADS=$(GROUP_THREADS) FLOW_RESULTS=$(ECO_BUILD) FLOW_SDC=$(GROUP_SDC) \
	  FLOW_TILE_LEF=$(TILE_LEF) FLOW_TILE_LIB=$(TILE_LIB) FLOW_TILE_VIEWS=$(TILE_ABSTRACT) \
	  FLOW_LAYER_HOOK=$(GROUP_LAYER_HOOK) FLOW_OPTIONS_HOOK=$(GROUP_OPTIONS_HOOK) FLOW_INPUT=$(3) \
	  $$(call place_and_route,flow/eco/$(2).tcl) ) > $(ECO_BUILD)/$(1).log 2>&1; status=$$$$?; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_BUILD)/times.txt; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(ECO_BUILD)/$(1).log; exit $$$$status; fi
endef

$(eval $(call eco_stage,1_edit,edit,$(ECO_BUILD)/start.odb))
$(eval $(call eco_stage,2_route,route,$(ECO_BUILD)/1_edit.odb))
$(eval $(call eco_stage,3_hold,hold,$(ECO_BUILD)/2_route.odb))
$(eval $(call eco_stage,4_final,final,$(ECO_BUILD)/3_hold.odb))

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/4_final.odb

# The stream and the picture are the group's own scripts, on the ECO's layout.
$(ECO_BUILD)/final_gds.sum: $(ECO_BUILD)/final.def $(TILE_GDS) $(TILE_LEF) flow/group/stream.py flow/settings.tcl FORCE
	$(content_stamp)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final_gds.sum
	LAYOUT_DEF=$(ECO_BUILD)/final.def LAYOUT_GDS=$@ LAYOUT_TILE_LEF=$(TILE_LEF) LAYOUT_TILE_GDS=$(TILE_GDS) \
	  klayout -b -zz -r flow/group/stream.py > $(ECO_BUILD)/stream.log 2>&1 || { tail -20 $(ECO_BUILD)/stream.log; exit 1; }

$(ECO_BUILD)/final_png.sum: $(ECO_BUILD)/final.def $(TILE_LEF) flow/group/picture.tcl flow/settings.tcl FORCE
	$(content_stamp)

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final_png.sum
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_PNG=$@ PICTURE_TILE_LEF=$(TILE_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/group/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

eco-final: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png $(ECO_BUILD)/synth.v

# PATHS THROUGH THE ECO
# Setup at SS and hold at FF, a session each, on the extracted layout.
$(ECO_BUILD)/paths_%.log: $(ECO_BUILD)/4_final.odb $(ECO_BUILD)/final.spef flow/eco/paths.tcl $(ECO_COMMON) \
  $(GROUP_SDC_ALL)
	ECO_CORNER=$* ECO_SPEF=$(ECO_BUILD)/final.spef FLOW_THREADS=$(GROUP_THREADS) FLOW_RESULTS=$(ECO_BUILD)/paths_$* \
	  FLOW_SDC=$(GROUP_SDC) FLOW_TILE_LEF=$(TILE_LEF) FLOW_TILE_LIB=$(TILE_LIB) FLOW_TILE_VIEWS=$(TILE_ABSTRACT) \
	  FLOW_LAYER_HOOK=$(GROUP_LAYER_HOOK) FLOW_OPTIONS_HOOK=$(GROUP_OPTIONS_HOOK) FLOW_INPUT=$(ECO_BUILD)/4_final.odb \
	  $(call place_and_route,flow/eco/paths.tcl) > $@.new 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -5 $@.new; exit $$status; fi; mv $@.new $@

eco-paths: $(ECO_BUILD)/paths_slow.log $(ECO_BUILD)/paths_fast.log
	@grep -h "ECO worst" $^

# PROJECT SCRIPTS ON THE ECO
# Flat timing, the block targets, scan shift and the four-state reset runs, each as
# the release group has them, on the ECO's layout and netlist.
.PHONY: eco-flat-timing eco-targets scan-shift-eco reset-x-eco

$(ECO_BUILD)/flat_%.log: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(TILE_FLAT) scripts/flat_timing.tcl \
  $(GROUP_SDC_ALL) flow/settings.tcl flow/group/settings.tcl
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_GROUP_NETLIST=$(ECO_BUILD)/final.v FLAT_GROUP_SPEF=$(ECO_BUILD)/final.spef \
	  $(call place_and_route,scripts/flat_timing.tcl) > $@.new 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -5 $@.new; exit $$status; fi; mv $@.new $@

eco-flat-timing: $(GROUP_FLAT_RUNS:%=$(ECO_BUILD)/flat_%.log)
	@grep -h "WNS\|core_clk: insertion" $^

eco-targets:
	@mkdir -p build/targets
	python3 scripts/targets.py --group-netlist $(ECO_BUILD)/final.v --group-def $(ECO_BUILD)/final.def \
	  $(GROUP_FLAT_RUNS:%=--flat-log $(ECO_BUILD)/flat_%.log) --json build/targets/targets_eco.json

# The chains are traced from the ECO's netlist, so the two spliced flops count in
# their chains' lengths.
$(SCAN_BUILD)/eco/scan_chains.svh: $(ECO_BUILD)/final.v $(SCAN_TILE_NETLIST) scripts/scan_chains.py mk/scan.mk \
    flow/group/settings.tcl
	mkdir -p $(@D) && cp $(ECO_BUILD)/final.v $(@D)/agu_group.v && cp $(SCAN_TILE_NETLIST) $(@D)/agu_tile.v
	$(call scan_trace,$(@D),agu_group,$(@D)/agu_group.v $(@D)/agu_tile.v,$(SCAN_GROUP_OPTIONS))

scan-shift-eco: $(SCAN_BUILD)/eco/scan_chains.svh
	@$(call scan_shift,$(SCAN_BUILD)/eco,$(SCAN_BUILD)/eco/agu_group.v $(SCAN_BUILD)/eco/agu_tile.v)

# The ECO's netlist copy, as mk/reset.mk makes the group's.
$(RESET_X_BUILD)/agu_group_eco1.v: $(ECO_BUILD)/final.v mk/reset.mk
	@mkdir -p $(RESET_X_BUILD)
	LC_ALL=C grep -vE '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $< \
	  | LC_ALL=C sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' > $@.new
	! LC_ALL=C grep -qE '_ASAP7_75t_(L|SL) |^ (FILLER|TAPCELL|DECAP)' $@.new
	mv $@.new $@

reset-x-eco: $(RESET_X_BUILD)/agu_tile.v $(RESET_X_BUILD)/agu_group_eco1.v
	@$(call reset_x_run,eco_power_on,reset_x_group_tb,$^,+lead_in=0); power_on=$$?; \
	$(call reset_x_run,eco_reset_again,reset_x_group_tb,$^,+lead_in=4) && [ $$power_on -eq 0 ]
