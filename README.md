# Abbeville-AGU

The exchange-receive address generator and landing memory of one eight-tile
group, in ASAP7 at 1.0 GHz. The top level, `agu_group`, registers the 512-bit
exchange ingress at its west edge and rebroadcasts it along a spine to eight
copies of the hardened partition `agu_tile`. Each tile selects up to four
streams a cycle, binds each window tag to a receive context, walks the
window's three-dimensional descriptor and writes four 64-bit elements a cycle
into eight landing banks, which the tile core reads through a 128-bit port.
Configuration is an AXI4-Lite register block at 500 MHz, whose `irq` output
reports the tiles' errors and, since release 1.1, the end of an exchange.

![agu_group routed, with its eight tiles, the folded design before any clock gate (run R21)](doc/agu_group_final.png)

## Status: revision B under way

Revision B recovers power by gating clocks, toward release 2.0. Its first
step has landed: ECO 1, the exchange-end interrupt, is folded into `rtl/`,
`tb/` and `model/` exactly as its patch had it (222d17a), and the ECO's
patch, stage, sign-off configuration, make targets and CI steps are
retired (41e84af). The bench is release 1.1's with ECO 1 in it, and it is
locked for the power work. No clock gate is in the RTL yet.

The folded design was then laid out by the release flow from a clean
checkout and signed off whole (`make signoff`, run R21 at f84c37b,
`runs/r21_baseline.rst`). The group's signal pins are now placed from a
table written from release 1.1's hand-off LEF, since a first run (R20)
showed the pin placer moving 709 of them with the folded netlist; the
group's LEF is again byte-equal to release 1.1's. Every check passed at
both levels but the power goals, which stand pending, so the head is not
signed off:

```
SIGNOFF OPEN agu_tile (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN agu_group (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
make signoff: 11 passed, 0 failed
handoff-check: the group's LEF equals release 1.1's
```

The group's `levels` check is open only because the tile's run is. The
tile's layout is release 1.1's, file for file. The folded group has flat
setup +49.6 ps at SS and hold +10.1 ps at FF, +56.1 ps and +13.5 ps on the
tile's views, core_clk skew 70.2 ps at SS, and 7.71% of its own cell area in
hold buffers (R21).

The power goals are the specification's: 51.4 mW for the tile and
426.8 mW for the group at the workload, about 20% under release 1.1. Both
stand in `signoff/pending` with their figures until the gates are in. The
project's own idle power script (`make idle-power-tile`,
`make idle-power-group`) measures both clocks running after reset and
configuration, with no arrival, read or AXI access, on the routed netlists
at TT. Revision B aims at 40% under release 1.1's idle power on the same
script.

| power, mW (R21, no gate yet) | tile | group | goal |
|---|---|---|---|
| `power_mw` at the workload, TT | 64.83 | 533.37 | tile 51.4, group 426.8 |
| clock network | 2.70 | 2.83 own | |
| sequential | 6.40 | 5.32 own | |
| combinational | 2.65 | 6.55 own | |
| macro: SRAMs at the tile, tiles at the group | 53.08 | 518.66 | |
| of it SRAM clock energy (11 macros x 2.69) | 29.71 | | |
| leakage | 1.44 | 0.006 own | |
| idle power, project's script, TT | 39.25 | 320.24 | group 192.2 (40% under release 1.1's 320.40) |

The kit's SRAM views charge 1.345 pJ at every clock edge whatever `ce_in`
does, so the SRAM figures are estimates and likely an upper bound on what
gating would save with a compiled macro.

## Releases

The landed repository carries no tags, so each release is named by its
commit. To rebuild one, check out its commit into a clean folder and run
`make release` there with an empty `build/` and home: it builds every
level from RTL to GDS and runs the sign-off command's release bars and then
`make signoff` with the records compared. At 8bc4434 that builds release
1.0's group and then ECO 1 on its routed database, as R19 did.

| release | commit | what | run |
|---|---|---|---|
| 1.0 | 53e2efe | both levels from RTL, signed off | R17 |
| 1.1 | 8bc4434 | ECO 1 on release 1.0's group database, signed off | R19 |

## Release 1.1 against its targets

These are release 1.1's figures, from its release run R19 (`make release`
on a clean checkout of 8bc4434, `runs/r19_release.rst`), which gave SIGNOFF
PASS for the tile, the release 1.0 group and ECO 1. The group rows are
those of the ECO's layout.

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

- The power goals are missed at both levels until the clock gates are in
  (`signoff/pending`, R21).
- The tile's pins are not frozen as the group's are. Its layout is still
  release 1.1's, so its LEF is too, but a tile netlist that changes would
  have its pins placed afresh.
- The idle power script prices four-state simulation, in which registers
  without a reset stay unknown (about a quarter of the tile's nets through
  the window); those nets count as not switching.
