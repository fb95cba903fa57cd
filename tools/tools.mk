# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 8

# $(call synthesize,top,sources,sdc,reset,folder)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_RESET=$(4) SYNTH_OUT=$(5) \
  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl

# $(call synthesize_group,sources,sdc,tile liberty,folder): the tile is a black box.
synthesize_group = SYNTH_FILES="$(1)" SYNTH_SDC=$(2) SYNTH_TILE_LIB=$(3) SYNTH_OUT=$(4) \
  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/group_synth.tcl

# PLACE AND ROUTE
PNR := laypnr

# $(call place_and_route,script)
place_and_route = $(PNR) -exit -no_splash -no_init $(1)

# The group's layout scripts source this for the layers of its trunk nets.
GROUP_LAYER_HOOK := tools/group_layers.tcl

# The router's own options for the group: crosstalk repair off, and the tap trees.
GROUP_OPTIONS_HOOK := tools/group_options.tcl

# EQUIVALENCE
EQCHECK := eqcheck
EQUIV_THREADS := 8
EQCHECK_WALL := 3600

# $(call equivalence_reference,top,libraries,sources,file): the RTL as the golden side,
# without the scan outputs that only the netlist drives.
equivalence_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
  --remove-port scan_out --findings $(4).findings -o $(4) $(3)

# Values that the RTL leaves open (x, undriven, full_case, parallel_case) may take any
# value in the netlist; without them the netlist must agree for every value.
golden_x = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1) && echo dont_care || echo free)

# $(call equivalence_job,top,libraries,clock,reset,hints,job,findings): scan held off,
# the active-low reset held for a few clocks.
yaml_list = $(subst ' ','$(comma) ',$(foreach item,$(1),'$(item)'))
comma := ,
equivalence_job = sed -e "s|@TOP@|$(1)|g; s|@LIBRARIES@|$(call yaml_list,$(2))|; s|@CLOCK@|$(3)|" \
  -e "s|@RESET@|$(4)|; s|@HINTS@|$(call yaml_list,$(5))|; s|@THREADS@|$(EQUIV_THREADS)|" \
  -e "s|@WALL@|$(EQCHECK_WALL)|; s|@GOLDEN_X@|$(call golden_x,$(7))|" tools/eqcheck.yaml.in > $(6)

# $(call equivalence_check,folder): only exit 0 is a pass.
equivalence_check = cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -3 run.log; exit $$status

# SIMULATION
SIM := poppy

# $(call simulate_netlist,top,cell libraries,files,plusargs): four-state, every
# register starting unknown, with the cells' timing off.
simulate_netlist = $(SIM) sim --top $(1) -nospecify --timescale 1ns/1ps $(foreach lib,$(2),-v $(lib)) $(3) $(4)

# $(call simulate_bench,top,files,plusargs): a testbench on RTL, four-state, on two
# threads.
simulate_bench = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads 2 --build-threads 2 $(2) $(3)
