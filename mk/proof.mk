.PHONY: proof-staging-free proof-staging-free-fails

# STAGING SLOT FREE
# A task that ends undecided, times out or crashes leaves no PASS in its status
# file, so the target fails.
STAGING_FREE_SBY := tests/cases/staging_free_proof/staging_free.sby
STAGING_FREE_DIR := build/proof/staging_free
STAGING_FREE_TASKS := slot1_rows shared_rows proof cover

proof-staging-free:
	rm -rf $(STAGING_FREE_DIR)
	mkdir -p $(STAGING_FREE_DIR)
	sby -j 4 --prefix $(STAGING_FREE_DIR)/run $(STAGING_FREE_SBY) $(STAGING_FREE_TASKS)
	for task in $(STAGING_FREE_TASKS); do grep -q '^PASS ' $(STAGING_FREE_DIR)/run_$$task/status || exit 1; done

# Without the order of stage_valid after lane_valid the proof must fail with a
# counterexample trace.
proof-staging-free-fails:
	rm -rf $(STAGING_FREE_DIR)_unordered
	mkdir -p $(STAGING_FREE_DIR)_unordered
	! sby --prefix $(STAGING_FREE_DIR)_unordered/run $(STAGING_FREE_SBY) unordered
	grep -q '^FAIL ' $(STAGING_FREE_DIR)_unordered/run_unordered/status
	test -s $(STAGING_FREE_DIR)_unordered/run_unordered/engine_0/trace.vcd

# DESCRIPTOR READ DATA
# The two bounded tasks drop the read's valid condition and are expected to fail,
# which shows that the checks see the difference they look for.
DESC_READ_SBY := tests/cases/desc_read_proof/proof.sby
DESC_READ_DIR := build/proof/desc_read

.PHONY: proof-desc-read
proof-desc-read:
	rm -rf $(DESC_READ_DIR)
	mkdir -p $(DESC_READ_DIR)
	sby -f -j 4 --prefix $(DESC_READ_DIR)/run $(DESC_READ_SBY)
	for task in table regs; do grep -q '^PASS ' $(DESC_READ_DIR)/run_$$task/status || exit 1; done
	for task in table_every regs_tile_port; do grep -q '^FAIL ' $(DESC_READ_DIR)/run_$$task/status || exit 1; done

# DESCRIPTOR COMMIT
# A miter of the tile against a renamed copy of itself. The seen copy's
# descriptor table marks a slot written at words 0 to 2 as well, and the miter
# must fail with a counterexample trace at the ports. The same copy is left
# unchanged and must pass to the same depth, which shows that the tiles differ
# only by the change.
DESC_COMMIT_SBY  := tests/cases/desc_commit_proof/tile_miter.sby
DESC_COMMIT_CASE := tests/cases/desc_commit_proof
DESC_COMMIT_DIR  := build/proof/desc_commit

.PHONY: proof-desc-commit
proof-desc-commit:
	rm -rf $(DESC_COMMIT_DIR)
	for copy in same seen; do \
	  mkdir -p $(DESC_COMMIT_DIR)/$$copy && \
	  sed -f $(DESC_COMMIT_CASE)/copy_names.sed rtl/agu_tile.sv > $(DESC_COMMIT_DIR)/$$copy/agu_tile_copy.sv && \
	  sed -f $(DESC_COMMIT_CASE)/copy_names.sed rtl/agu_desc_table.sv > $(DESC_COMMIT_DIR)/$$copy/agu_desc_table_copy.sv && \
	  grep -q '^  agu_desc_table_copy u_desc (' $(DESC_COMMIT_DIR)/$$copy/agu_tile_copy.sv && \
	  grep -q '^module agu_desc_table_copy (' $(DESC_COMMIT_DIR)/$$copy/agu_desc_table_copy.sv || exit 1; \
	done
	sed -i -f $(DESC_COMMIT_CASE)/commit_stuck.sed $(DESC_COMMIT_DIR)/seen/agu_desc_table_copy.sv
	! cmp -s $(DESC_COMMIT_DIR)/same/agu_desc_table_copy.sv $(DESC_COMMIT_DIR)/seen/agu_desc_table_copy.sv
	sby -f -j 4 --prefix $(DESC_COMMIT_DIR)/run $(DESC_COMMIT_SBY)
	grep -q '^PASS ' $(DESC_COMMIT_DIR)/run_same/status
	grep -q '^FAIL ' $(DESC_COMMIT_DIR)/run_seen/status
	test -s $(DESC_COMMIT_DIR)/run_seen/engine_0/trace.vcd
