# Abbeville-AGU

The exchange-receive address generator and landing memory of one eight-tile
group, in ASAP7 at 1.0 GHz. The top level, `agu_group`, registers the 512-bit
exchange ingress at its west edge and rebroadcasts it along a spine to eight
copies of the hardened partition `agu_tile`. Each tile selects up to four
streams a cycle, binds each window tag to a receive context, walks the
window's three-dimensional descriptor and writes four 64-bit elements a cycle
into eight landing banks, which the tile core reads through a 128-bit port.
Configuration is an AXI4-Lite register block at 500 MHz.

![agu_group, routed, with its eight tiles (runs R16 and R17)](doc/agu_group_final.png)

## Release 1.0

Release 1.0 is commit 53e2efe, tagged `v1.0`. On a clean checkout of it,
with an empty build folder and an empty home, `make release` (run R17,
2 h 15 min on 8 threads) built both levels from RTL to GDS and gave:

- `SIGNOFF PASS agu_tile` and `SIGNOFF PASS agu_group` under the sign-off
  command's release bars (`signoff run --release`, with nothing standing
  open);
- `SIGNOFF PASS agu_tile` (29 checks) and `SIGNOFF PASS agu_group`
  (30 checks) from `make signoff` without `SIGNOFF_RECORD`, whose record
  check compared each recorded figure of both levels with `runs/signoff.csv`, which
  R16 renewed;
- every project script of `make signoff`: flat timing across both levels
  in both modes at SS and FF, the 27 block targets, scan shift through all
  52 chains, four-state reset at both levels and the hand-off views.

The group's DRC ran on 480 of the die's 2,400 windows, as the command draws
them. The RTL is frozen at commit 5c11ad3. Nothing stands in
`signoff/pending`. R16 (87fb513, the same RTL, constraints and flow) gave
the same figures; the table gives R17's.

The group's clock plan changed in R15: the column stations are now clocked
at their tiles' ingress registers rather than 40 to 53 ps after them, the
west bay about 35 ps ahead of the group's mean, and the divider's data
loads take one shared delay line. The group's own hold buffers fell from
18.3% of its cell area to 8.15%, under the 10% target that holds at each
level (`runs/r15_group_hold_cause.rst`).

Each figure names its run; `runs/runs.rst` gives the commit.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 1.0 GHz | tile +64.5 ps setup at SS, +9.1 ps hold at FF; group on the tile's views +42.4 ps setup at SS, +6.5 ps hold at FF | R17 |
| flat timing, func | met at SS and FF | setup +30.8 ps at SS, hold +30.3 ps at SS and +10.1 ps at FF | R17 |
| flat timing, shift | met at SS and FF | setup +735.1 ps at SS, hold +30.3 ps at SS and +10.1 ps at FF | R17 |
| ingress pin to bank write | 9 edges or fewer | 8 edges, the most over every element of every group bench run, on the RTL and on the routed netlist | R17 |
| context update | one cycle | met: the tile bench checks every pair of consecutive cycles of a context, at every beat count and dimension wrap, against the model | R17 |
| throughput | 32 elements a cycle | 32.0 (group bench, workload run) | R17 |
| tile utilization at RTL freeze | 54% | 53.96% at the floorplan (55.0% placed, 56.2% final) | R17 |
| plain channels | 12 um or less | tile 10.0 um widest, group 4.43 um widest | R17 |
| insertion, core_clk | 595 ps or less | 427.1 ps at SS, 280.0 ps at FF, flops and SRAM pins, flat | R17 |
| insertion, cfg_clk | 714 ps or less | 470.4 ps at SS, 303.0 ps at FF, flat | R17 |
| skew across the block | 100 ps or less | core_clk 77.4 ps at SS and 44.9 ps at FF with the port registers; cfg_clk 11.3 ps at SS and 6.2 ps at FF | R17 |
| hold buffers | under 10% of cell area, at each level | tile 5.48%, group's own cells 8.15%, block 5.66% | R17 |
| SLVT share | 28% of cells or less | 3.85% of the block | R17 |
| static IR drop per rail | 3% (1.5% tile, 1.5% group) | tile 0.47%, group 0.70% with each tile's current from its own run | R17 |
| die area | tile 22,473 um2, group 230,481 um2 | 22,472.97 and 230,479.79 um2 | R17 |
| tile cells | about 24,000 as placed | 31,773 final without the 2,696 taps, 26,345 synthesized, 4 contexts | R17 |
| group cells | about 13,000 | 15,620 own cells final without taps, of them 2,376 hold buffers; 269,804 in all with the eight tiles | R17 |
| coverage | 90% lines and branches | tile 100% lines, 99.5% branches; group 99.4% lines, 97.7% branches | R17 |
| mutants | 26 of 30, 14 of 20 control | tile 29 of 30 and 20 of 20, group 30 of 30 and 19 of 20; both survivors proven unobservable at the ports | R17, R13 |

