# Hand-off views for chip integration, collected from the routed layouts of both
# levels into build/handoff. The root Makefile includes tools/tools.mk first.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF

# The layouts come from the flow's own targets, so a hand-off is never older than
# the sources.
HANDOFF_GROUP := $(GROUP_BUILD)
HANDOFF_TILE := $(TILE_BUILD)
HANDOFF_TILE_VIEWS := $(HANDOFF_GROUP)/tile_views
HANDOFF_FLAT_LOGS := $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF_GROUP)/flat_$(mode)_$(corner).log))

# FILES BY TARGET
HANDOFF_SETS := layout group-views tile-views constraints netlists parasitics insertion
HANDOFF_layout := agu_group.gds agu_tile.gds
HANDOFF_group-views := agu_group.lef $(HANDOFF_CORNERS:%=agu_group_%.lib)
HANDOFF_tile-views := agu_tile.lef $(HANDOFF_CORNERS:%=agu_tile_%.lib)
HANDOFF_constraints := $(foreach level,agu_group agu_tile,$(level).sdc $(level)_func.sdc $(level)_shift.sdc)
HANDOFF_netlists := agu_group.v agu_tile.v
HANDOFF_parasitics := $(foreach level,agu_group agu_tile,$(HANDOFF_CORNERS:%=$(level)_%.spef))
HANDOFF_insertion := insertion.rst
HANDOFF_FILES := $(foreach set,$(HANDOFF_SETS),$(HANDOFF_$(set)))

.PHONY: handoff handoff-check handoff-check-fails $(HANDOFF_SETS:%=handoff-%)

# $(call handoff_timed,step,command): the run time goes to times.txt beside the logs.
define handoff_timed
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s%N); ( $(2) ) > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "$(1) $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(HANDOFF_WORK)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_WORK)/$(1).log; exit $$status; fi
endef

# $(call handoff_copy,file,source): a copy that is complete or absent.
define handoff_copy
$(HANDOFF)/$(1): $(2)
	$$(call handoff_timed,$(1),cp $$< $$@.part && mv $$@.part $$@)
endef

# LAYOUT
# The group's GDS holds the tile's own GDS in each of the eight tiles.
$(eval $(call handoff_copy,agu_group.gds,$(HANDOFF_GROUP)/final.gds))
$(eval $(call handoff_copy,agu_tile.gds,$(HANDOFF_TILE)/final.gds))

# GROUP VIEWS
# One session a corner, as for the tile. The slow session writes the LEF too.
HANDOFF_VIEW_INPUTS := $(HANDOFF_GROUP)/13_final.odb flow/group/abstract.tcl flow/group/settings.tcl \
  flow/settings.tcl constraints/agu_group.sdc /opt/signoff/sdc.tcl

define group_views
$(HANDOFF)/agu_group_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF)/agu_group.lef) &: $(HANDOFF_VIEW_INPUTS) \
  $(HANDOFF_TILE_VIEWS)/agu_tile_$(1).lib
	rm -rf $(HANDOFF_WORK)/$(1)
	$$(call handoff_timed,agu_group_$(1),ABSTRACT_CORNER=$(1) ABSTRACT_DB=$(HANDOFF_GROUP)/13_final.odb \
	  ABSTRACT_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) ABSTRACT_SDC=constraints/agu_group.sdc \
	  ABSTRACT_OUT=$(HANDOFF_WORK)/$(1) ABSTRACT_THREADS=$(HANDOFF_THREADS) \
	  $$(call place_and_route,flow/group/abstract.tcl))
	mv $(HANDOFF_WORK)/$(1)/agu_group_$(1).lib$(if $(filter SS,$(1)), $(HANDOFF_WORK)/$(1)/agu_group.lef) $(HANDOFF)/
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call group_views,$(corner))))

# TILE VIEWS
$(eval $(call handoff_copy,agu_tile.lef,$(HANDOFF_TILE_VIEWS)/agu_tile.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,agu_tile_$(corner).lib,$(HANDOFF_TILE_VIEWS)/agu_tile_$(corner).lib)))

# CONSTRAINTS
# Each mode's file sources the level's common file from its own folder.
$(foreach file,$(HANDOFF_constraints),$(eval $(call handoff_copy,$(file),constraints/$(file))))

# NETLISTS
$(eval $(call handoff_copy,agu_group.v,$(HANDOFF_GROUP)/final.v))
$(eval $(call handoff_copy,agu_tile.v,$(HANDOFF_TILE)/final.v))

# PARASITICS
# The kit has one set of extraction rules, so each level's one SPEF serves every
# corner and is copied under each corner's name.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,agu_group_$(corner).spef,$(HANDOFF_GROUP)/final.spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,agu_tile_$(corner).spef,$(HANDOFF_TILE)/final.spef)))

# INSERTION
$(HANDOFF)/insertion.rst: scripts/insertion_table.py $(HANDOFF_FLAT_LOGS)
	$(call handoff_timed,insertion,python3 scripts/insertion_table.py $(HANDOFF_FLAT_LOGS) > $@.part && mv $@.part $@)

# MANIFEST
HANDOFF_ENTRIES := $(foreach set,$(HANDOFF_SETS),$(foreach file,$(HANDOFF_$(set)),$(file):handoff-$(set)))

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES:%=$(HANDOFF)/%)
	$(call handoff_timed,manifest,cd $(HANDOFF) && for entry in $(HANDOFF_ENTRIES); do \
	  file=$${entry%%:*}; printf '%-22s %s  %s\n' $$file $$(sha256sum $$file | cut -d' ' -f1) $${entry#*:}; \
	done > MANIFEST.part && mv MANIFEST.part MANIFEST)

$(foreach set,$(HANDOFF_SETS),$(eval handoff-$(set): $(HANDOFF_$(set):%=$(HANDOFF)/%)))

handoff: $(HANDOFF)/MANIFEST

# CHECK
# Every file of the list against the manifest and its hash, and each corner's
# Liberty and the LEF of the group against the ports of its netlist.
# $(call handoff_check,folder of the group's views)
handoff_check = HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEWS=$(1) HANDOFF_FILES="$(HANDOFF_FILES)" \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" sta -no_init -no_splash -exit scripts/check_handoff.tcl

handoff-check: $(HANDOFF)/MANIFEST
	$(call handoff_check,$(HANDOFF))

# The check must refuse a Liberty that has lost a port: copies of the group's views
# whose slow one names sync_req otherwise.
handoff-check-fails: $(HANDOFF)/MANIFEST
	rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad
	cp $(HANDOFF)/agu_group.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/agu_group_%.lib) $(HANDOFF_WORK)/bad/
	sed -i 's/pin("sync_req")/pin("sync_request")/' $(HANDOFF_WORK)/bad/agu_group_SS.lib
	! $(call handoff_check,$(HANDOFF_WORK)/bad) > $(HANDOFF_WORK)/bad.log 2>&1
	grep "FAULT\|handoff check" $(HANDOFF_WORK)/bad.log
	grep -q "agu_group_SS.lib lacks 1 ports: sync_req" $(HANDOFF_WORK)/bad.log
