# Abbeville-AGU

The exchange-receive address generator and landing memory of one eight-tile
group, in ASAP7 at 1.0 GHz. The top level, `agu_group`, registers the 512-bit
exchange ingress at its west edge and rebroadcasts it along a spine to eight
copies of the hardened partition `agu_tile`. Each tile selects up to four
streams a cycle, binds each window tag to a receive context, walks the
window's three-dimensional descriptor and writes four 64-bit elements a cycle
into eight landing banks, which the tile core reads through a 128-bit port.
Configuration is an AXI4-Lite register block at 500 MHz.

![agu_group, routed, with its eight tiles (run R12)](doc/agu_group_final.png)

## Status

Both levels are signed off: `make signoff`, run as one command on a clean
checkout of commit 1be6abe (run R12, 2 h 20 min on 8 threads), built the
tile and the group from RTL to GDS and gave `SIGNOFF PASS agu_tile` (27
checks) and `SIGNOFF PASS agu_group` (29 checks, DRC on 480 of the die's
2,400 windows, as the command draws them). The same command's flat timing
across both levels closes in both modes at SS and FF, and the project's own
checks pass: the 25 block targets, scan shift through all 52 chains, and
four-state reset at both levels. Both runs recorded their figures in
`runs/signoff.csv`, and a second `make signoff` on a clean checkout of
commit 6655016 (R14, 2 h 5 min), which compared each level's figures with
that record, passed the same way (28 and 30 checks, record included). The
RTL is frozen at commit 5c11ad3. Nothing stands in
`signoff/pending`; the list below gives the weaknesses that are known.
Later commits add a group bench case and two proofs for the mutant
survivors (R13); the group's checks that read the bench passed again on
them, but its whole run was not repeated.