What stays open: the known weaknesses, each with its cause, found by the
checks or by reading them.

- The group's own run reads hold at FF as +6.5 ps (R12: +10.4 ps), at the
  read-port input `rd2_req_addr[0]`, which runs through one input buffer
  into tile 2 and is timed against the tile's model and the port's budget
  (min 0, counted from a reference register's clock pin). The cause is the
  group flow's two-corner sessions: with slow and fast loaded together, the
  reference pin's arrival at FF reads 246.6 ps, against 234.7 ps with the
  fast corner alone, so the flow read this input's hold as +21.5 ps and
  repaired nothing there; alone at FF it reads +9.5 ps (`make
  group-hold-corners`, on R16's database). The other 3.1 ps down to the
  sign-off figure have not been traced. The same offset flatters the
  flow's view of every input whose budget counts from a reference register.
  Repairing input hold in a fast-only session would be tried next. Flat
  timing has no hold under +10.1 ps.
- Two mutants survive, above the bars: the tile's 25 and the group's 105.
  Each is proven unobservable at its level's ports (`make
  proof-staging-free`, `make proof-desc-read`, run R13), the first under
  the tile's order of `stage_valid` after `lane_valid`, which the proof
  assumes for the staging block alone.
- The 584 ingress bits still carry about 3.5 hold buffers each. Their
  budget counts from the group's mean arrival with no reconvergence credit
  between the reference register and the bay, so the derates of the whole
  insertion count, and the bay may lead the mean by at most 50 ps at any
  corner. The kit's delay cells, which give more delay per area, were tried
  once (R07) and not again.
- The core_clk skew rose from 72.1 ps (R12) to 77.4 ps at SS, since the bay
  now leads the group's mean by 3 ps more. The clock taps move in steps of
  one delay buffer, about 20 ps at SS, so the bay cannot be placed finer.
- The shift-mode timing models differ from the functional ones only where
  the mode changes the clock network, because the model writer keeps the
  arcs that the case analysis turns off (`doc/handoff.rst`).
- The ingress-to-bank count takes edges from simulation time at a constant
  period, and leaves out staged beats and those of closing windows, which
  land later by design. Its bad inputs (`make bench-latency-fails`, `make
  bench-walk-fails`, `make bench-walk-cases-fails`) run in the simulator
  and are not in CI. A write that matches no element and an element that
  never lands have no bad input of their own.
- The scan run checks shifting only, not capture; the four-state reset runs
  sample each output once a cycle.
- The netlist runs use the simulator, because Verilator, with the kit's
  flop tables, moved bits through several flops at one edge.
- SRAM timing and power rest on the kit's typical-only views and are
  estimates.
- The deck runs on the windows that the sign-off command draws: 480 of the
  group's 2,400 and 47 of the tile's 234. The others have not been checked.
- DRC, LVS and the drop analysis have not been run on a mirrored copy of
  the group (`doc/integration.rst`).
- The group's drop analysis puts a hardened block's current at the middle
  of each of its supply shapes, so the tile's LEF gives its supply straps as
  10.8 um segments (R09). The drop inside the tile comes on top of the
  group's.
- CI time depends on the machine: a trial of 87fb513 beside R16 took
  15 min 47 s, and one of b2c11ba alone 16 min 5 s, within the aim of 20
  minutes, where the same steps at efd7979 took 25 min 21 s on the machine
  that this one replaced. The group's bench checks take nearly all of it,
  and the other steps end by the sixth minute.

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
| `make handoff` | GDS, LEF, Liberty models by mode and corner, netlists, SPEF, SDC and insertion tables in `build/handoff` (`doc/handoff.rst`); `make handoff-check` loads them, `make handoff-check-fails` shows it fail |
| `make handoff-insertion-doc RUN=R16` | writes `doc/insertion.rst` from the hand-off's insertion tables |
| `make bench-latency-fails`, `make bench-walk-fails`, `make bench-walk-cases-fails` | the benches' latency and walk checks on copies of the RTL or bench with one stage more, a late walk update or no directed walk window, each of which must fail (simulator; not in CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command whole at each level, and the scripts above; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make group-hold-corners` | hold from the routed group's input ports at FF, read with the fast corner alone and with both corners in one session |
| `make release` | the sign-off command's release bars at both levels (`--release`, nothing may stand open), each in its own folder under `build/signoff`, and then `make signoff` without `SIGNOFF_RECORD` |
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
- `doc/handoff.rst`: the hand-off views and how they are made, with the
  tile's port budgets.
- `doc/integration.rst`: the notes for chip integration.
- `doc/insertion.rst`: clock insertion per tile and per SRAM, generated.
- `runs/`: the run table and a record of each run that decided something.
