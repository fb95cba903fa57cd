# Sign-off runs and the CI set. Each run of the sign-off command gets its own
# folder, since a run empties its folder first.

SIGNOFF_OUT := build/signoff

.PHONY: ci bench-tile bench-group lock

lock:
	signoff lock

# Mutants run at both levels since the benches pass, and coverage from RTL freeze
# on; a miss that stands in signoff/pending leaves the run open rather than failed.
bench-tile:
	signoff run signoff/agu_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_tile

bench-group:
	signoff run signoff/agu_group.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_group

# CI
# The function checks of both levels, the tile through placement with its
# floorplan check and equivalence, the early constraint checks, and the block
# target script on its bad cases. Make
# stops at the first step that fails, so the closing line counts steps that
# all passed; the floorplan check's own summary of its deliberate bad case
# comes earlier.
ci: bench-tile bench-group tile-place tile-check tile-check-fails tile-equiv tile-equiv-place tile-early group-early \
  targets-fails
	@echo "ci: $(words $^) passed, 0 failed"

# SIGN-OFF
# Every level from a clean checkout to GDS, the command's whole run at each level,
# the tile first, then the project's own scripts. A step that fails doesn't stop
# the ones after it; the last line counts them.
SIGNOFF_THREADS := 8
# SIGNOFF_RECORD=1 renews runs/signoff.csv from the whole runs, after a change that
# moves the main figures; the file is then committed. Without it, the record check
# compares each run with the committed file.
SIGNOFF_RECORD ?=
SIGNOFF_STEPS := signoff-tile signoff-group group-flat-timing targets scan-shift-tile scan-shift-group \
  reset-x-tile reset-x-group handoff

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