- Release 1.1's ECO needed the base layers: the release 1.0 database has no
  spare cells, so each of the 11 cells took the place of fillers and the
  ECO is not metal-only. Revision B places no spare cells either.
- One bad copy of the group bench is not caught, a listed miss:
  `end_irq_fall_late.sed` keeps the exchange end one cycle longer after
  `sync_req` falls, which shows only when `sync_req` falls at a rising edge
  of `cfg_clk_out` with the bridge's reset stage high. An arm reaches the
  core half at one phase only, so `sync_req` falls at a falling edge, and a
  core reset clears the term through the reset stage; no run reaches the
  case (`mk/bench.mk`). The fall after an arm is therefore measured at
  one phase, and the other phase only at core resets.
- A second bad copy of the group bench is not caught, a listed miss:
  `end_cfg_reset_pulses_sync.sed` lowers `sync_req` only while a cfg reset
  lasts. The check that `sync_req` stays high through a cfg reset samples it
  after the reset and the first read that follows, and so passes the copy.
  A copy that keeps `sync_req` low after the reset fails the check, as do
  copies that delay the first access after a cfg reset or a core reset
  (`mk/bench.mk`). The bench is locked for revision B, so both misses stay
  until a later bench change. The bench times the tiles' error term on `irq`
  loosely (8 to 12 cycles) as before, and the reference model takes no
  `stat_err` from the pins.
- Release 1.1's group run read hold at FF as +6.2 ps (R18; +6.5 ps in R16
  and R12's +10.4 ps), at the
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
  Revision B repairs input hold in a fast-only session. Flat timing has no
  hold under +10.1 ps.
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
views) and the block target script on its bad cases. The group's bench
checks take longest, so they run alone on eight threads at normal priority,
while the other steps run three at a time on four threads each at a lower
priority. A step that fails doesn't stop the others. The last line counts
the steps that passed and names those that failed, and `make ci-fails`
shows it naming one. Trials of a59cd87, the fold with the ECO retired, and
of 572ab9b, with the group's pins frozen (`.ci/run` on a clean clone, empty
home), each ended `ci: 10 passed, 0 failed`, in 14 min 56 s and 14 min 50 s
beside other runs.

| target | what it does |
|---|---|
| `make ci` | the CI set above |
| `make tile-place`, `make group-place` | each level through detailed placement, under `build/` |
| `make tile-final` | the tile through routing to its GDS and picture |
| `make group-final` | the group through routing to its GDS with the eight tiles |
| `make group-flat-timing` | flat timing of both levels, both modes, SS and FF |
| `make targets` | the block targets that the sign-off command leaves to the project |
| `make scan-shift-tile`, `make scan-shift-group` | shift through every scan chain of the routed netlists |
| `make reset-x-tile`, `make reset-x-group` | four-state runs: every control output known after reset, and every clock gate's latch and output known at both clock phases; `make reset-x-fails` shows them fail on a register without reset and on a gate whose enable is cut |
| `make idle-power-tile`, `make idle-power-group` | idle power at TT on the routed netlists: reset, configuration, then 200 cycles with no arrival, read or AXI access, simulated for the activity; `make idle-power-fails` shows the script fail on a missing dump and on a stopped clock |
| `make power-breakdown` | each level's sign-off power by group and by SRAM kind, from its last whole run; `make power-breakdown-fails` shows it fail |
| `make handoff` | GDS, LEF, Liberty models by mode and corner, netlists, SPEF, SDC and insertion tables in `build/handoff` (`doc/handoff.rst`); `make handoff-check` loads them and compares the group's and the tile's LEFs with release 1.1's by their SHA-256, `make handoff-check-fails` shows it fail |
| `make handoff-insertion-doc RUN=R16` | writes `doc/insertion.rst` from the hand-off's insertion tables |
| `make bench-latency-fails`, `make bench-walk-fails`, `make bench-walk-cases-fails` | the benches' latency and walk checks on copies of the RTL or bench with one stage more, a late walk update or no directed walk window, each of which must fail (simulator; not in CI) |
| `make bench-end-fails` | the group bench's checks of the exchange-end interrupt in 18 runs on bad copies of the RTL or bench, each of which must fail (simulator; not in CI); the two listed misses stand as targets of their own outside it |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command whole for the tile and the group, and the scripts above; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make group-hold-corners` | hold from the routed group's input ports at FF, read with the fast corner alone and with both corners in one session |
| `make release` | the sign-off command's release bars for the tile and the group (`--release`, nothing may stand open), each in its own folder under `build/signoff`, and then `make signoff` without `SIGNOFF_RECORD` |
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
  `runs/r18_eco1.rst` covers ECO 1, and `runs/r20_fold_baseline.rst` and
  `runs/r21_baseline.rst` the folded design before any gate.
