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

![agu_group routed, with its eight tiles and their clock gates (run R25)](doc/agu_group_final.png)

## Release 2.1: resets that reach the ports in time

Release 2.1 is release 2.0 with its resets repaired. A reset of one domain
alone may last two cycles of that domain, and in release 2.0 such a reset
reached the tiles and the bridge only after its pin had risen, so the read
ports took requests that the reset then dropped, the AXI4-Lite port refused
accesses just after a core reset, and a response of an access cut off by a
cfg reset appeared after it. Each pin now clears its domain's synchronizer
at once and releases it through two stages, an access that a core reset
catches at the AXI4-Lite port waits for the core half, and the core half
takes requests only once the tiles' status has reached it. The interface
note's Resets section gives the sequence at the pins, and the group bench's
`corereset` run checks every port across resets of two, three and twelve
cycles at both phases of `cfg_clk_out`. Only the group changed: the tile's
RTL, layout and record are release 2.0's, and no port or pin moved.

Status: release 2.1 is the commit 038219d, built from a clean checkout by
`make release`, which ended with its closing line (R26): both levels pass
the sign-off command's release bars and then its whole runs with the
records compared, and every script of `make signoff` passes, with flat
timing met in both modes, the block targets 27 of 27 and `make
handoff-check` showing both LEFs equal to release 1.1's. The later commits
change only documents.

```
SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
make signoff: 11 passed, 0 failed
make release: 3 passed, 0 failed
```

What is open from the repair is the untimed spread of the asynchronous
assertion along the spine (review finding Q3, below), with the other known
weaknesses.

## Release 2.0: clock gating for power

Release 2.0 is revision B: release 1.1 with ECO 1 folded into the RTL and
clock gates wherever an enable exists. Each of a tile's eleven SRAMs is
clocked through its own gate on the signal that drives its `ce_in`, and
20 register gates in each tile and 6 in the group serve the register banks
that hold still for most cycles, each enabled by its load ORed with its
domain's synchronized reset. Every gate is the wrapper `agu_clock_gate`
around the kit's integrated clock gate, with `scan_en` on its test pin, so
no port, pin or mode changes and both hand-off LEFs are byte-equal to
release 1.1's. The plan gives the gates and their enables (Clock gates,
Clock gates in the layout), and the review findings P1 to P5 what each
fix covers.

Status: release 2.0 is the commit 8a71188, built from a clean checkout and
signed off under the command's release bars at both levels (R24), with the
power goals met: the tile takes 42.34 mW against its goal of 51.4 mW and
the group 353.50 mW against 426.8 mW, 34% under release 1.1. Idle power by
the project's script fell 82% at the tile and 81% at the group.

```
SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
```

