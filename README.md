# gannet-puppi

gannet-puppi is the multi-vertex PUPPI weighting block of a Level-1 trigger
correlator, implemented on ASAP7 at 1.44 GHz. It takes each event's
candidates on six regionizer links, one per φ sector, ranks every charged
candidate against four vertex hypotheses, sums rank-scaled pT²/ΔR² of the
charged neighbours of every neutral for each vertex, maps the sums through
per-η-band weight tables and returns the event on six output links with each
neutral's pT scaled by its weight. The top, `puppi_top`, holds the shared
logic and six copies of one hardened engine, `puppi_engine`, with 26 SRAM
macros each (156 in all).

![Routed top level](runs/puppi_top.png)

The signed-off release is 1.2. It mends the register port's handshake
across a core reset, so that a read across a core reset returns a whole
value from one side of it and no write that was not requested reaches a
register (section *Release 1.2*, `runs/register_port_1.rst`). Its
figures come from runs E16 (engine), T31 (top) and their kit-update ECO
builds EK7 and TK8, built by `make engine top` and `make eco` with the
RTL and flow of commit d59c602 and signed off on that build folder
(`runs/signoff_4.rst`): `SIGNOFF PASS` with `--release` at `puppi_engine`
(E16) and at `puppi_top` (T31, 30 checks passed once its figures were
recorded, since the mended port adds 4 excepted endpoints to release
1.1's record). The engine's RTL and flow are those of release 1.1, and
E16's slack, areas and wire length equal E14's. Its power, from the workload of the new bench, reads 270.7 mW
against 270.3 mW.
You rebuild the release by checking out d59c602 or later and running
`make -j2 signoff`.

The kit-update ECO is **not signed off**, because the sign-off command
refuses it. The kit update leaves both levels of release 1.2 unchanged
(no banned cell, no timing miss on the updated rules), so each ECO layout
is the frozen layout byte for byte. The frozen check refuses such a DEF
as its own start ("frozen.start is the final layout itself"), cannot
read the engine's frozen database instead ("incompatible database schema
revision 0.139 > 0.129"), and gives the goal on the changed share no
figure. At each ECO level these two items stay in `signoff/pending` as
`tool:` rows, with `make eco-changes-engine` and `make eco-changes-top`
standing in: 0 of 81,013 and 0 of 62,918 standard cells changed, no
banned cell, and no macro, pin or outline moved. Every other check
passes at both ECO levels: EK7 gives `SIGNOFF OPEN` with 27 checks
passed, and TK8 gives `SIGNOFF OPEN` with 27 passed and levels open
only because it reads EK7's open verdict. TK8's setup slack at SS is
+5.3 ps and its hold slack at FF +5.1 ps on the updated extraction, and
flat timing of the ECO chip (`make flat-timing-eco`, setup +4.4 ps at SS,
hold +5.1 ps at FF) passes.

Release 1.1 is commit 5d7a3e9, with runs E14 and T29 and their ECO builds
EK5 and TK6, and its release run E15, T30, EK6 and TK7
(`runs/signoff_3.rst`); you rebuild it by checking out acf5ac0 to 5d7a3e9
and running `make -j2 signoff`. It cut the clock insertion at both levels
and widened the regionizer capture window (section *Release 1.1*).
Release 1.0 is commit 6ac61b2 (its documents end at d081653), with runs
E11 to E13 and T25 to T27 and their ECO builds (`runs/signoff_1.rst`,
`runs/signoff_2.rst`). You rebuild it by checking that commit out and
running `make -j2 signoff THREADS=6`, as its release run did. At that
commit `make -j2` runs two sign-offs side by side, and at the default of
eight threads two engine sign-offs overran this machine's 48 GB in
release 1.1.

## Release 1.2

The register port's request level fell only once `csr_req` had been
sampled low after `csr_ack`, so a core reset during an access sent the
core back to idle while the level was still high, and the core ran the
access again. A read could then return zero or mixed bits, a command
left on the bus after `csr_ack` could be written, and a core that left
its reset before the port did executed whatever request the port's flops
held. The mended port lowers the request level when it takes the answer,
holds the command for a `csr_clk` cycle after the level falls, and the
core waits for three toggles of a `csr_clk` beat after its own reset
(the specification's section on the register port, and
`runs/register_port_1.rst`).

The bench sweeps a core reset over every `clk` cycle of a read of an
engine register (run `core_reset`) and of the release of a write with
another command left on the bus (run `registers`), and checks the
8-cycle `csr_ack` bound counted from the first edge after a reset. The
power-up case, a request in the port's flops that `csr_req` never made,
runs in a bench of its own (`make power-up`), because it sets the port's
flops from outside and the sign-off's bench may not reach inside the
design. On the RTL before the mend (commit 96a1689) all three fail; on
the mended RTL they pass, and `make power-up-fault` shows the power-up
bench failing on a broken copy of the port.

The neutral table bench (`make neutral-table`) puts a bin-edge neutral in
every slot, lane and entry of each engine's neutral table, over four
events. Its neutrals sit in clusters at the sector edges and at the η
boundaries between an odd bin and the even bin above it. Each has two
charged partners inside ΔR 0.4, one in its own bins and one across both
boundaries (a halo copy from the neighbouring sector), so inverting any
bit of a stored η or φ bin drops a pair from the neighbour test. The bench
confirms with the reference model that every neutral's weighted pT moves
when any one of those bits is inverted, programs a rising weight table,
and compares every output word with the model. It catches the
dispatcher's neutral-table mutant that the sign-off's draw leaves
surviving: `make neutral-table-fault` inverts bit 0 of the φ bin read
from slot 1, lane 1, entry 3 of engine 4 in a copy of the RTL, and the
bench fails on that neutral's word on `out4`. Like the power-up bench, it
is not a sign-off run, and it runs in `make checks` and in CI.

The top was rebuilt from synthesis on the mended RTL (32,508 cells
synthesized against 32,422), through the timing ECO (57 cells swapped to
SLVT); the engine was rebuilt unchanged.

| figure | release 1.1 (E14, T29) | release 1.2 (E16, T31) | aim |
|---|---|---|---|
| engine, setup at SS and hold at FF (sign-off) | +30.3 and +5.7 ps | +30.3 and +5.7 ps | slack ≥ 0 |
| top, setup at SS and hold at FF (sign-off) | +15.1 and +4.2 ps | +14.5 and +4.7 ps | slack ≥ 0, margin about 15 ps |
| top register mean at SS (flat timing) | 393.5 ps | 390.3 ps | at most about 350 ps |
| flat timing, setup at SS and hold at FF | +14.2 and +4.3 ps | +12.1 and +4.7 ps | slack ≥ 0 |
| capture flops, setup at SS and hold at FF (sign-off) | +37.9 and +17.2 ps | +26.7 and +25.4 ps | at least 15 ps |
| engine ECO, setup at SS and hold at FF (sign-off) | +27.08 and +5.75 ps | +27.08 and +5.75 ps (EK7) | slack ≥ 0 |
| top ECO, setup at SS and hold at FF (sign-off) | +11.1 and +4.5 ps | +5.3 and +5.1 ps (TK8) | slack ≥ 0 |
| kit-update ECO, changed cells | engine 0 of 81,013, top 1 of 63,294 | engine 0 of 81,013, top 0 of 62,918 | ≤ 8% |
| ECO chip, flat setup at SS and hold at FF | +10.6 and +4.6 ps | +4.4 and +5.1 ps | slack ≥ 0 |
| ECO chip, capture flops setup at SS and hold at FF (flat timing) | +38.0 and +18.3 ps | +26.0 and +27.2 ps | at least 15 ps |
| static IR drop summed over the levels (VSS, `make check-ir-sum`) | 2.06% | 2.07% | 3% |
| SLVT share, engine, top and chip (`make check-targets`) | 3.5%, 10.2%, 4.3% | 3.5%, 9.5%, 4.2% | ≤ 35% |
| mutants caught, engine and top (all, control) | 29 and 20, 29 and 20 | 29 and 20, 28 and 20 | 26 of 30, 14 of 20 |
| coverage of the top, lines and branches | 100% and 99.8% (release 1.0) | 99.4% and 98.7% | 90% |
| bench, RTL simulation of all runs (E16 sign-off) | not read | 83 s | 40 s advised |
| power in the workload, engine and top with the engines | 270 mW, 1.66 W | 271 mW, 1.66 W | none set |

Open in release 1.2, besides the kit-update ECO above:
- The top's mutant 30 survives the sign-off's bench: bit 0 of one
  neutral-table entry's phi bin inverted in engine 4
  (`rtl/puppi_dispatcher.sv:363`). It changes an output only for a pair
  inside the ΔR² cut whose bins the bit separates, in that entry, and no
  event of that bench has one. The neutral table bench catches the same
  change (`make neutral-table-fault`). Mutant 18 survives as in release
  1.1 (it changes no output, since every sector boundary is even). The bars pass (28 of 30, 20 of 20).
- The top's coverage leaves out the port's paths for a request that falls
  before its answer while the core is inside an access (a register port
  reset in a window of a few `clk` cycles), in `rtl/puppi_csr.sv`.
- The bench's twelve runs take 83 s of RTL simulation together (E16
  sign-off), against the sign-off command's advice of 40 s, because the
  two core reset sweeps take about 30 s. The sign-off's gate-level runs
  and mutants take longer for it (E16: 61 minutes in all, against 45
  for E14), and no check fails.
