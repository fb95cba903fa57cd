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
