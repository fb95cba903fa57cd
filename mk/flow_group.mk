# Top-level flow for agu_group. The root Makefile includes tools/tools.mk and
# mk/flow.mk first, which give the tool commands, content_stamp and FORCE.

GROUP := agu_group
GROUP_BUILD := build/$(GROUP)
GROUP_DESIGN ?= designs/$(GROUP).json
GROUP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GROUP_DESIGN)"))["files"]))')
GROUP_SDC := constraints/$(GROUP).sdc
GROUP_SDC_ALL := $(GROUP_SDC) constraints/$(GROUP)_func.sdc constraints/$(GROUP)_shift.sdc /opt/signoff/sdc.tcl
GROUP_SIGNOFF ?= signoff/$(GROUP).toml
GROUP_THREADS := 8
GROUP_COMMON := flow/settings.tcl flow/group/settings.tcl flow/group/stage.tcl $(GROUP_LAYER_HOOK) $(GROUP_OPTIONS_HOOK)

# The tile's abstract and timing views come from its final routed database, so the
# group's tree balances against the tile's own insertion. TILE_ABSTRACT can point at
# other views while the tile is not routed yet.
TILE_FINAL := build/agu_tile/final.odb
TILE_VIEWS := $(GROUP_BUILD)/tile_views
TILE_ABSTRACT ?= $(TILE_VIEWS)
TILE_CORNERS := SS TT FF
TILE_LEF := $(TILE_ABSTRACT)/agu_tile.lef
TILE_LIB := $(TILE_ABSTRACT)/agu_tile_SS.lib
TILE_TREE_VIEWS := $(TILE_ABSTRACT)/agu_tile_FF.lib $(TILE_ABSTRACT)/agu_tile_SS_latency.tcl \
  $(TILE_ABSTRACT)/agu_tile_FF_latency.tcl
TILE_GDS := build/agu_tile/final.gds

.PHONY: tile-abstract group-synth group-floorplan group-place group-early group-cts group-route group-final \
  group-layout-signoff group-flat-timing group-flat-timing-fails

# $(call group_timed,name,command): the run time goes to times.txt beside the stage files.
define group_timed
	@mkdir -p $(GROUP_BUILD)
	@start=$$(date +%s); ( $(2) ) > $(GROUP_BUILD)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(GROUP_BUILD)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(GROUP_BUILD)/$(1).log; exit $$status; fi
endef

# TILE VIEWS
# One session a corner, so that each view keeps its own clock-to-output times.
$(TILE_VIEWS)/abstract.sum: $(TILE_FINAL) flow/tile_abstract.tcl flow/settings.tcl flow/group/settings.tcl \
  constraints/agu_tile.sdc /opt/signoff/sdc.tcl FORCE
	$(content_stamp)

$(TILE_VIEWS)/agu_tile.lef: $(TILE_VIEWS)/abstract.sum
	@for corner in $(TILE_CORNERS); do \
	  echo "tile views $$corner"; \
	  ABSTRACT_DB=$(TILE_FINAL) ABSTRACT_SDC=constraints/agu_tile.sdc ABSTRACT_CORNER=$$corner \
	    ABSTRACT_OUT=$(@D) $(call place_and_route,flow/tile_abstract.tcl) > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

$(TILE_CORNERS:%=$(TILE_VIEWS)/agu_tile_%.lib) $(TILE_CORNERS:%=$(TILE_VIEWS)/agu_tile_%_latency.tcl) \
  $(TILE_CORNERS:%=$(TILE_VIEWS)/agu_tile_func_%.sdc): \
  $(TILE_VIEWS)/agu_tile.lef ;

tile-abstract: $(TILE_VIEWS)/agu_tile.lef

# SYNTHESIS
# The tile is a black box, timed by its view from placement.
$(GROUP_BUILD)/synth.sum: $(GROUP_RTL) $(GROUP_SDC_ALL) $(TILE_LIB) tools/group_synth.tcl \
  flow/settings.tcl flow/group/settings.tcl FORCE
	$(content_stamp)

$(GROUP_BUILD)/synth.v: $(GROUP_BUILD)/synth.sum
	rm -rf $(GROUP_BUILD)/synth
	$(call group_timed,synth,$(call synthesize_group,$(GROUP_RTL),$(GROUP_SDC),$(TILE_LIB),$(GROUP_BUILD)/synth))
	cp $(GROUP_BUILD)/synth/synth.v $@

group-synth: $(GROUP_BUILD)/synth.v

# LAYOUT STAGES
# $(call group_stage,stage,script,input): each stage reads the database of the one before.
# From the clock tree on, a stage times both corners with the tile's views of each,
# and balances against the tile's insertion.
define group_stage
$(GROUP_BUILD)/$(1).sum: $(3) flow/group/$(2).tcl $(GROUP_COMMON) $(GROUP_SDC_ALL) $(TILE_LEF) $(TILE_LIB) \
  $(TILE_TREE_VIEWS) FORCE
	$$(content_stamp)