- The power-up bench sets one port state (a write to `DR2_MIN`, with
  `csr_req` sampled high and low) and is not a sign-off run; it runs in
  `make checks` and in CI.
- The workload's `cycles_per_event` is the median of the five intervals
  between last outputs. Their mean, printed beside it, reads 648.6 at the
  workload's seed on the mended RTL, because the input of the eighth
  event is held for 3 cycles (latency stays 702), and 647.2 to 648.6
  over seeds 1 to 22 (`runs/register_port_1.rst`).
- The top's register mean (390.3 ps at SS in flat timing) stays above
  the aim of about 350 ps, as in release 1.1, and its setup slack at SS
  (+14.5 ps at sign-off, on a path inside the ingress skid buffer of link
  2) is just under the specification's margin of about 15 ps.

## Targets and results of release 1.0

Sign-off figures are those of `signoff run` on each level's whole
configuration. "Flow" figures come from the flow's final report, which
extracts the layout as sign-off does.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 21 ps uncertainty | slack ≥ 0 | engine +14.6 ps, top +3.2 ps | E11, T25 sign-off |
| hold at SS, TT and FF, 8 ps uncertainty | slack ≥ 0 | engine +4.9 ps, top +2.0 ps | E11, T25 sign-off |
| regionizer input window (capture flops) | setup and hold ≥ 0 | +3.2 ps setup at SS, +6.3 ps hold at FF | T25 sign-off, `runs/top_capture_window_1.rst` |
| throughput | one event per 648 cycles | 648 | bench `workload`, `make check-targets` |
| latency, last input to last output | ≤ 720 cycles | 702 | bench `workload` |
| SLVT share | ≤ 35% of cells | engine 1.5%, top 6.0%, chip 2.0% | E11, T25, `make check-targets` |
| size | about 290,000 cells and 156 macros placed, an estimate in the requirements; the specification's size after trial synthesis (run E1): about 68,000 cells an engine and 30,000 at the top, 438,000 in all, inside the locked 88,000 an engine and 56,000 at the top | 446,459 cells (six engines of 68,995 and a top of 32,489) and 156 macros | E11, T25 sign-off size |
| engine outline | about 1:1.6 at 62% start | 194.184 × 122.040 µm (1.59), 62% start, 75.4% routed | E11 |
| top outline and channels | rectangle, channels ≤ 12 µm | 441.450 × 404.460 µm, channels 11.976 and 11.928 µm | T25 |
| layers | engine M1 to M6, top to M7, M8 and M9 power | engine signals M2 to M6, top M2 to M7 | E11, T25, `make check-floorplan-*` |
| static IR drop | 0.6% engine, 2.4% top, 3% summed | engine 0.40%, top 1.68%, summed 2.05% (VSS) | E11, T25 sign-off, `make check-ir-sum`, `runs/top_ir_1.rst` |
| DRC | no class beyond a stock block's | engine none, top none | E11, T25, EK2 and TK2 sign-off |
| flat timing of the routed chip | slack ≥ 0 in both modes at SS, TT, FF | setup +3.4 ps at SS, hold +2.0 ps at FF | E11 with T25, `make flat-timing-routed`, `runs/flat_timing_2.rst` |
| mutants | 26 of 30, 14 of 20 in control logic | engine 29 and 20, top 29 and 20 | E11, T25 sign-off |
| coverage, top | 90% of lines and branches | 100% and 99.8% | T25 sign-off |
| coverage | 90% of lines and branches | engine 100% and 99.6% | E11 sign-off |
| engine power in the workload | none set | 271 mW, of which 222 mW in the SRAMs | E11 sign-off |

