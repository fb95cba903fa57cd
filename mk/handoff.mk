# Hand-off views for chip integration, collected from the routed layouts of both
# levels into build/handoff. The root Makefile includes tools/tools.mk first.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The layouts come from the flow's own targets, so a hand-off is never older than
# the sources.
HANDOFF_GROUP := $(GROUP_BUILD)
HANDOFF_GROUP_DB := $(HANDOFF_GROUP)/13_final.odb
HANDOFF_TILE := $(TILE_BUILD)
HANDOFF_TILE_VIEWS := $(GROUP_BUILD)/tile_views
HANDOFF_FLAT_LOGS := $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF_GROUP)/flat_$(mode)_$(corner).log))

# FILES BY TARGET
HANDOFF_SETS := layout group-views tile-views constraints netlists parasitics insertion
HANDOFF_layout := agu_group.gds agu_tile.gds
HANDOFF_group-views := agu_group.lef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=agu_group_$(mode)_%.lib))
HANDOFF_tile-views := agu_tile.lef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=agu_tile_$(mode)_%.lib))
HANDOFF_constraints := $(foreach level,agu_group agu_tile,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(level)_$(mode)_%.sdc)))
HANDOFF_netlists := agu_group.v agu_tile.v
HANDOFF_parasitics := $(foreach level,agu_group agu_tile,$(HANDOFF_CORNERS:%=$(level)_%.spef))
HANDOFF_insertion := insertion.rst
HANDOFF_FILES := $(foreach set,$(HANDOFF_SETS),$(HANDOFF_$(set)))

.PHONY: handoff handoff-check handoff-check-fails handoff-insertion-doc $(HANDOFF_SETS:%=handoff-%)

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

# TILE VIEWS
# The functional models are those that the group's flow read, with the library named
# by mode like the file. The shift models are written here, a session a corner.
$(eval $(call handoff_copy,agu_tile.lef,$(HANDOFF_TILE_VIEWS)/agu_tile.lef))

define tile_func_view
$(HANDOFF)/agu_tile_func_$(1).lib: $(HANDOFF_TILE_VIEWS)/agu_tile_$(1).lib
	$$(call handoff_timed,agu_tile_func_$(1).lib,sed 's/^library (agu_tile_$(1))/library (agu_tile_func_$(1))/' $$< > $$@.part \
	  && grep -q '^library (agu_tile_func_$(1))' $$@.part && mv $$@.part $$@)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call tile_func_view,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,agu_tile_func_$(corner).sdc,$(HANDOFF_TILE_VIEWS)/agu_tile_func_$(corner).sdc)))

HANDOFF_TILE_INPUTS := $(HANDOFF_TILE)/final.odb flow/tile_handoff.tcl flow/group/settings.tcl flow/settings.tcl \
  constraints/agu_tile.sdc /opt/signoff/sdc.tcl

define tile_shift_view
$(HANDOFF)/agu_tile_shift_$(1).lib $(HANDOFF)/agu_tile_shift_$(1).sdc &: $(HANDOFF_TILE_INPUTS) constraints/agu_tile_shift.sdc
	rm -rf $(HANDOFF_WORK)/tile_shift_$(1)
	$$(call handoff_timed,agu_tile_shift_$(1),VIEWS_MODE=shift VIEWS_CORNER=$(1) VIEWS_DB=$(HANDOFF_TILE)/final.odb \
	  VIEWS_OUT=$(HANDOFF_WORK)/tile_shift_$(1) VIEWS_THREADS=$(HANDOFF_THREADS) \
	  $$(call place_and_route,flow/tile_handoff.tcl))
	mv $(HANDOFF_WORK)/tile_shift_$(1)/agu_tile_shift_$(1).lib $(HANDOFF_WORK)/tile_shift_$(1)/agu_tile_shift_$(1).sdc \
	  $(HANDOFF)/
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call tile_shift_view,$(corner))))

# GROUP VIEWS
# A session a mode and corner, each reading the tile's model of the same mode and
# corner. The functional session at SS writes the LEF too.
HANDOFF_VIEW_INPUTS := $(HANDOFF_GROUP_DB) flow/group/abstract.tcl flow/group/settings.tcl \
  flow/settings.tcl constraints/agu_group.sdc /opt/signoff/sdc.tcl
handoff_tile_lib = $(if $(filter func,$(1)),$(HANDOFF_TILE_VIEWS)/agu_tile_$(2).lib,$(HANDOFF)/agu_tile_shift_$(2).lib)

define group_views
$(HANDOFF)/agu_group_$(1)_$(2).lib $(HANDOFF)/agu_group_$(1)_$(2).sdc $(if $(filter func-SS,$(1)-$(2)),$(HANDOFF)/agu_group.lef) &: \
  $(HANDOFF_VIEW_INPUTS) \
  constraints/agu_group_$(1).sdc $(call handoff_tile_lib,$(1),$(2))
	rm -rf $(HANDOFF_WORK)/group_$(1)_$(2)
	$$(call handoff_timed,agu_group_$(1)_$(2),ABSTRACT_MODE=$(1) ABSTRACT_CORNER=$(2) \
	  ABSTRACT_DB=$(HANDOFF_GROUP_DB) ABSTRACT_TILE_LIB=$(call handoff_tile_lib,$(1),$(2)) \
	  ABSTRACT_SDC=constraints/agu_group.sdc ABSTRACT_OUT=$(HANDOFF_WORK)/group_$(1)_$(2) \
	  ABSTRACT_THREADS=$(HANDOFF_THREADS) $$(call place_and_route,flow/group/abstract.tcl))
	mv $(HANDOFF_WORK)/group_$(1)_$(2)/agu_group_$(1)_$(2).lib $(HANDOFF_WORK)/group_$(1)_$(2)/agu_group_$(1)_$(2).sdc$(if $(filter func-SS,$(1)-$(2)), \
	  $(HANDOFF_WORK)/group_$(1)_$(2)/agu_group.lef) $(HANDOFF)/
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call group_views,$(mode),$(corner)))))