$(GROUP_BUILD)/$(1).odb: $(GROUP_BUILD)/$(1).sum
	$$(call group_timed,$(1),FLOW_THREADS=$(GROUP_THREADS) FLOW_RESULTS=$(GROUP_BUILD) FLOW_SDC=$(GROUP_SDC) \
	  FLOW_TILE_LEF=$(TILE_LEF) FLOW_TILE_LIB=$(TILE_LIB) FLOW_TILE_VIEWS=$(TILE_ABSTRACT) \
	  FLOW_LAYER_HOOK=$(GROUP_LAYER_HOOK) FLOW_OPTIONS_HOOK=$(GROUP_OPTIONS_HOOK) \
	  $(if $(filter %.v,$(3)),FLOW_NETLIST=$(3),FLOW_INPUT=$(3)) \
	  $$(call place_and_route,flow/group/$(2).tcl))
endef

$(eval $(call group_stage,1_floorplan,floorplan,$(GROUP_BUILD)/synth.v))
$(eval $(call group_stage,2_scan,scan_swap,$(GROUP_BUILD)/1_floorplan.odb))
$(eval $(call group_stage,3_trunk,trunk,$(GROUP_BUILD)/2_scan.odb))
$(eval $(call group_stage,4_pins,pins,$(GROUP_BUILD)/3_trunk.odb))
$(eval $(call group_stage,5_grid,grid,$(GROUP_BUILD)/4_pins.odb))
$(eval $(call group_stage,6_global,place_global,$(GROUP_BUILD)/5_grid.odb))
$(eval $(call group_stage,7_stitch,scan_stitch,$(GROUP_BUILD)/6_global.odb))
$(eval $(call group_stage,8_repair,repair,$(GROUP_BUILD)/7_stitch.odb))
$(eval $(call group_stage,9_place,place_detail,$(GROUP_BUILD)/8_repair.odb))

# The pins stage also reads the frozen pin table.
$(GROUP_BUILD)/4_pins.sum: flow/group/pins.tsv
$(eval $(call group_stage,10_cts,cts,$(GROUP_BUILD)/9_place.odb))
$(eval $(call group_stage,10_hold,input_hold,$(GROUP_BUILD)/10_cts.odb))
$(eval $(call group_stage,11_grt,global_route,$(GROUP_BUILD)/10_hold.odb))
$(eval $(call group_stage,12_route,route,$(GROUP_BUILD)/11_grt.odb))
$(eval $(call group_stage,13_final,final,$(GROUP_BUILD)/12_route.odb))

# Functional timing of the placed group at the slow corner, as sign-off reads the mode.
$(GROUP_BUILD)/9_place_func.sum: $(GROUP_BUILD)/9_place.odb flow/group/report.tcl $(GROUP_SDC_ALL) FORCE
	$(content_stamp)

$(GROUP_BUILD)/9_place_func.log: $(GROUP_BUILD)/9_place_func.sum
	$(call group_timed,9_place_func,FLOW_THREADS=$(GROUP_THREADS) FLOW_RESULTS=$(GROUP_BUILD) \
	  FLOW_SDC=constraints/$(GROUP)_func.sdc FLOW_TILE_LEF=$(TILE_LEF) FLOW_TILE_LIB=$(TILE_LIB) \
	  FLOW_OPTIONS_HOOK=$(GROUP_OPTIONS_HOOK) FLOW_INPUT=$(GROUP_BUILD)/9_place.odb \
	  $(call place_and_route,flow/group/report.tcl))

group-floorplan: $(GROUP_BUILD)/5_grid.odb
group-place: $(GROUP_BUILD)/9_place.odb $(GROUP_BUILD)/9_place_func.log
group-cts: $(GROUP_BUILD)/10_cts.odb
group-route: $(GROUP_BUILD)/12_route.odb
group-final: $(GROUP_BUILD)/final.def $(GROUP_BUILD)/final.gds $(GROUP_BUILD)/final.png

# FINAL LAYOUT
# The last stage writes the final DEF, database, netlist and parasitics beside its own
# files. The GDS merges the kit's cell layouts into the DEF and puts the tile's own GDS
# into each of the eight tiles.
$(GROUP_BUILD)/final.def $(GROUP_BUILD)/final.odb $(GROUP_BUILD)/final.v $(GROUP_BUILD)/final.spef: \
  $(GROUP_BUILD)/13_final.odb

# As at the tile, the stream and the picture follow their inputs' content, and the
# stream writes no time stamps.
$(GROUP_BUILD)/final_gds.sum: $(GROUP_BUILD)/final.def $(TILE_GDS) $(TILE_LEF) flow/group/stream.py \
  flow/settings.tcl FORCE
	$(content_stamp)