The first release run, at 2d710ba, passed every check of both levels but
the group's record, which 8a71188 renewed. The second half of `make
release` at 8a71188, `make signoff`, was cut short by the end of the
session that ran it, and release 2.1 supersedes release 2.0. The power
figures below are release 2.0's; release 2.1's group takes 353.67 mW (R25).

| power at the workload, TT, mW | tile R21 | tile R24 | group R21 | group R24 | goal |
|---|---|---|---|---|---|
| `power_mw` | 64.83 | 42.34 | 533.37 | 353.50 | tile 51.4, group 426.8 |
| clock network | 2.70 | 1.93 | 2.83 own | 2.81 own | |
| sequential | 6.40 | 4.49 | 5.32 own | 5.13 own | |
| combinational | 2.65 | 2.72 | 6.55 own | 6.87 own | |
| macro: SRAMs at the tile, tiles at the group | 53.08 | 33.20 | 518.66 | 338.69 | |
| of it the landing banks (8 x fakeram_256x64) | 38.72 | 26.86 | | | |
| of it the descriptor SRAMs (2 x fakeram7_128x64) | 8.04 | 2.71 | | | |
| of it the staging SRAM (fakeram7_64x256) | 6.32 | 3.63 | | | |
| leakage | 1.44 | 1.43 | 0.006 own | 0.009 own | |
| idle power, the project's script, TT | 39.25 | 6.94 | 320.24 | 61.95 | 40% under release 1.1 |

The idle figures of release 2.0 come from R23's runs of the script on the
same layouts.

The gates' enable duty at the workload (`make gate-duty`, from the tile's
sign-off activity, R23) is 44.85% at each landing bank, 1.03% at each
descriptor SRAM and 0.00% at the staging SRAM; of the register gates only
the tile's response register (22.4%) opens in more than 2.2% of cycles.
The kit's SRAM views charge 1.345 pJ at every clock edge whatever `ce_in`
does, so the SRAM figures rest on that model: they are estimates, and
likely an upper bound on what gating saves with a compiled macro.

| layout figure | tile R21 | tile R23 | group R21 | group R23 |
|---|---|---|---|---|
| cell area, own cells | 4,480.6 um2 | 4,576.7 um2 | 2,558.4 um2 | 2,674.4 um2 |
| hold buffers, share of own cell area | 5.48% | 6.43% | 7.71% | 8.45% (block 6.57%) |
| clock tree buffers and inverters | 283, 45.9 um2 | 218, 47.3 um2 | 268, 56.2 um2 | 251, 57.9 um2 |
| clock gates | 0 | 31, 12.9 um2 | 0 | 6, 3.8 um2 |
| flat func setup at SS, hold at FF | | | +49.6, +10.1 ps | +11.8, +9.1 ps |
| core_clk skew at SS, flat, port registers included | | | 70.2 ps | 88.8 ps |

R21 is the folded design before any gate (f84c37b). Its clock cells come
from its layouts rebuilt from that commit (`make clock-cells`), since its
record did not list them, and its tile's hold-buffer share is R19's, whose
tile layout R21 reused file for file.

## Releases

The landed repository carries no tags, so each release is named by its
commit. To rebuild one, check out its commit into a clean folder and run
`make release` there with an empty `build/` and home: it builds every
level from RTL to GDS and runs the sign-off command's release bars and then
`make signoff` with the records compared. At 8bc4434 that builds release
1.0's group and then ECO 1 on its routed database, as R19 did. From
release 2.0 the hand-off (`make handoff`, then `make handoff-check`) also
shows both LEFs byte-equal to release 1.1's.

| release | commit | what | run |
|---|---|---|---|
| 1.0 | 53e2efe | both levels from RTL, signed off | R17 |
| 1.1 | 8bc4434 | ECO 1 on release 1.0's group database, signed off | R19 |
| 2.0 | 8a71188 | revision B: ECO 1 folded into the RTL, clock gates (31 in each tile, 6 in the group), both levels from RTL, signed off under the release bars | R24 |
| 2.1 | 038219d | the reset repair: synchronizers that assert at once, the AXI4-Lite and bridge changes, the group laid out again | R26 |

## Release 2.1 against its targets

These are release 2.1's figures, from R25's runs in the main build folder
(`runs/r25_reset_repair.rst`): each level's whole sign-off run and the
project's own scripts, on the layouts that the release run R26 rebuilds
from a clean checkout. The tile's figures are release 2.0's, since its
layout did not change. Release 2.0's table is in R24's record and R23's,
and release 1.1's in `runs/r19_release.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 1.0 GHz | tile +33.0 ps setup at SS, +8.9 ps hold at FF; group on the tile's views +46.8 ps setup at SS, +5.9 ps hold at FF | R25 |
| flat timing, func | met at SS and FF | setup +27.8 ps at SS, hold +29.9 ps at SS and +8.4 ps at FF | R25 |
| flat timing, shift | met at SS and FF | setup +738.7 ps at SS, hold +29.9 ps at SS and +8.4 ps at FF | R25 |
| power at the workload (goals) | tile 51.4 mW, group 426.8 mW | tile 42.34 mW, group 353.67 mW | R25 |
| idle power, the project's script | 40% under release 1.1 (tile 23.6, group 192.2 mW) | tile 6.94 mW, group 62.09 mW | R25 |
| ingress pin to bank write | 9 edges or fewer | 8 edges, the most over every element of every group bench run | R25 |
| throughput | 32 elements a cycle | 32.0 (group bench, workload run) | R25 |
| tile utilization at RTL freeze | 54% | 53.98% at the floorplan (55.03% placed, 56.68% final) | R25 |
| plain channels | 12 um or less | tile 10.0 um widest, group 4.43 um widest | R25 |
| insertion, core_clk | 595 ps or less | 462.0 ps at SS, 290.9 ps at FF, flops and SRAM pins, flat | R25 |
| insertion, cfg_clk | 714 ps or less | 454.8 ps at SS, 300.1 ps at FF, flat | R25 |
| skew across the block | 100 ps or less | core_clk 91.0 ps at SS and 46.7 ps at FF with the port registers; cfg_clk 60.6 ps at SS and 38.8 ps at FF | R25 |
| hold buffers | under 10% of cell area, at each level | tile 6.43%, group's own cells 7.42%, block 6.50% | R25 |
| SLVT share | 28% of cells or less | 1.80% of the block | R25 |
| static IR drop per rail | 3% (1.5% tile, 1.5% group) | tile 0.40%, group 0.56% with each tile's current from its own run | R25 |
| die area | tile 22,473 um2, group 230,481 um2 | 22,472 and 230,480 um2, as in release 1.x | R25 |
| hand-off LEF | equal to release 1.1's | both LEFs byte-equal (`make handoff-check`) | R25 |
| tile cells | about 24,000 as placed | 32,428 final without the 2,696 taps, 26,060 synthesized | R25 |
| group cells | about 13,000 | 16,637 own cells final without taps, of them 2,226 hold buffers; 276,061 in all with the eight tiles | R25 |
| coverage | 90% lines and branches | tile 100% lines, 99.2% branches; group 99.4% lines, 97.4% branches | R25 |
| mutants | 26 of 30, 14 of 20 control | tile 29 of 30 and 19 of 20 (survivors 26 and 104), group 30 of 30 and 19 of 20 (survivor 111); 26 proven unobservable, 104 a listed bench miss, 111 the started_q condition that `make proof-desc-read` proves unobservable (R13's 105) | R25, R22 |

What stays open: the known weaknesses, each with its cause, found by the
checks, by the review of the reset repair or by reading them.

- A falling reset pin clears its synchronizer at once, and the stations,
  the bridge and the group's other registers then take the reset at their
  own next edges, across some 700 um of spine with no timed bound (review
  finding Q3). A pin that falls close to an edge may reach some columns
  before it and others after it, and a tile whose station takes the reset an
  edge later can drop a request taken at the edge after a two-cycle reset
  ends; a station stage may go metastable for a cycle. No simulation or
  timing run covers a pin that changes close to an edge. The fix the review
  names, one sampled copy for every consumer, is two edges too late for a
  two-cycle reset with synchronous resets behind it, and the kit's only
  flop with an asynchronous reset has no scan twin.
- Two of the group bench's older reset cases are shorter than the interface
  note allows: the shortest core reset of the `corereset` run holds the pin
  low at one edge, and the shortest cfg reset of the `cfgreset` run for
  three core edges. They pass and stay as they are; the short-reset cases
  of the `corereset` run hold each pin for the legal minimum.
- The first layout from the reset repair's RTL missed hold by 5.5 ps at FF
  on `axi_wdata[25]`, which its fast-only hold stage had read at +15 ps or
  better on placement wires; the later layouts did not show it (R25). The
  gap between that stage's estimate and the routed wires at the AXI4-Lite
  capture gate is about 20 ps and has not been traced.

- Survivor 104 of the tile's mutants (the descriptor commit condition
  stuck at 1) is seen at the ports: after a write of only some of words 0
  to 2 of a slot, an arm of that slot is refused by the design and taken by
  the mutant (`make proof-desc-commit`, R22, a bounded run of 16 cycles).
  No run of the tile bench writes a slot partly and then arms or
  reads it, so the mutant stands as a listed bench weakness. Survivor 26
  is proven unobservable (`make proof-staging-free`). The group's survivor
  111 in the release runs, the read-data load condition `started_q` stuck at
  1, is R13's 105 and proven unobservable (`make proof-desc-read`); the
  CI set's run of the same RTL proved it equivalent and left none.
