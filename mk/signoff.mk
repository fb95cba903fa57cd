# Sign-off runs and the CI set. Each run of the sign-off command gets its own
# folder, since a run empties its folder first.

SIGNOFF_OUT := build/signoff

.PHONY: bench-tile bench-group lock

lock:
	signoff lock

# Mutants run at both levels since the benches pass, and coverage from RTL freeze
# on; a miss that stands in signoff/pending leaves the run open rather than failed.
bench-tile:
	signoff run signoff/agu_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_OUT)/ci_tile

bench-group:
	signoff run signoff/agu_group.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_OUT)/ci_group

# CI
# The function checks of both levels, the tile through placement with its
# floorplan check and equivalence, the early constraint checks and the block
# target script on its bad cases.
CI_STEPS := bench-group group-early bench-tile tile-place tile-check tile-check-fails tile-equiv \
  tile-equiv-place tile-early targets-fails
CI_DONE := build/ci

# The group's bench takes longest by far. It runs alone at normal priority, and the
# other steps run beside it at a lower one, so they take the cores it leaves idle.
CI_LONGEST := bench-group
CI_LONGEST_THREADS := 8
CI_JOBS := 3
CI_THREADS := 4
CI_NICE := 19
ci_marks = $(addprefix $(CI_DONE)/,$(1))
ci_threads = SYNTH_THREADS=$(1) FLOW_THREADS=$(1) GROUP_THREADS=$(1) EQUIV_THREADS=$(1) SIGNOFF_THREADS=$(1)

.PHONY: ci ci-fails

# A step's mark is written only when the step has passed.
$(call ci_marks,$(CI_STEPS)): $(CI_DONE)/%: %
	@mkdir -p $(@D)
	@touch $@

# A step that fails doesn't stop the others, and the closing line names it.
ci:
	@rm -rf $(CI_DONE)
	@start=$$(date +%s); \
	$(if $(filter $(CI_LONGEST),$(CI_STEPS)),$(MAKE) --no-print-directory $(call ci_threads,$(CI_LONGEST_THREADS)) \
	  $(call ci_marks,$(filter $(CI_LONGEST),$(CI_STEPS))) &) \
	nice -n $(CI_NICE) $(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target \
	  $(call ci_threads,$(CI_THREADS)) $(call ci_marks,$(filter-out $(CI_LONGEST),$(CI_STEPS))); \
	wait; \
	failed=""; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DONE)/$$step ]; then \
	    echo "$$step passed by $$(( $$(stat -c %Y $(CI_DONE)/$$step) - start )) s"; \
	  else \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "ci: $$(( $(words $(CI_STEPS)) - count )) passed, $$count failed$${failed:+ ($$failed )}"; \
	[ $$count -eq 0 ]

# The closing line must count a step that fails, and name it.
ci-fails:
	@mkdir -p build
	! $(MAKE) --no-print-directory ci CI_STEPS="targets-fails no-such-step" CI_DONE=build/ci_fails \
	  > build/ci_fails.log 2>&1
	grep -x "ci: 1 passed, 1 failed ( no-such-step )" build/ci_fails.log

# SIGN-OFF
# Every level from a clean checkout to GDS, the command's whole run at each level,
# the tile first, then the group, then the project's own scripts. A step that
# fails doesn't stop the ones after it; the last line counts them.
SIGNOFF_THREADS := 8
# SIGNOFF_RECORD=1 renews runs/signoff.csv from the whole runs, after a change that
# moves the main figures; the file is then committed. Without it, the record check
# compares each run with the committed file.
SIGNOFF_RECORD ?=
SIGNOFF_STEPS := signoff-tile signoff-group group-flat-timing targets scan-shift-tile scan-shift-group \
  reset-x-tile reset-x-group idle-power-tile idle-power-group handoff

.PHONY: signoff signoff-tile signoff-group

signoff-tile: tile-final
	signoff run signoff/agu_tile.toml -j $(SIGNOFF_THREADS)$(if $(SIGNOFF_RECORD), --record)

signoff-group: group-final
	signoff run signoff/agu_group.toml -j $(SIGNOFF_THREADS)$(if $(SIGNOFF_RECORD), --record)

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in agu_tile agu_group; do \
	  echo "$$level: SIGNOFF $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_OUT)/$$level/report.json 2>/dev/null || echo 'no verdict')"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "make signoff: $$(( $(words $(SIGNOFF_STEPS)) - count )) passed, $$count failed$${failed:+ ($$failed )}"; \
	[ $$count -eq 0 ]

# RELEASE
# The command's release bars at the tile and the group, each in a folder of its
# own, and then the whole sign-off, whose record check compares each
# configuration with runs/signoff.csv.
# The release runs come first, since what they alone ask for shows soonest there.
RELEASE_STEPS := release-tile release-group signoff

.PHONY: release release-tile release-group

release-tile: tile-final
	signoff run signoff/agu_tile.toml --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/release_agu_tile

release-group: group-final
	signoff run signoff/agu_group.toml --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/release_agu_group

release:
	@failed=""; \
	for step in $(RELEASE_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "make release: $$(( $(words $(RELEASE_STEPS)) - count )) passed, $$count failed$${failed:+ ($$failed )}"; \
	[ $$count -eq 0 ]

# POWER BREAKDOWN
# The power figures of each level's last whole run, by group and by SRAM kind.
.PHONY: power-breakdown power-breakdown-fails

power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/agu_tile --limits signoff/agu_tile.limits.toml
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/agu_group --limits signoff/agu_group.limits.toml

# Copies of the tile's run: one whose instance table lost a column, and one
# whose report has no power check. Each must fail, with its message.
POWER_BAD := build/power_breakdown_bad

power-breakdown-fails:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/columns/power $(POWER_BAD)/unchecked/power
	cp $(SIGNOFF_OUT)/agu_tile/report.json $(POWER_BAD)/columns/
	sed '1s/leakage_w/leak_w/' $(SIGNOFF_OUT)/agu_tile/power/instances.tsv > $(POWER_BAD)/columns/power/instances.tsv
	! python3 scripts/power_breakdown.py $(POWER_BAD)/columns --limits signoff/agu_tile.limits.toml \
	  > $(POWER_BAD)/columns.log 2>&1
	grep -q "columns .* expected" $(POWER_BAD)/columns.log
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); del d["checks"]["power"]; \
	  json.dump(d, open(sys.argv[2], "w"))' $(SIGNOFF_OUT)/agu_tile/report.json $(POWER_BAD)/unchecked/report.json
	cp $(SIGNOFF_OUT)/agu_tile/power/instances.tsv $(POWER_BAD)/unchecked/power/
	! python3 scripts/power_breakdown.py $(POWER_BAD)/unchecked --limits signoff/agu_tile.limits.toml \
	  > $(POWER_BAD)/unchecked.log 2>&1
	grep -q "the power check did not pass" $(POWER_BAD)/unchecked.log
	@echo "power-breakdown-fails: both bad copies fail, as they must"

# CLOCK TREE CELLS
# Buffers, inverters and clock gates on the clock nets of each level's routed layout.
.PHONY: clock-cells
clock-cells: $(TILE_BUILD)/final.odb $(GROUP_BUILD)/13_final.odb
	for db in $^; do CLOCK_CELLS_DB=$$db $(call place_and_route,scripts/clock_cells.tcl) 2>&1 | grep '^clock tree cells' \
	  || exit 1; done