$(GROUP_BUILD)/final.gds: $(GROUP_BUILD)/final_gds.sum
	$(call group_timed,stream,LAYOUT_DEF=$(GROUP_BUILD)/final.def LAYOUT_GDS=$@ LAYOUT_TILE_LEF=$(TILE_LEF) \
	  LAYOUT_TILE_GDS=$(TILE_GDS) klayout -b -zz -r flow/group/stream.py)

$(GROUP_BUILD)/final_png.sum: $(GROUP_BUILD)/final.def $(TILE_LEF) flow/group/picture.tcl flow/settings.tcl FORCE
	$(content_stamp)

$(GROUP_BUILD)/final.png: $(GROUP_BUILD)/final_png.sum
	$(call group_timed,picture,PICTURE_DEF=$(GROUP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_TILE_LEF=$(TILE_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/group/picture.tcl)

# EARLY SIGN-OFF
$(GROUP_BUILD)/9_place.def: $(GROUP_BUILD)/9_place.odb

group-early: $(GROUP_BUILD)/9_place.def
	signoff run $(GROUP_SIGNOFF) --early $< -j $(GROUP_THREADS) --out build/signoff_early_group

# LAYOUT SIGN-OFF
# Timing and layout checks of the final layout, without the decks.
group-layout-signoff: $(GROUP_BUILD)/final.def $(GROUP_BUILD)/final.gds
	signoff run $(GROUP_SIGNOFF) --only timing,layout -j $(GROUP_THREADS) --out build/signoff/group_layout

# FLAT TIMING
# The group with its eight tiles read flat, each level with its own parasitics: both
# modes, setup at SS and hold at SS and FF, a session each.
GROUP_FLAT_RUNS := func_SS func_FF shift_SS shift_FF
TILE_FLAT := build/agu_tile/final.v build/agu_tile/final.odb

$(GROUP_BUILD)/flat_%.log: $(GROUP_BUILD)/final.v $(GROUP_BUILD)/final.spef $(TILE_FLAT) scripts/flat_timing.tcl \
  $(GROUP_SDC_ALL) flow/settings.tcl flow/group/settings.tcl
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_GROUP_NETLIST=$(GROUP_BUILD)/final.v FLAT_GROUP_SPEF=$(GROUP_BUILD)/final.spef \
	  $(call place_and_route,scripts/flat_timing.tcl) > $@.new 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -5 $@.new; exit $$status; fi; mv $@.new $@

group-flat-timing: $(GROUP_FLAT_RUNS:%=$(GROUP_BUILD)/flat_%.log)
	@grep -h "WNS\|core_clk: insertion" $^

# The script must refuse a run without the tiles' parasitics, and fail a run whose
# constraints leave setup unmet (tests/cases/flat_tight.sdc).
group-flat-timing-fails: $(GROUP_BUILD)/final.v $(GROUP_BUILD)/final.spef $(TILE_FLAT)
	! FLAT_TILE_SPEF=$(GROUP_BUILD)/no_tile.spef $(call place_and_route,scripts/flat_timing.tcl)
	! FLAT_EXTRA_SDC=tests/cases/flat_tight.sdc $(call place_and_route,scripts/flat_timing.tcl) \
	  > $(GROUP_BUILD)/flat_tight.log 2>&1
	grep "flat timing: func SS fails setup" $(GROUP_BUILD)/flat_tight.log

# HOLD FROM THE INPUTS BY CORNER SET
# The routed group's input hold at FF, read with the fast corner alone and with both
# corners in one session (scripts/hold_corners.tcl).
GROUP_HOLD_CORNER_SETS := fast slow_fast

.PHONY: group-hold-corners

group-hold-corners: $(GROUP_HOLD_CORNER_SETS:%=$(GROUP_BUILD)/hold_corners_%.log)
	@grep -h "^rd2_req_addr" $^

$(GROUP_BUILD)/hold_corners_%.log: $(GROUP_BUILD)/13_final.odb $(GROUP_BUILD)/final.spef scripts/hold_corners.tcl \
  $(GROUP_COMMON) $(GROUP_SDC_ALL) $(TILE_LEF) $(TILE_LIB) $(TILE_TREE_VIEWS)
	HOLD_CORNERS="$(subst _, ,$*)" HOLD_SPEF=$(GROUP_BUILD)/final.spef FLOW_THREADS=$(GROUP_THREADS) \
	  FLOW_RESULTS=$(GROUP_BUILD)/hold_corners_$* FLOW_SDC=$(GROUP_SDC) FLOW_TILE_LEF=$(TILE_LEF) \
	  FLOW_TILE_LIB=$(TILE_LIB) FLOW_TILE_VIEWS=$(TILE_ABSTRACT) FLOW_LAYER_HOOK=$(GROUP_LAYER_HOOK) \
	  FLOW_OPTIONS_HOOK=$(GROUP_OPTIONS_HOOK) FLOW_INPUT=$(GROUP_BUILD)/13_final.odb \
	  $(call place_and_route,scripts/hold_corners.tcl) > $@.new 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -5 $@.new; exit $$status; fi; mv $@.new $@