- The core_clk skew across the block is 91.0 ps at SS against the limit of
  100 ps (R25), with the ingress bay's port registers 33.7 to 37.9 ps ahead
  of the group's mean, as their budget needs. It read 96.1 ps and then
  88.8 ps in R23's layouts and 91.0 ps in R25's, with changes that touch no
  clock net of the spine; the cause of those moves has not been traced.
- cfg_clk's skew is 60.6 ps at SS (R25, 44.8 ps in R23). The gated
  registers of the AXI4-Lite block and the bridge hang under leaf buffers
  one level below their gates, and a tap can only be delayed.
- The hand-off's resolved constraints hold for the release layouts only,
  since every port budget is written as a number against the reference
  register that the layout gave.
- The fast-only hold repair of the group's inputs (R23) put its buffers on
  the ingress paths, whose flat setup at SS fell from +49.6 ps (R21) to
  +11.2 ps; it is +27.8 ps in R25.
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
  (`mk/bench.mk`). Both misses stay listed: release 2.1's bench change
  adds the short-reset cases and touches neither check. The bench times the tiles' error term on `irq`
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
  Release 2.0 repairs hold in a session with the fast corner alone, ahead
  of global routing (R23). Flat timing has no hold under +9.1 ps.
- The proofs of R13 and R22 treat each clock gate as a load enable on
  `core_clk`, and leave out the modules' own checks and the SRAM wrappers'
  clock checks, which the formal frontend cannot take. `make
  proof-staging-free` proves survivor 26 under the tile's order of
  `stage_valid` after `lane_valid`, which it assumes for the staging block
  alone.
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
- CI time depends on the machine and its load: the trial of 038219d took
  17 min 46 s beside the release run, within the aim of about 20 minutes,
  and that of 2d710ba 19 min 4 s. The group's bench checks, mutants
  included, take nearly all of it, and the other steps end by the fifth
  minute.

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
shows it naming one. A trial of 038219d, release 2.1's commit (`.ci/run` on
a clean clone, empty home), ended `ci: 10 passed, 0 failed` in 17 min 46 s,
beside the release run R26 at a lower priority. The group's bench checks
took nearly all of it.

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
| `make gate-duty` | the enable duty of every clock gate at the workload, from the tile's last whole run, with each SRAM gate's macro kind; `make gate-duty-fails` shows it refuse an activity file without `core_clk` |
| `make tile-sram-hold` | hold at every SRAM input of the routed tile, at FF and at SS, a session a corner |
| `make clock-cells` | buffers, inverters and clock gates on the clock nets of each routed level, with their area |
| `make handoff` | GDS, LEF, Liberty models, resolved constraints by mode and corner, netlists, SPEF and insertion tables in `build/handoff` (`doc/handoff.rst`); `make handoff-check` loads them and compares the group's and the tile's LEFs with release 1.1's by their SHA-256, `make handoff-check-fails` shows it fail |
| `make handoff-insertion-doc RUN=R16` | writes `doc/insertion.rst` from the hand-off's insertion tables |
| `make bench-latency-fails`, `make bench-walk-fails`, `make bench-walk-cases-fails` | the benches' latency and walk checks on copies of the RTL or bench with one stage more, a late walk update or no directed walk window, each of which must fail (simulator; not in CI) |
| `make bench-end-fails` | the group bench's checks of the exchange-end interrupt in 18 runs on bad copies of the RTL or bench, each of which must fail (simulator; not in CI); the two listed misses stand as targets of their own outside it |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command whole for the tile and the group, and the scripts above; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make group-hold-corners` | hold from the routed group's input ports at FF, read with the fast corner alone and with both corners in one session |
| `make release` | the sign-off command's release bars for the tile and the group (`--release`, nothing may stand open), each in its own folder under `build/signoff`, and then `make signoff` without `SIGNOFF_RECORD` |
| `make proof-desc-read` | the proof that release 1.x's group survivor 105 changes no output of the group, with two tasks that must fail (needs SymbiYosys and Yices; not in CI) |
| `make proof-staging-free` | the proof that a staging slot is never freed while a write is pending, which makes the tile's surviving mutant 26 equivalent (needs SymbiYosys and Yices; not in CI); `make proof-staging-free-fails` shows it fail without the tile's lane order |
| `make proof-desc-commit` | a bounded miter of the tile against a copy with mutant 104, which finds the difference at the ports in 14 cycles, and the unchanged copy, which must agree for 16 (needs SymbiYosys and Yices; not in CI) |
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
  `runs/r18_eco1.rst` covers ECO 1, `runs/r20_fold_baseline.rst` and
  `runs/r21_baseline.rst` the folded design before any gate,
  `runs/r22_mutant_survivors.rst` the gated RTL's survivors,
  `runs/r23_gated_layout.rst` the gated layouts,
  `runs/r24_release.rst` release 2.0's run,
  `runs/r25_reset_repair.rst` the reset repair and its layouts, and
  `runs/r26_release.rst` release 2.1's run.
