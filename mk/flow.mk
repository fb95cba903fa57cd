# The root Makefile includes tools/tools.mk before this file.

TILE := agu_tile
TILE_BUILD := build/$(TILE)
TILE_DESIGN ?= designs/$(TILE).json
TILE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["files"]))')
TILE_SDC := constraints/$(TILE).sdc
TILE_SDC_ALL := $(TILE_SDC) constraints/$(TILE)_func.sdc constraints/$(TILE)_shift.sdc /opt/signoff/sdc.tcl
TILE_SIGNOFF ?= signoff/$(TILE).toml
FLOW_THREADS := 8
FLOW_COMMON := flow/settings.tcl flow/stage.tcl

# Kit libraries as the flow settings name them.
tile_setting = $(shell echo 'source flow/settings.tcl; puts [join $$$(1)]' | tclsh)
TILE_SLOW_LIBS = $(call tile_setting,slow_libs)
TILE_MACRO_LIBS = $(call tile_setting,macro_libs)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-check \
  tile-check-fails tile-equiv tile-equiv-place tile-early tile-layout-signoff FORCE
FORCE:

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each
# stage has a stamp with the hashes of its inputs, rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,name,command): the run time goes to times.txt beside the stage files.
define timed
	@mkdir -p $(TILE_BUILD)
	@start=$$(date +%s); ( $(2) ) > $(TILE_BUILD)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TILE_BUILD)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(TILE_BUILD)/$(1).log; exit $$status; fi
endef

# SYNTHESIS
$(TILE_BUILD)/synth.sum: $(TILE_RTL) $(TILE_SDC_ALL) tools/synth.tcl flow/settings.tcl FORCE
	$(content_stamp)

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.sum
	rm -rf $(TILE_BUILD)/synth
	$(call timed,synth,$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),core_rst_n,$(TILE_BUILD)/synth))
	cp $(TILE_BUILD)/synth/synth.v $@
	tclsh scripts/count_cells.tcl $@ > $(TILE_BUILD)/synth_cells.txt; status=$$?; \
	  cat $(TILE_BUILD)/synth_cells.txt; exit $$status

tile-synth: $(TILE_BUILD)/synth.v

# LAYOUT STAGES
# $(call stage_rule,stage,script,input): each stage reads the database of the one before.
define stage_rule
$(TILE_BUILD)/$(1).sum: $(3) flow/$(2).tcl $(FLOW_COMMON) $(TILE_SDC_ALL) FORCE
	$$(content_stamp)

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).sum
	$$(call timed,$(1),FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(TILE_BUILD) FLOW_SDC=$(TILE_SDC) \
	  FLOW_TOP=$(TILE) $(if $(filter %.v,$(3)),FLOW_NETLIST=$(3),FLOW_INPUT=$(3)) \
	  $$(call place_and_route,flow/$(2).tcl))
endef

$(eval $(call stage_rule,1_floorplan,floorplan,$(TILE_BUILD)/synth.v))
$(eval $(call stage_rule,2_scan,scan_swap,$(TILE_BUILD)/1_floorplan.odb))
$(eval $(call stage_rule,3_pdn,pdn,$(TILE_BUILD)/2_scan.odb))
$(eval $(call stage_rule,4_global,place_global,$(TILE_BUILD)/3_pdn.odb))
$(eval $(call stage_rule,5_stitch,scan_stitch,$(TILE_BUILD)/4_global.odb))
$(eval $(call stage_rule,6_repair,repair,$(TILE_BUILD)/5_stitch.odb))
$(eval $(call stage_rule,7_place,place_detail,$(TILE_BUILD)/6_repair.odb))
$(eval $(call stage_rule,8_cts,cts,$(TILE_BUILD)/7_place.odb))
$(eval $(call stage_rule,9_grt,global_route,$(TILE_BUILD)/8_cts.odb))
$(eval $(call stage_rule,10_route,route,$(TILE_BUILD)/9_grt.odb))
$(eval $(call stage_rule,11_final,final,$(TILE_BUILD)/10_route.odb))

# The floorplan also reads the frozen pin table.
$(TILE_BUILD)/1_floorplan.sum: flow/pins.tsv

tile-floorplan: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/7_place.odb
tile-cts: $(TILE_BUILD)/8_cts.odb
tile-route: $(TILE_BUILD)/10_route.odb
tile-final: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.png

# FINAL LAYOUT
# The last stage writes the final DEF, database and netlist beside its own files. The
# GDS merges the kit's cell layouts into the DEF; the SRAMs have none and stay empty.
$(TILE_BUILD)/final.def $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.v: $(TILE_BUILD)/11_final.odb ;

