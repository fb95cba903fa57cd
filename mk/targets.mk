# PROJECT TARGETS
# The block targets that the sign-off command leaves to the project, read from the
# layouts and flat timing logs as they stand under build/. Nothing is rebuilt here, so
# a missing or out-of-date input fails the check instead.
TARGETS_CASES := tests/cases/targets
targets_netlists = --tile-netlist $(TARGETS_CASES)/$(1) --group-netlist $(TARGETS_CASES)/group.v \
  --tile-lef $(TARGETS_CASES)/tile.lef
targets_layout = --tile-def $(1) --tile-placed-def $(1) --tile-floorplan-def $(1) \
  --group-def $(TARGETS_CASES)/group.def --tile-lef $(TARGETS_CASES)/tile.lef

.PHONY: targets targets-fails

targets:
	python3 scripts/targets.py --json build/targets/targets.json

# Each bad case differs from a clean one in one figure or one input, and the clean
# ones must pass, so that each refusal comes from that difference.
targets-fails:
	python3 scripts/targets.py --only clock,cells $(call targets_netlists,tile.v) --flat-log $(TARGETS_CASES)/clock.log
	! python3 scripts/targets.py --only clock $(call targets_netlists,tile.v) --flat-log $(TARGETS_CASES)/skew.log
	! python3 scripts/targets.py --only clock $(call targets_netlists,tile.v) --flat-log $(TARGETS_CASES)/late.log
	! python3 scripts/targets.py --only clock $(call targets_netlists,tile.v) --flat-log $(TARGETS_CASES)/cut.log
	! python3 scripts/targets.py --only clock $(call targets_netlists,tile.v) --flat-log $(TARGETS_CASES)/absent.log
	! python3 scripts/targets.py --only cells $(call targets_netlists,hold.v)
	! python3 scripts/targets.py --only cells --tile-netlist $(TARGETS_CASES)/tile.v \
	  --group-netlist $(TARGETS_CASES)/group_hold.v --tile-lef $(TARGETS_CASES)/tile.lef
	! python3 scripts/targets.py --only cells $(call targets_netlists,slvt.v)
	python3 scripts/targets.py --only utilization,channels $(call targets_layout,$(TARGETS_CASES)/tile.def)
	! python3 scripts/targets.py --only channels $(call targets_layout,$(TARGETS_CASES)/channel.def)
	! python3 scripts/targets.py --only utilization $(call targets_layout,$(TARGETS_CASES)/dense.def)
