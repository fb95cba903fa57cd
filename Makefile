# Abbeville-AGU: agu_tile and agu_group, RTL to placement and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include mk/flow.mk
include mk/flow_group.mk
include mk/model.mk
include mk/signoff.mk
include mk/targets.mk
include mk/reset.mk
include mk/scan.mk
include mk/handoff.mk
include mk/proof.mk
include mk/bench.mk
include mk/power.mk