The requirements give cell counts as estimates (44,000 an engine, 28,000
at the top), and the specification's section *Sizes and margins* corrects
the planned size after trial synthesis to about 68,000 an engine and 30,000
at the top: eight lanes an engine are kept because the throughput target
and the 156 macros need them, and the rest of the growth is registers
outside the lanes (10,159 of the engine's 21,729 flops).

### Kit-update ECO

| target | required | measured | run |
|---|---|---|---|
| banned cells left | none | none at either level | EK2, TK2, `make eco-changes-*` |
| changed standard cells | ≤ 8% | engine 0 of 85,927, top 7 of 62,169 (0.01%) | `make eco-changes-*` |
| outlines, pins, macros | unchanged | unchanged at both levels | `make eco-changes-*`, sign-off frozen at the top |
| setup at SS on the new RC | slack ≥ 0 | engine +12.95 ps, top +3.4 ps | EK2, TK2 sign-off |
| hold at FF on the new RC | slack ≥ 0 | engine +4.86 ps, top +2.2 ps | EK2, TK2 sign-off |
| flat timing of the ECO chip | slack ≥ 0 in both modes at SS, TT, FF | setup +2.4 ps at SS, hold +2.2 ps at FF | EK3 with TK3 and EK4 with TK4, `make flat-timing-eco`, `runs/flat_timing_3.rst` |
| regionizer input window of the ECO chip (capture flops) | setup and hold ≥ 0 | +2.5 ps setup at SS, +7.4 ps hold at FF (flat timing) | EK3 with TK3 and EK4 with TK4, `make flat-timing-eco` |

## Status of release 1.0

Closed in this release:
- One `make -j2 signoff` from an empty build folder builds both levels and
  the ECO, signs off all four configurations and runs the project's own
  checks, flat timing of the ECO chip included. `SIGNOFF_FLAGS=--record`
  records, and `SIGNOFF_RELEASE=--release` gives the frozen levels the
  release bars. `runs/signoff_1.rst` and `runs/signoff_2.rst` hold
  excerpts of the reports.
- Both levels are held at their freeze outlines (engine 194.184 × 122.040
  µm, top 441.450 × 404.460 µm) by `core_size`, and `make check-floorplan-*`
  fails any other die.
- The engine and the top sign off whole (runs E11 and T25, and E13 and
  T27 with `--release`), the register comparison with the RTL included, with no
  `[[retimed]]` entry.
- The top's static IR drop is 1.68% (2.4% allowed), and the summed drop
  2.05% (3% allowed). Run T24 read 17.95%, because the analysis drew each
  engine's current at the middle of its whole M6 stripes; the engine's
  abstract now gives its supply pins in pieces centred on its own straps
  (DR-22, `runs/top_ir_1.rst`).
- The flow extracts the cut layers at the kit's resistance, as sign-off
  does. The edge reset synchronizers are cleared from a core synchronizer
  fenced beside `rst_n`, so no recovery path from the port crosses the die
  (+227 ps at SS).
- Scan stitching puts the top's own segment of each chain after the
  engines, and equivalence and the RTL comparison pass at the top with
  nothing beyond `[[inserted]]` on the scan ports. Scan shift passes on the
  routed netlists of both levels.
- The GDS merge draws the layout-less macros' supply pins, which removed
  the top's M4.W.3 markers. Whole DRC passes at both levels and both ECO
  builds.
- Flat timing passes in both modes at SS, TT and FF on the frozen chip and
  on the ECO chip (the ECO engine inside the ECO top, on the updated
  extraction), against the top's own register mean as the port budgets
  count. Every session also gives the capture flops' slack
  (`runs/flat_timing_3.rst`).
- The kit-update ECO: `make kit`, `make eco`, the ECO sign-off
  configurations and `make eco-changes-*`, which also fails on a broken
  input. The engine needs no change and the top changes 7 cells.
- The top's ECO was signed off whole on the release run's build: 30
  checks pass, and only levels is open, because it reads the engine's ECO
  run (`runs/signoff_2.rst`). Both ECO configurations fail on nothing but
  the two listed rows.
- Mutant survivors: engine 4 is caught by a refill-pace check; engine 21
  and top 18 change no output (`x > 255` ignores bit 2, and every sector
  boundary 120·k is even), and the command's own proof of that timed out.
- The engine's picture shows its floorplan with every macro outlined and
  labelled, and only `tools/` names the tools (the reset run is
  `tools/reset_x.sh`).

Open:
- The kit-update ECO is not signed off. The engine's ECO layout is the
  frozen one byte for byte, and sign-off's frozen check refuses the frozen
  DEF as its own start and cannot read the frozen database, so its goal on
  the changed share has no figure (two `tool:` rows in `signoff/pending`,
  `runs/eco_1.rst`). `make eco-changes-engine` stands in and passes (0 of
  85,927 cells changed). The top's ECO is open only through the levels
  check that reads that run.
- In release 1.0 the regionizer capture window keeps only +3.2 ps of
  setup at SS and +6.3 ps of hold at FF (+2.5 ps and +7.4 ps on the ECO
  chip in flat timing), short of the 15 ps that the plan leaves the ECO
  (`runs/top_capture_window_1.rst`). Release 1.1 widens it (section
  *Release 1.1*).

RTL freeze is at commit c94f5a5. Two RTL changes came later, each for a
report: the lanes' shift fields are written by element, so that the
register comparison pairs them by name, and the reset distribution of
DR-20 in the review table.

## Release 1.1

Release 1.1 cuts the clock insertion at both levels to widen the
regionizer capture window (the specification's section *Clock plan of
release 1.1*, DR-23 to DR-29 in the review table). Its build is runs E14
and T28 of commit 6e87fe0 (`runs/clock_insertion_4.rst`), with the top's
timing ECO of commit bfa03c1 on T28's routed database as T29
(`runs/top_register_tree_1.rst`), and the kit-update ECO builds EK5 and
TK6. Each configuration was signed off alone on that build, and all four
again in the release run from an empty build folder (E15, T30, EK6 and
TK7, `runs/signoff_3.rst`).

| figure | release 1.0 (E13, T27) | release 1.1 (E14, T29) | aim |
|---|---|---|---|
| engine insertion, late SS, routed | 284.1 ps | 198.8 ps | about 230 ps |
| engine clock pins, late SS | 253.9 to 267.3 ps | 169.3 to 177.9 ps | within 5 ps |
| top register mean at SS (flat timing) | 544.7 ps | 393.5 ps | at most about 350 ps |
| capture flops, setup at SS (sign-off) | +3.2 ps | +37.9 ps | at least 15 ps |
| capture flops, hold at FF (sign-off) | +6.3 ps | +17.2 ps | at least 15 ps |
| engine, setup at SS and hold at FF (sign-off) | +14.6 and +4.9 ps | +30.3 and +5.7 ps | slack ≥ 0 |
| top, setup at SS and hold at FF (sign-off) | +3.2 and +2.0 ps | +15.1 and +4.2 ps | slack ≥ 0, margin about 15 ps |
| flat timing, setup at SS and hold at FF | +3.4 and +2.0 ps | +14.2 and +4.3 ps | slack ≥ 0 |
| engine ECO, setup at SS and hold at FF (sign-off) | +12.95 and +4.86 ps | +27.08 and +5.75 ps | slack ≥ 0 |
| top ECO, setup at SS and hold at FF (sign-off) | +3.4 and +2.2 ps | +11.1 and +4.5 ps | slack ≥ 0 |
| top ECO, capture flops setup at SS and hold at FF (sign-off) | not read | +38.3 and +18.2 ps | at least 15 ps |
| kit-update ECO, changed cells | engine 0, top 7 | engine 0 of 81,013, top 1 of 63,294 | ≤ 8% |
| ECO chip, flat setup at SS and hold at FF | +2.4 and +2.2 ps | +10.6 and +4.6 ps | slack ≥ 0 |
| ECO chip, capture flops setup at SS and hold at FF (flat timing) | +2.5 and +7.4 ps | +38.0 and +18.3 ps | at least 15 ps |
| static IR drop summed (VSS) | 2.05% | 2.06% | 3% |
| SLVT share, engine, top and chip | 1.5%, 6.0%, 2.0% | 3.5%, 10.2%, 4.3% | ≤ 35% |
| engine power in the workload | 271 mW | 270 mW | none set |

The engine's tree is built from SLVT buffers, and each row of macros has
a tree of its own from `clk` (`runs/clock_insertion_2.rst`). At the top a
placed SLVT trunk drives the six engine pins, the register tree is delayed
to the engines' registers, and the capture branch starts at `clk` ahead
of that delay (`runs/clock_insertion_3.rst`). The core reset's
distribution is rebuilt from chains of strong buffers
(`runs/clock_insertion_4.rst`). The top's timing ECO swaps the logic of
every path under the 15 ps setup margin to SLVT (17 cells in T29).

Open in release 1.1:
- The top's register mean (393.5 ps) stays above the aim of about 350 ps.
  Leaf clusters of 40 took it to 384.3 ps late at SS in the final report
  (against 421.1 ps), but the capture flops' hold at FF then fell to
  +7.0 ps in the flow, so T28's tree stands. A capture branch that scales
  like a shallower register tree was not tried. While the top keeps the
  plan's 20 ps lag behind the engines' registers (355.8 ps), no register
  tree takes the mean below about 375.8 ps, and five trunk trials at the
  tree stage gave at most 11 ps of the 26 ps more that the aim needs
  (`runs/top_register_mean_1.rst`). Trial L, leaf clusters of 64 with the
  tree's delay cell kept, routed to a mean of 362.2 ps with the capture
  flops at +26.7 ps of setup and +23.4 ps of hold in flat timing, but the
  top's registers then lead the engines' by 2.3 ps instead of lagging by
  20 ps, the chip's hold at FF falls to +2.9 ps, and L was not signed off
  (`runs/top_register_tree_2.rst`).
- The router writes the trunk's double width as taper, and the engine pins
  spread over 8.6 ps at SS, against the plan's 5 ps (DR-26).
- The paths still under 15 ps of setup in the flow start at the
  `outK_ready` inputs and pass hold buffers, which the swaps leave alone.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD,
Verilator, Yosys, KLayout and the four tools that `tools/README.rst` lists
with their versions and the steps they run. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: at both levels the function checks with coverage and mutants (`signoff run --only lock,design,bench,coverage,mutants`), the flow through routing and the timing ECO, early sign-off, floorplan and scan checks, and equivalence |
| `make engine`, `make top` | a level from synthesis to the routed layout and hand-off views (`make gds-engine`, `make gds-top` for the GDS) |
| `make kit`, `make eco` | the updated kit copy and the kit-update ECO of both frozen levels, with views and GDS |
| `make -j2 signoff` | every level and the ECO, `signoff run` on all four configurations one at a time while the flow builds beside them (`SIGNOFF_FLAGS=--record` to record, `SIGNOFF_RELEASE=--release` for the release bars at both frozen levels), then the project's own checks and flat timing of the ECO chip (`make flat-timing-eco`) |
| `make checks` | floorplan and scan targets, scan shift, targets, routed flat timing, the IR sum, the four-state reset run, the power-up bench and the neutral table bench |
| `make power-up` | the power-up bench: a request left in the register port's flops with the resets in both orders (`make power-up-fault` runs it on a broken copy of the port) |
| `make neutral-table` | the neutral table bench: bin-edge neutrals in every slot, lane and entry of each engine (`make neutral-table-fault` runs it on a copy with one stored φ bin bit inverted) |
| `make report-trunk` | the routed top's engine trunk stage by stage at SS, with net lengths and pin slews (`reports/trunk_stages.txt`, a report that judges nothing) |
| `make check-faults` | each of the project's own checks on a broken input, where it must fail |
| `make equivalence-engine`, `make equivalence-top` | the last netlist of a level against its RTL |
| `tests/run_bench.sh` | every bench run in the simulator, with a pass and fail count |

`build/` is a scratch folder. Every file in it is rebuilt from the
repository.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  the kit update and the derivation of sizes and margins.
- `doc/interface.rst`: ports, registers and protocols, enough to verify from.
- `doc/integration.rst`: views, pins, clocks, power and scan for whoever
  places the block in a chip.
- `doc/design_review.rst`: findings of the plan's review and their tests.
- `runs/README.rst`: the table of runs and a record of each that decided
  something.
- `tools/README.rst`: tool versions and which tool runs each step.
