# Abbeville-AGU

The exchange-receive address generator and landing memory of one eight-tile
group, in ASAP7 at 1.0 GHz. The top level, `agu_group`, registers the 512-bit
exchange ingress at its west edge and rebroadcasts it along a spine to eight
copies of the hardened partition `agu_tile`. Each tile selects up to four
streams a cycle, binds each window tag to a receive context, walks the
window's three-dimensional descriptor and writes four 64-bit elements a cycle
into eight landing banks, which the tile core reads through a 128-bit port.
Configuration is an AXI4-Lite register block at 500 MHz, whose `irq` output
reports the tiles' errors and, since ECO 1, the end of an exchange.

![agu_group with ECO 1, routed, with its eight tiles (runs R18 and R19)](doc/agu_group_eco1_final.png)

## Release 1.1

Release 1.1 is ECO 1, the exchange-end interrupt, made on the routed group
database of release 1.0. Bit 8 of `IRQ_ENABLE` enables `sync_req` onto
`irq`, through a new `core_clk` register in the configuration bridge that
loads only at falling edges of `cfg_clk` (`doc/interface.rst`, Exchange-end
interrupt). The released RTL and bench stay as they are; the change is
`eco/eco1.patch`, which make applies to a copy, and the ECO is a scripted
stage (`flow/eco/`) that rebuilds the release 1.0 group with its own
unchanged flow, places 11 new cells where fillers stood, moves no other cell
and routes only the 28 touched nets. It has its own sign-off configuration,
`signoff/agu_group_eco1.toml`, with the group's limits, a frozen table and
its own targets. The release database has no spare cells, so the ECO
changes the base layers and is not metal-only. The ECO's record is
`runs/r18_eco1.rst`.

Release 1.1 is commit 8bc4434. Its release run, R19 (`runs/r19_release.rst`),
was `make release` from a clean checkout with an empty build folder and
home. It passed at all three configurations, first under the sign-off
command's release bars and then in `make signoff`, whose record checks
found every recorded figure equal:

```
SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS agu_group_eco1: 31 passed; not applicable: antenna, rebuilt, faults
make signoff: 15 passed, 0 failed
make release: 4 passed, 0 failed
```

The commits after 8bc4434 add bad inputs for the ECO bench's reset checks
and these records. They change no design, bench, flow or sign-off file.

| release | commit | what | run |
|---|---|---|---|
| 1.0 | 53e2efe | both levels from RTL, signed off | R17 |
| 1.1 | 8bc4434 | ECO 1 on release 1.0's group database, signed off | R19 |

Each figure names its run, and `runs/runs.rst` gives the commit. R19
rebuilt R17's tile and R18's ECO layout from release 1.1, and its record
checks and scripts gave the same figures. The group rows are those of the
ECO's layout. The release 1.0 group's own figures stand in R16, R17 and
R19, since the ECO leaves them as they were.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 1.0 GHz | tile +64.5 ps setup at SS, +9.1 ps hold at FF; group on the tile's views +42.9 ps setup at SS, +6.2 ps hold at FF | R19 |
| flat timing, func | met at SS and FF | setup +29.7 ps at SS, hold +30.3 ps at SS and +10.1 ps at FF | R19 |
| flat timing, shift | met at SS and FF | setup +735.1 ps at SS, hold +30.3 ps at SS and +10.1 ps at FF | R19 |
| ECO 1 paths | met at SS and FF | every path through the 11 new cells: setup +224.6 ps or more at SS, hold +25.2 ps or more at FF | R19 |
| ECO 1 targets | cells moved 0, removed 0, added 22 or fewer, nets rerouted 64 or fewer | 0, 0, 11, 39 | R19 |
| ingress pin to bank write | 9 edges or fewer | 8 edges, the most over every element of every group bench run, on the RTL and on the routed netlist | R19 |
| context update | one cycle | met: the tile bench checks every pair of consecutive cycles of a context, at every beat count and dimension wrap, against the model | R19 |
| throughput | 32 elements a cycle | 32.0 (group bench, workload run) | R19 |
| tile utilization at RTL freeze | 54% | 53.96% at the floorplan (55.0% placed, 56.2% final) | R19 |
| plain channels | 12 um or less | tile 10.0 um widest, group 4.43 um widest | R19 |
| insertion, core_clk | 595 ps or less | 427.3 ps at SS, 280.0 ps at FF, flops and SRAM pins, flat | R19 |
| insertion, cfg_clk | 714 ps or less | 471.1 ps at SS, 303.0 ps at FF, flat | R19 |
| skew across the block | 100 ps or less | core_clk 77.4 ps at SS and 44.9 ps at FF with the port registers; cfg_clk 11.9 ps at SS and 6.2 ps at FF | R19 |
| hold buffers | under 10% of cell area, at each level | tile 5.48%, group's own cells 8.14%, block 5.66% | R19 |
| SLVT share | 28% of cells or less | 3.85% of the block | R19 |
| static IR drop per rail | 3% (1.5% tile, 1.5% group) | tile 0.47%, group 0.70% with each tile's current from its own run | R19 |
| die area | tile 22,473 um2, group 230,481 um2 | 22,472.97 and 230,479.79 um2, as in release 1.0 | R19 |
| tile cells | about 24,000 as placed | 31,773 final without the 2,696 taps, 26,345 synthesized, 4 contexts | R17 |
| group cells | about 13,000 | 15,631 own cells final without taps, of them 2,376 hold buffers and 11 from ECO 1; 269,815 in all with the eight tiles | R19 |
| coverage | 90% lines and branches | tile 100% lines, 99.5% branches; group with ECO 1 99.4% lines, 97.9% branches | R19 |
| mutants | 26 of 30, 14 of 20 control | tile 29 of 30 and 20 of 20, group with ECO 1 30 of 30 and 19 of 20; both survivors proven unobservable at the ports | R19, R13 |