Each figure names its run; `runs/runs.rst` gives the commit.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 1.0 GHz | tile +64.5 ps setup at SS, +9.1 ps hold at FF; group on the tile's views +14.7 ps and +10.4 ps | R12 |
| flat timing, func | met at SS and FF | setup +25.6 ps at SS, hold +30.3 ps at SS and +6.2 ps at FF | R12 |
| flat timing, shift | met at SS and FF | setup +735.0 ps at SS, hold +30.3 ps at SS and +6.2 ps at FF | R12 |
| ingress pin to bank write | 9 edges or fewer | 8 edges by design; not measured at the pins | |
| throughput | 32 elements a cycle | 32.0 (group bench, workload run) | R12 |
| tile utilization at RTL freeze | 54% | 53.96% at the floorplan (55.0% placed, 56.2% final) | R12 |
| plain channels | 12 um or less | tile 10.0 um widest, group 4.43 um widest | R12 |
| insertion, core_clk | 595 ps or less | 465.5 ps at SS, 299.0 ps at FF, flops and SRAM pins, flat | R12 |
| insertion, cfg_clk | 714 ps or less | 478.2 ps at SS, 308.5 ps at FF, flat | R12 |
| skew across the block | 100 ps or less | core_clk 72.1 ps at SS and 43.7 ps at FF with the port registers; cfg_clk 37.0 ps at SS and 20.8 ps at FF | R12 |
| hold buffers | under 10% of cell area | 6.42% of the block (tile 5.48%, group's own cells 18.25%) | R12 |
| SLVT share | 28% of cells or less | 3.84% of the block | R12 |
| static IR drop per rail | 3% (1.5% tile, 1.5% group) | tile 0.45% (VDD) and 0.47% (VSS); group 0.64% (VDD) and 0.59% (VSS) with the tiles at 64.8 mW each | R12 |
| tile cells | about 24,000 as placed | 31,773 final with taps, 26,345 synthesized, 4 contexts | R12 |
| group cells | about 13,000 | 19,392 own cells final, of them 6,143 hold buffers; 218,394 in all with the eight tiles | R12 |
| coverage | 90% lines and branches | tile 100% and 99.5%; group 99.4% and 97.7% | R12 |
| mutants | 26 of 30, 14 of 20 control | tile 29 of 30, 20 of 20; group 30 of 30, 19 of 20; both survivors proven unobservable at the ports | R12, R13 |

Known weaknesses, found by the checks or by reading them:

- Two mutants survive, above the bars: the tile's 25 and the group's 105.
  Each is proven unobservable at its level's ports (`make
  proof-staging-free`, `make proof-desc-read`, run R13), the first under
  the tile's order of `stage_valid` after `lane_valid`, which the proof
  assumes for the staging block alone. The group's bench gained a case for
  mutant 92 after R12, and its checks that read the bench passed again
  (R13), but its whole run was not made again.
- The stations are clocked 40 to 53 ps after their tiles' ingress registers
  at SS, as planned, but only 21 to 30 ps after them at FF. The offset is
  made by the tree's cells and wires, and the tree's whole insertion at FF
  is 0.64 times that at SS (299.0 ps against 465.5, R09), so an offset that
  scales like it and lies in the plan's 40 to 60 ps at SS gives at most
  about 38 ps at FF: the plan's window does not hold at both corners. Flat
  hold at FF still closes, with 6.2 ps to spare.
- The group's own hold buffers are 18% of its cell area, most of them on
  the 584 ingress bits, whose budget counts from the block's mean clock
  arrival. The target counts the whole block, which meets it.
- The hand-off timing model of the group is for the functional mode only;
  shift mode is timed flat.
- The scan run checks shifting only, not capture; the four-state reset runs
  sample each output once a cycle.
- The netlist runs use the simulator, because Verilator, with the kit's
  flop tables, moved bits through several flops at one edge.
- SRAM timing and power rest on the kit's typical-only views and are
  estimates.
- The group's drop analysis puts a hardened block's current at the middle
  of each of its supply shapes, so the tile's LEF gives its supply straps as
  10.8 um segments (R09). The drop inside the tile, 0.47%, comes on top of
  the group's.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
tile's flow through placement with its floorplan and scan check, equivalence
of the tile's netlists with the RTL, the early constraint checks of both
levels (the group's after its placement, which needs the routed tile's
views), and the block target script on its bad cases. The group's bench
checks take longest, so they run alone on eight threads at normal priority,
while the other steps run three at a time on four threads each at a lower
priority. A step that fails doesn't stop the others. The last line counts
the steps that passed and names those that failed, and `make ci-fails`
shows it naming one.

| target | what it does |
|---|---|
| `make ci` | the CI set above |
| `make tile-place`, `make group-place` | each level through detailed placement, under `build/` |
| `make tile-final` | the tile through routing to its GDS and picture |
| `make group-final` | the group through routing to its GDS with the eight tiles |
| `make group-flat-timing` | flat timing of both levels, both modes, SS and FF |
| `make targets` | the block targets that the sign-off command leaves to the project |
| `make scan-shift-tile`, `make scan-shift-group` | shift through every scan chain of the routed netlists |
| `make reset-x-tile`, `make reset-x-group` | four-state runs: every control output known after reset |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and insertion tables in `build/handoff` (`doc/handoff.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command whole at each level, and the scripts above; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make proof-desc-read` | the proof that the group's surviving mutant 105 changes no output of the group, with two tasks that must fail (needs SymbiYosys and Yices; not in CI) |
| `make proof-staging-free` | the proof that a staging slot is never freed while a write is pending, which makes the tile's surviving mutant 25 equivalent (needs SymbiYosys and Yices; not in CI); `make proof-staging-free-fails` shows it fail without the tile's lane order |
| `make model` | the Murphi models of the sequencer and its pipeline (needs Debian's `rumur`; not in CI) |

The project needs the `signoff` command, which is its sign-off: only
`SIGNOFF PASS` counts as signed off. Synthesis, place and route, simulation
and equivalence tools are named, with their versions and the step each runs,
in `tools/README.rst`. `build/` is a scratch folder and is never committed.

## Documents

- `doc/plan.rst`: the plan, with pipeline, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and behaviour, from which the
  reference model and benches are written.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model_check.rst`: the Murphi models and what they found.
- `doc/handoff.rst`: the hand-off views and how they are made.
- `runs/`: the run table and a record of each run that decided something.