# CONSTRAINTS
# Resolved constraints, a file a mode and corner, which the timer wrote in the view
# sessions above after reading the project's constraints on the routed layouts.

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
# Every file of the list against the manifest and its hash, and each level's models
# in both modes at every corner and its LEF against the ports of its netlist.
# $(call handoff_check,folder of the views)
handoff_check = HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEWS=$(1) HANDOFF_FILES="$(HANDOFF_FILES)" \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
  sta -no_init -no_splash -exit scripts/check_handoff.tcl

# No port, pin or outline of either level changes after release 1.1, so each LEF
# must equal the one that release 1.1's hand-off wrote, by its SHA-256. The group's
# is from run R19. The tile's is from make tile-abstract at 8bc4434 on 4 threads.
HANDOFF_GROUP_LEF_RELEASE_1_1 := 90b0a49393a967d13cbe446a3547ae2d0ae5604b76c6606d8a352f07c3fdb61e
HANDOFF_TILE_LEF_RELEASE_1_1 := 83670f2643909856098b05f3a75e617f5cd7c7747cf5d0efbee42724c3099ab0

handoff-check: $(HANDOFF)/MANIFEST
	$(call handoff_check,$(HANDOFF))
	echo "$(HANDOFF_GROUP_LEF_RELEASE_1_1)  $(HANDOFF)/agu_group.lef" | sha256sum --check --strict
	echo "$(HANDOFF_TILE_LEF_RELEASE_1_1)  $(HANDOFF)/agu_tile.lef" | sha256sum --check --strict
	@echo "handoff-check: the group's and the tile's LEFs equal release 1.1's"

# FROZEN PIN TABLES
# flow/group/pins.tsv and flow/pins.tsv hold the signal pins of the group and the
# tile as release 1.1 handed them off, each written from that release's LEF by its
# target here. Only a change agreed with chip integration runs them again, as
# make tile-pin-table PIN_LEF=path/to/agu_tile.lef PIN_SOURCE="release N's
# hand-off LEF of agu_tile (run RNN)".
.PHONY: group-pin-table tile-pin-table

# $(call pin_table,level,table)
define pin_table
	@test -n "$(PIN_LEF)" -a -n "$(PIN_SOURCE)" || { echo "$@: give PIN_LEF and PIN_SOURCE"; exit 1; }
	python3 scripts/pin_table.py $(PIN_LEF) --macro $(1) --source "$(PIN_SOURCE)" > $(2).new || { rm -f $(2).new; exit 1; }
	mv $(2).new $(2)
endef

group-pin-table:
	$(call pin_table,agu_group,flow/group/pins.tsv)

tile-pin-table:
	$(call pin_table,agu_tile,flow/pins.tsv)

# The check must refuse a model that has lost a port: copies of the views in which
# each file of tests/cases/handoff_lost_ports.tsv names one port otherwise.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_VIEW_FILES := $(HANDOFF_group-views) $(HANDOFF_tile-views)

handoff-check-fails: $(HANDOFF)/MANIFEST tests/cases/handoff_lost_ports.tsv
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_VIEW_FILES:%=$(HANDOFF)/%) $(HANDOFF_BAD)/
	while read -r file port renamed; do \
	  grep -q "pin(\"$$port\")" $(HANDOFF_BAD)/$$file || { echo "no port $$port in $$file"; exit 1; }; \
	  sed -i "s/pin(\"$$port\")/pin(\"$$renamed\")/" $(HANDOFF_BAD)/$$file; \
	done < tests/cases/handoff_lost_ports.tsv
	! $(call handoff_check,$(HANDOFF_BAD)) > $(HANDOFF_WORK)/bad.log 2>&1
	grep "FAULT\|handoff check" $(HANDOFF_WORK)/bad.log
	while read -r file port renamed; do \
	  grep -q "$$file lacks 1 ports: $$port\$$" $(HANDOFF_WORK)/bad.log || { echo "$$file: lost port $$port not found"; exit 1; }; \
	done < tests/cases/handoff_lost_ports.tsv

# INSERTION DOCUMENT
# The committed copy of the insertion table, which names the run that built the layouts.
handoff-insertion-doc: scripts/insertion_table.py $(HANDOFF_FLAT_LOGS)
	@test -n "$(RUN)" || { echo "handoff-insertion-doc: name the run of the layouts, as RUN=R14"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/insertion_table.py --run $(RUN) --generator "make handoff-insertion-doc RUN=$(RUN)" \
	  $(HANDOFF_FLAT_LOGS) > $(HANDOFF_WORK)/insertion_doc.part && mv $(HANDOFF_WORK)/insertion_doc.part doc/insertion.rst