What stays open: the known weaknesses, each with its cause, found by the
checks or by reading them.

- ECO 1 needed the base layers: the release 1.0 database has no spare
  cells, so each of the 11 cells took the place of fillers (69 removed, 12
  new) and the ECO is not metal-only. A later ECO would need the same, or
  spares placed in a new release.
- One bad copy of the ECO bench is not caught, a listed miss:
  `eco1_irq_fall_late.sed` keeps the exchange end one cycle longer after
  `sync_req` falls, which shows only when `sync_req` falls at a rising edge
  of `cfg_clk_out` with the bridge's reset stage high. An arm reaches the
  core half at one phase only, so `sync_req` falls at a falling edge, and a
  core reset clears the term through the reset stage; no run reaches the
  case (`mk/eco_bench.mk`). The fall after an arm is therefore measured at
  one phase, and the other phase only at core resets.
- A second bad copy of the ECO bench is not caught, a listed miss:
  `eco1_cfg_reset_pulses_sync.sed` lowers `sync_req` only while a cfg reset
  lasts. The check that `sync_req` stays high through a cfg reset samples it
  after the reset and the first read that follows, and so passes the copy.
  A copy that keeps `sync_req` low after the reset fails the check, as do
  copies that delay the first access after a cfg reset or a core reset
  (`mk/eco_bench.mk`). The bench times the tiles' error term on `irq`
  loosely (8 to 12 cycles) as before, and the reference model takes no
  `stat_err` from the pins.
- Flat setup at SS fell from +30.8 to +29.7 ps with the ECO, at
  `xin_tag[3]`, which the ECO does not touch. Its budget counts from the
  group's mean arrival, which moved by 0.1 ps; the other 1.0 ps is not
  traced (R18).
- The ECO's hold stage would name any buffer it adds `eco1_hold_*`, which
  the block target script, counting hold buffers by names that begin with
  `hold`, would miss. R18 needed none.
- The group's own run reads hold at FF as +6.2 ps with ECO 1 (R18; +6.5 ps
  in R16 and R12's +10.4 ps), at the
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
views), the block target script on its bad cases, a check that
`eco/eco1.patch` applies to the locked `rtl/`, `tb/` and `model/` with no
offset or fuzz, and the ECO configuration's lock, design and bench checks on
the patched copy. The group's bench checks take longest, so they run alone on eight threads at normal priority,
while the other steps run three at a time on four threads each at a lower
priority. A step that fails doesn't stop the others. The last line counts
the steps that passed and names those that failed, and `make ci-fails`
shows it naming one. A trial of 932a09d (`.ci/run` on a clean clone, empty
home) ended `ci: 12 passed, 0 failed` in 13 min 45 s, beside other runs. A
trial of 517b83b (`make ci` on a clean clone, empty home) ended the same
way in 21 min 9 s, on a third of the cores during R19.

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
| `make handoff` | GDS, LEF, Liberty models by mode and corner, netlists, SPEF, SDC and insertion tables in `build/handoff`, the group's from the ECO's layout (`doc/handoff.rst`); `make handoff-check` loads them and compares the group's LEF with release 1.0's, `make handoff-check-fails` shows it fail |
| `make handoff-insertion-doc RUN=R16` | writes `doc/insertion.rst` from the hand-off's insertion tables |
| `make bench-latency-fails`, `make bench-walk-fails`, `make bench-walk-cases-fails` | the benches' latency and walk checks on copies of the RTL or bench with one stage more, a late walk update or no directed walk window, each of which must fail (simulator; not in CI) |
| `make eco-src`, `make eco-patch-check` | the patched copy of `rtl/`, `tb/` and `model/` under `build/agu_group_eco1/src`, and the check that the patch applies to the locked files exactly |
| `make eco-final` | ECO 1 on the routed release 1.0 group: the patched copy synthesized as the reference, then the edit, route, hold and final stages, the GDS and the picture |
| `make eco-paths` | the worst path through each new cell and into each ECO endpoint, setup at SS and hold at FF, a session each |
| `make eco-flat-timing`, `make eco-targets`, `make scan-shift-eco`, `make reset-x-eco` | flat timing, the block targets, scan shift and the four-state runs on the ECO's layout and netlist |
| `make eco-bench-fails` | the ECO bench's checks in 20 runs on bad copies of the patched RTL or bench, each of which must fail (simulator; not in CI); the two listed misses stand as targets of their own outside it |
| `make signoff` | every level from a clean checkout to GDS, ECO 1 included, the sign-off command whole for the tile, the release 1.0 group and the ECO, and the scripts above on both groups; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make group-hold-corners` | hold from the routed group's input ports at FF, read with the fast corner alone and with both corners in one session |
| `make release` | the sign-off command's release bars for the tile, the release 1.0 group and the ECO (`--release`, nothing may stand open), each in its own folder under `build/signoff`, and then `make signoff` without `SIGNOFF_RECORD` |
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
- `runs/`: the run table and a record of each run that decided something;
  `runs/r18_eco1.rst` covers ECO 1.
- `eco/eco1.patch`: ECO 1's change to the released RTL, bench and model.