# The stream and the picture follow their inputs' content, like the stages, and the
# stream writes no time stamps, so a rebuild that changes nothing leaves the GDS that
# the tile's sign-off run judged as it was.
$(TILE_BUILD)/final_gds.sum: $(TILE_BUILD)/final.def flow/stream.py flow/settings.tcl FORCE
	$(content_stamp)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final_gds.sum
	$(call timed,stream,LAYOUT_DEF=$(TILE_BUILD)/final.def LAYOUT_GDS=$@ klayout -b -zz -r flow/stream.py)

$(TILE_BUILD)/final_png.sum: $(TILE_BUILD)/final.def flow/picture.tcl flow/settings.tcl FORCE
	$(content_stamp)

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final_png.sum
	$(call timed,picture,PICTURE_DEF=$(TILE_BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/picture.tcl)

# FLOORPLAN AND SCAN CHECK
$(TILE_BUILD)/7_place.def $(TILE_BUILD)/7_place.v: $(TILE_BUILD)/7_place.odb

tile-check: $(TILE_BUILD)/7_place.def $(TILE_BUILD)/2_scan.odb
	CHECK_DEF=$< CHECK_FLOORPLAN_DEF=$(TILE_BUILD)/2_scan.def \
	  $(call place_and_route,scripts/check_floorplan.tcl)

# The check must refuse a layout that breaks the floorplan.
tile-check-fails: $(TILE_BUILD)/7_place.def $(TILE_BUILD)/2_scan.odb
	! CHECK_DEF=$< CHECK_FLOORPLAN_DEF=$(TILE_BUILD)/2_scan.def CHECK_CASE=tests/cases/floorplan_broken.tcl \
	  $(call place_and_route,scripts/check_floorplan.tcl)

# EQUIVALENCE
# $(call equivalence,netlist,folder,hints): the folder is taken through the link of
# build, with the inputs one level below it.
# The clock gate's cell comes from the kit's library on the RTL side too.
TILE_GATE_LIBS = $(filter %SEQ_RVT_SS_nldm_220123.lib,$(TILE_SLOW_LIBS))

define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(call equivalence_reference,$(TILE),$(TILE_MACRO_LIBS) $(TILE_GATE_LIBS),$(TILE_RTL),$(2)/in/ref.v)
	python3 tools/drop_ports.py $(1) $(2)/in/net.v $(TILE) scan_out
	$(if $(3),cp -r $(3) $(2)/in/stages)
	$(call equivalence_job,$(TILE),$(TILE_SLOW_LIBS),core_clk,core_rst_n,$(if $(3),in/stages),$(2)/job.yaml,$(2)/in/ref.v.findings)
	$(call equivalence_check,$(2))
endef

tile-equiv: $(TILE_BUILD)/synth.v
	$(call equivalence,$<,$(realpath build)/$(TILE)/equiv_synth,$(TILE_BUILD)/synth/stages)

# The placed netlist keeps the synthesized register names, so the synthesis
# hints serve it too: without them the proof ran past 30 minutes.
tile-equiv-place: $(TILE_BUILD)/7_place.v $(TILE_BUILD)/synth.v
	$(call equivalence,$<,$(realpath build)/$(TILE)/equiv_place,$(TILE_BUILD)/synth/stages)

# SRAM INPUT HOLD
# Hold at every SRAM input of the routed tile, at FF and at SS, a session each.
.PHONY: tile-sram-hold
tile-sram-hold: $(TILE_BUILD)/final.odb
	for corner in FF SS; do \
	  SRAM_HOLD_CORNER=$$corner SRAM_HOLD_DB=$(TILE_BUILD)/final.odb SRAM_HOLD_SPEF=$(TILE_BUILD)/final.spef \
	    $(call place_and_route,scripts/sram_hold.tcl) > $(TILE_BUILD)/sram_hold_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(sram hold|SRAM inputs)' $(TILE_BUILD)/sram_hold_$$corner.log; \
	done

# EARLY SIGN-OFF
tile-early: $(TILE_BUILD)/7_place.def
	signoff run $(TILE_SIGNOFF) --early $< --out build/signoff_early_tile

# LAYOUT SIGN-OFF
# Timing and layout checks of the final layout, without the decks.
tile-layout-signoff: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds
	signoff run $(TILE_SIGNOFF) --only timing,layout -j $(FLOW_THREADS) --out build/signoff/tile_layout
