# Allreduce engine

The two-tree allreduce engine of a 400G collective-offload NIC, in the ASAP7 kit at 1.06 GHz (943 ps). A message is
cut into 2 KiB chunks striped over two complementary binary trees. The engine adds its two children's chunks to the
host's chunk in the tree where it is interior, sends the sum to the parent, and forwards the parent's broadcast to
the children and to the host. Sums are element-wise FP32 or BF16, rounded to nearest even.

The top level `allreduce_engine` holds the port strips, receive dispatch, two chunk-slot tables, the tree issue
scheduler, transmit and host-write assembly and the AHB-Lite control registers. Eight hardened `reduction_slice`
partitions each hold 64 bits of every flit in four 256x64 SRAMs, with four dual-mode adders.

![Placed top level](runs/pictures/engine_placed.png)

The placed top of make signoff 3 (repaired RTL): eight slices in two mirrored rows about the spine, transport on the
west edge, DMA on the east.
The routed levels are in [runs/pictures/engine_routed.png](runs/pictures/engine_routed.png) (make signoff 3's top,
after the timing ECO, the slew stage and the gate threshold-voltage stage) and
[runs/pictures/slice_routed.png](runs/pictures/slice_routed.png).

## Status

Open: issue 24 (two faults of the top's RTL, and the layout and sign-off of the repaired top). Issue 25 (documents)
is done. Issues 8 and 9 (closure, and the late changes with release 1.0) have ended.

Issue 24. The top's RTL is repaired at 4144f60: each destination's kept grant has its own message number, and
`COUNT_DONE` counts modulo 65,536 ([runs/top_rtl_repair.rst](runs/top_rtl_repair.rst)). The new bench run
`reset_kept_grants`, `back_to_back` and the control bench's wrap check fail on the RTL before the repair and pass
on the repaired one, and `signoff run --only lock,design,bench,coverage,mutants` passes on it (29 of 30 and 19 of 20
mutants, the same two survivors). The Murphi and reference models hold the repaired rule (38bfd0b). The yield
revision's patch to `credit_counters` is rebased onto the repaired file.

The layout is a new run of the base top from the repaired RTL, by `make signoff SIGNOFF_FLAGS=--record` in this
checkout's empty build folder ("make signoff 3", [runs/make_signoff_3.rst](runs/make_signoff_3.rst)). The machine
is new and held no earlier build, so an ECO on the routed top would first have needed the old top rebuilt, which
takes as long as the new run. make signoff 3 has passed both slices, whose figures and record rows equal make
signoff 2's, and the slice checks, and has routed the new top with no violation (setup -72.8 ps at SS before the
timing ECO, as engine route 10's -71.8 ps).

The top's stages after routing, in the session of 2026-12-27 (evening):

- The timing ECO and the flow report read the SDC before the extraction, so the port budgets' reference register
  was chosen on latencies without wires, about 20 ps before the mean arrival. The ECO then saw input hold 20 ps
  worse and input setup 30 ps better than the extraction gives. They now read the extraction first (86b6d39); the
  ECO's input-hold cells went from 2,029 to 34.
- The timing ECO left setup at -19.1 ps at SS, all on clock-gating checks of the host buffer's entry gates, which
  its threshold-voltage round cannot reach. A new stage after the slew stage,
  `flow/engine/eco_gate_vt.tcl` (9ea5857), swaps the launching register and the gates to faster twins in place,
  with every wire kept. The flow's report on its result reads setup +5.7 ps at SS (TNS 0) and hold +1.0 ps at FF
  and +19.1 ps at SS.
- engine-base's sign-off on that result (phase 2, `--record`): `SIGNOFF FAIL engine-base (not signed off): 27
  passed; failed: clocks, electrical`. Setup (+5.7 ps) and hold (+1.0 ps) pass at every corner and mode, and so
  does every other check, DRC and LVS included, except slew: `electrical` fails on four data pins
  of one net at FF, up to 0.84 ps over the Liberty's 320 ps, and `clocks` on twelve clock pins at TT, up to
  0.59 ps over 60 ps, behind an event counter's clock gate. The slew stage judges slew at SS only, and the flow
  loads no TT corner. The gate stage now also swaps slew drivers (8e36092), and the slew stage splits a net with
  no setup room by a clone of its buffer driver (ceab0dc). Both stages ran again: no pin over a Liberty limit,
  setup +5.7 ps, hold +1.0 ps in the flow's report, and a check run (`--only electrical,clocks,slack`) passed
  all three (`SIGNOFF PARTIAL`, not a sign-off). A full sign-off on this result is next.
- The yield ECO stopped at its start on register names (FLW-0974): synthesis of the repaired RTL names the six
  9-bit `live` credit counters as three 18-bit rows, and that of the yield revision as six 9-bit rows. The ECO
  matches registers by name and needs a name map for such arrays.

So far **no top configuration is signed off for the repaired RTL**:
`engine-base`, `engine-qnan` and `engine-yield`, and every top figure below, come from the RTL before the repair
(838a76d and earlier). The slices' RTL is unchanged. The new run uses the same flow, so every ECO stage in the tree
still runs in it (the top's timing ECO and slew stage, the qnan slice ECO, the yield ECO and its swap stage); none
became unneeded. The gate threshold-voltage stage is new in it.

Issue 25 is done. The specification and the integration notes are corrected and completed (56c0707), and the top's
M7 strap counts in the integration notes' pin table were read on make signoff 3's floorplan (82b3948).

| configuration | verdict on the repaired RTL | last verdict, on the RTL before the repair |
|---|---|---|
| slice-base | `SIGNOFF PASS slice-base: 28 passed` (make signoff 3, `--record`, lock PASS), 29 under `--release` (make signoff 3's build) | `SIGNOFF PASS slice-base: 28 passed`, 29 under `--release` (make signoff 2) |
| slice-qnan | `SIGNOFF PASS slice-qnan: 28 passed` (make signoff 3, `--record`, lock PASS from the checkout) | `SIGNOFF PASS slice-qnan: 28 passed`, 29 under `--release` (make signoff 2) |
| engine-base | `SIGNOFF FAIL engine-base (not signed off): 27 passed; failed: clocks, electrical` (slew by under 1 ps; setup +5.7 ps, hold +1.0 ps; make signoff 3, gate stage of 9ea5857) | `SIGNOFF PASS engine-base: 29 passed` (slew sign-off, 83aa1f6), 30 under `--release` (57dc726) |
| engine-qnan | open: waits for engine-base | `SIGNOFF PASS engine-qnan: 28 passed` (57dc726), 29 under `--release` (a9234c5) |
| engine-yield | open: the yield ECO stops on register names (FLW-0974) | `SIGNOFF PASS engine-yield: 29 passed` (yield sign-off 3, c1d9a12), 30 under `--release` (c8a58b0) |

A configuration with an open item is not signed off. The figures below are those of the last full sign-off, on the
RTL before the repair; the top's are replaced as make signoff 3 gives them.

The figures name their run in [runs/README.md](runs/README.md).

| target | limit | measured | run |
|---|---|---|---|
| engine clock, setup at SS | 943 ps, slack >= 0 | slice +18.7 ps; top +8.5 ps (TNS 0), from -71.8 ps before the timing ECO | slice: make signoff 1; top: slew sign-off |
| hold, every corner | slack >= 0 | slice +1.9 ps at FF; top +2.2 ps at FF, +9.2 ps at TT and +19.3 ps at SS, both modes | make signoff 1; slew sign-off |
| clock slew at TT (ASAP7) | 60 ps | slice 47.3 ps; top 48.2 ps | make signoff 1; slew sign-off |
| port registers from mean arrival | 25 ps (plan), 47 ps (5%) | slice 34.5 ps, top 30.6 ps at SS (both over the plan's 25) | make signoff 1; slew sign-off |
| slew, capacitance | Liberty and SDC | both levels pass at every corner and mode (top: 454 pins over before the timing ECO, 18 after it, none after the slew stage) | make signoff 1; slew sign-off |
| pick loop | 80% of the period (754 ps) | 724.8 ps at SS, placed | engine place 2 |
| cycles per flit, workload | 2.25 | 2.19 (4,483 cycles for 2,048 flits) | bench `workload`; slew sign-off |
| slice utilization | 45%, within one point | 45.2% routed, passes the project's level check | make signoff 1 (level figures) |
| slice hold buffers | about 1,480 (plan) | 643 | slice route 8 |
| top hold cells | | 3,572 | flow report of the slew stage's result |
| die area | slice 14,400 um2, top 190,500 um2 | slice 13,799 um2 (164.9 x 83.7 um); top 183,848 um2 (736.1 x 249.8 um), 66.6% | make signoff 1; slew sign-off |
| top channels | 12 um | 11.49 um | level figures on the slew stage's result |
| SLVT share | 25% | slice 11.0%; top 10.9% | level figures on the slew stage's result |
| static IR drop | slice 1.0%, top 2.0% | slice 0.48%; top 1.95% at its 2,356 feed points (estimates: typical-only SRAM view) | make signoff 1; slew sign-off |
| power, workload | | slice 29.4 mW, whole engine 290 mW (estimates) | slew sign-off |
| router violations, DRC, LVS | 0, clean, clean | slice 0, pass, pass; top 0, pass, pass | make signoff 1; slew sign-off |
| flat timing, both levels | slack >= 0 | setup -1.9 ps at SS (TNS -21.0 ps) on three receive inputs at the top, open; across the slices +25.7 ps; hold +2.2 ps at FF, both modes | flat timing on the slew sign-off's extraction |
| scan flush, four-state reset | pass | pass on both levels (56 top chains, 4 slice chains) | slice: make signoff 1; top: on the slew stage's result |
| top's own cells | about 47,000 estimated from the breakdown by unit in `doc/plan.rst` (32,000 first planned), 48,000 by the size check | 47,191 synthesized with the kept read-index copies, 809 left under the check | engine route 3; slew sign-off |
| coverage (lines, branches) | 90% | slice 100%, 100%; top 100%, 99.42% | slice route 8; commit 40ac735 |
| mutants caught | 85%, 70% | top 29 of 30 and 19 of 20 (2 survivors, argued equivalent); slice passes | commit 40ac735; slice route 7 |

## Closed and open

Closed in earlier milestones: the specification and plan, the design review, the reference and protocol models, the
full RTL at `SLOTS_PER_TREE` = 16, the testbench with coverage and mutants in CI, both levels through GDS and
sign-off runs, the project's own checks with their checker tests, and RTL freeze (f4ee2a4).

Done in this milestone so far:

- The locked limits with the die-area goals are copied into `signoff/`.
- Flow stages are keyed to the content of their inputs (`flow/lib/stage_key.py`, [runs/stage_keys.rst](runs/stage_keys.rst)).
- Slice: chains reordered by clock arrival once the tree is built, the kit's delay cells freed and a 5 ps margin,
  which took the hold buffers from 4,636 to 652 by endpoint class, and a floorplan sized for 45% at the routed stage
  ([runs/slice_route_3.rst](runs/slice_route_3.rst)). The lane outputs' hold budget (46 ps) is derived in
  `doc/plan.rst` and stands in the slice SDC. Each Liberty view is written in a session of its own from an SDC
  without `set_driving_cell`.
- Slice: the scan enable's own cluster buffers after the tree, and `SIGNOFF PASS slice-base`
  ([runs/slice_route_4.rst](runs/slice_route_4.rst)).
- Top: the read index of the host-write FIFO kept once for each lane group (RTL change D1 in
  `doc/design_review.rst`), repair after global routing, the wire RC fitted on extraction
  ([runs/engine_rc_correlation.rst](runs/engine_rc_correlation.rst)), the global-route report fixed, the input lead
  removed and input hold met at the input registers ([runs/engine_route_3.rst](runs/engine_route_3.rst)).
- Top: the cause of the global-route overflow found by counting nets across cut lines (`scripts/cut_demand.tcl`):
  the FIFO's multiplexers had been pushed into the east strip, so all 4,096 entry outputs left the spine. Each bit's
  entries and multiplexer now form one block at the spine's east end, and the top routes with no overflow and no
  router violation ([runs/engine_route_4.rst](runs/engine_route_4.rst)). Its clocks pass sign-off.
- The ECO stage's loss in attempt 4 is explained ([runs/engine_eco_4.rst](runs/engine_eco_4.rst)). The stage sizes for
  setup, adds no wire buffers, reroutes only changed nets, splits the scan-enable nets into clusters and delays input
  misses at their registers. On engine route 9 it improved setup, hold and slew, so `make signoff` now runs it.
- The top's size broken down by unit in `doc/plan.rst`, with the corrected estimate.
- The two-round ECO (`flow/engine/eco_rounds.tcl`, `ENGINE_ECO_SCRIPT`): buffers every 150 um on long two-pin nets,
  larger drivers, setup sizing with the scan flops' larger drives, each round on its own extraction. It met setup and
  hold and cut the slew pins from 154 to 19, and showed that an extraction in the ECO's own session drops the
  router's patches ([runs/engine_eco_7.rst](runs/engine_eco_7.rst)).
- The project's checks on the present levels: scan flush and four-state reset pass on both, the level figures pass,
  and flat timing holds in both modes but misses setup by 24.8 ps on one slice input.
- A `make signoff` from a fresh clone rebuilt the slice to slice route 8's figures and `SIGNOFF PASS`
  ([runs/clean_build_1.rst](runs/clean_build_1.rst)).
- Ahead of the next milestone: the `qnan` and `yield` revisions exist as patches with directed tests that fail on the
  base and pass on the revision (`make eco-qnan-test`, `make eco-yield-test`), with their review rows Q1 and Y1. The
  qnan slice ECO puts its 12 new flops on existing clock leaves and scan chains, meets timing (+11.8 ps setup, +4.6 ps
  hold) and passes the scan flush ([runs/slice_qnan_eco.rst](runs/slice_qnan_eco.rst)). `make views` builds and
  checks the hand-off views of a revision, and `make signoff` now ends with it (`doc/integration.rst`).
  `flow/engine/eco_yield.tcl` has not finished its detailed routing.
- The top's grid for the feed points: M7 at the closest pitch for its widest strap, a placement rule for the NIC's
  straps, and M2 and M3 closed in the die margins beside the slices. Engine route 10 routes clean with sign-off's
  drop at 1.95% and 1.74% ([runs/engine_route_10.rst](runs/engine_route_10.rst)).
- The ECO on engine route 10 (attempts 9 and 10): scan-enable clusters only where a pin is over the target, a clock
  buffer on a port register more than 40 ps ahead of the mean, repeaters around a slice through the spine, and
  round 1 routed in full. Both rounds route clean; setup at SS -71.8 to -13.3 ps, slew pins 454 to 18, port skew
  48.7 to 30.5 ps, and the static drop passes with the ECO, so `engine:ir` left `signoff/pending`
  ([runs/engine_route_10.rst](runs/engine_route_10.rst)). `make signoff` runs this ECO.
- Engine route 11 on branch `route11`, judged at global routing: scan-enable clusters in the flow and the edge bands
  closed to M1-M6 ([runs/engine_route_11.rst](runs/engine_route_11.rst)).
- `make signoff-slice-qnan` signs off the qnan slice from the patched copy: `SIGNOFF PASS slice-qnan`, 29 checks,
  with its rows in `runs/signoff.csv` ([runs/slice_qnan_eco.rst](runs/slice_qnan_eco.rst)). `make signoff` now also
  runs slice-qnan and engine-qnan.

- On the new machine (clean build 2): CI passes from a fresh clone with an empty `HOME` in 20 min 13 s; the slice
  and the qnan slice are rebuilt and pass sign-off, `--release` included for the slice
  ([runs/clean_build_2.rst](runs/clean_build_2.rst)).
- The ECO's third round (`vt_round` and `vt_slew` in `flow/engine/eco_rounds.tcl`): setup by threshold-voltage
  swaps alone on round 2's extraction, a change of family undone and held for the next pass, swaps that make hold
  worse undone (FLW-0999), and the drivers of nets still over the slew target swapped to their SLVT twin of the
  same size. `make eco-vt-test` runs both on the routed slice and sees FLW-0999 undo an injected hold loss. ECO
  attempts 11 and 12, which led to it, are in [runs/engine_route_10.rst](runs/engine_route_10.rst).
- The revisions' sign-off from their patched copies: `--record` rows are merged back into the checkout's
  `runs/signoff.csv` (`scripts/merge_records.py`), and the lock-only run no longer fails a clone without the lock.
  `make signoff` now also runs the yield ECO, its sign-off and its checks; the yield ECO is a file target, and its
  steps up to detailed routing ran on clean build 2's top ([runs/engine_yield_eco.rst](runs/engine_yield_eco.rst)).

Done in the session of make signoff 1: make signoff runs in lanes; the timing ECO ran in full in one run and gave
attempt 13's figures; the slew stage written and its split checked on the database.

Done in the session of 2026-12-26 (afternoon):

- The DRT-1231 stop that turned every ECO on the top into a whole-design routing is explained and removed: an old
  wire cut at a global-routing cell line across a pin, with the pin's access point on the other side of the line
  (`flow/engine/pin_split.tcl`; [runs/engine_slew_eco.rst](runs/engine_slew_eco.rst)). The slew and yield ECOs
  remove such wires before routing and, on a stop, reroute only the named pins' nets.
- The slew stage (attempt 15) then routed incrementally and clean in 39 minutes with 71 other wires changed, and
  `engine-base` passed sign-off on its result with every check. `make signoff` runs it after the timing ECO, and
  `engine:electrical` left `signoff/pending`.
- The yield ECO routed for the first time (incrementally, clean), and its sign-off found it wrong
  ([runs/engine_yield_eco.rst](runs/engine_yield_eco.rst)).
- Flat timing's receive-input miss is explained: a different reference register for the port budgets in flat
  timing than in the top's sign-off, 9.3 ps later at SS.

Done in the session of 2026-12-26 (evening):

- The yield ECO decides by proof (`flow/engine/eco_formal.tcl`, ABC's `&cec` per pair of cut cones). The proof found
  181 changed endpoints where the random patterns had seen 74. Reuse and patches are proved, and endpoints that the
  patches leave wrong take their revision cones at the endpoint. Before placement the edited database is compared
  with the revision at all 17,659 endpoints that both have. New cells are placed by driver and load, then sized and
  buffered with the base held. A stage of in-place threshold-voltage swaps (`flow/engine/eco_yield_vt.tcl`) follows
  routing.
- The revision's low flag adds only the three low bits of the count and the grant. A SAT proof in
  `make eco-yield-test` shows it equal to the first form, so behaviour, model and directed cases are unchanged
  (review row Y1).
- The routed yield revision passes sign-off: `SIGNOFF PASS engine-yield: 29 passed` (yield sign-off 3). Its first
  full run had failed `levels` alone, until the revision had a slice run on its own RTL. It added 587 cells,
  removed 360 and moved 88 base cells (0.12%). `signoff/engine-yield.toml` has the 2% goal on
  moved cells.
- engine-yield's views pass `views-check` (b185974). Its scan flush passes on its final database (44,042 flops,
  56 chains). Its pick loop takes 748.7 ps at SS, within the plan's 754 ps (the base takes 726.1 ps). Under
  `--release` it gives `SIGNOFF PASS engine-yield: 30 passed` (c8a58b0).
- make signoff 2 from a clean clone, with the lock beside it: `SIGNOFF PASS slice-base: 28 passed` (lock PASS),
  with make signoff 1's figures.

Done in the session of 2026-12-27:

- make signoff 2 resumed at e811446: both slices pass sign-off and `--release` in the clean clone with make signoff
  1's figures, the slice checks pass, and the top's routing, timing ECO and slew stage give byte-identical files to
  the signed-off top's ([runs/make_signoff_2.rst](runs/make_signoff_2.rst)).
- Every sign-off run in `make signoff` takes one lock, so that two top sign-offs never share the machine's memory,
  and the chain is split into phase targets so that a stopped chain resumes at its next phase. The third phase now
  runs the project's checks and the views beside the revision tops' sign-offs.
- The sign-off command's corrected notes on timing views were read again: the slice's and the hand-off views are
  already written one corner a session (`flow/slice/abstract.tcl`, `views.mk`), and `signoff/pending` has no
  `tool:` row to try again.

Done in the session of 2026-12-27 (afternoon), for issues 24 and 25:

- The two faults of the top's RTL repaired, each with a test that fails before and passes after the repair, and the
  models brought up to date ([runs/top_rtl_repair.rst](runs/top_rtl_repair.rst)).
- The specification's and the integration notes' statements on status around resets, registers, credits, reset
  assertion and the DMA request corrected or completed.
- make signoff 3 from an empty build folder: both slices signed off again with make signoff 2's figures, the slice
  checks pass, and the new top routed with no violation; stopped in the timing ECO
  ([runs/make_signoff_3.rst](runs/make_signoff_3.rst)).

Open, each listed in `signoff/pending` where sign-off judges it:

- Issue 24's layout: make signoff 3, a new run of the whole chain on the repaired RTL, and with it the sign-off
  of the three tops, the yield ECO rebuilt on the new top, the project's checks and the views. No
  `make signoff` has yet run to its end in one go: the chain needs about 12 hours and is resumed across sessions
  from its keyed stages and phase targets. Left on the new top: a full sign-off of engine-base on the result of
  ceab0dc's slew stage and 8e36092's gate stage (in the build folder, copied to `build/engine/base`), then the
  qnan top, the yield ECO's name map for the `live` counters, the project's checks and the releases.
- Flat timing (`flat_timing`): setup -1.9 ps at SS on three receive inputs to their top registers with the base
  slices, a path that sign-off passes, and +1.7 ps and a pass with the qnan slices. The cause is the port
  budgets' reference: flat timing takes a slice register nearest the mean clock arrival, 9.3 ps later than the top
  register that the top's sign-off takes. Every path across a slice meets setup and hold.
- Views: the base and qnan views of the signed-off top and the yield views of the signed-off yield top pass
  `views-check`.
- Top: the port-register clock buffers that the ECO adds treat the symptom. The cause is that restitching ends each
  chain on its earliest leaf; the chain order is to be changed.
- Port registers up to 34.5 ps (slice) and 30.6 ps (top) from the mean arrival, inside sign-off's 47 ps but over the
  plan's 25 ps (not in `signoff/pending`, which holds sign-off's items).
- Two mutant survivors in the top that change nothing the specification defines, argued in `doc/verification.rst`.
- Slice inputs driven across the spine reach up to 0.52 ns of slew in the flow's extraction; sign-off sets no limit
  on the abstract's pins, so only flat timing, which reads both levels' wires, judges their effect.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (Verilator), written from `doc/interface.rst` |
| `model/` | Python reference model and the Murphi protocol models |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes, test plan |
| `flow/` | Tcl library, per-level setup, floorplan, grid, clock and constraint files, make fragments |
| `signoff/` | sign-off configuration per level and variant, the locked limits, open items in `pending` |
| `designs/` | the design description of each level for the sign-off |
| `scripts/` | the project's own checks |
| `tests/` | unit tests; `tests/cases/` holds inputs the project writes itself |
| `runs/` | run table, run records and layout pictures |

## Tools

Required: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest and numpy, and rumur for
`make model`. `.ci/run` installs what is missing.

## Commands

The test command, run by CI, is

    make ci

It runs the model's unit tests, the slice and control unit tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the slice flow through global placement with its floorplan and
constraint checks, synthesis of the top, and `signoff run --early` on both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on the slice and then on the
top, then builds and signs off the qnan slice and the top with the qnan slices from the patched copy
(`signoff-slice-qnan`, `signoff-engine-qnan`), the yield ECO and its sign-off (`eco-yield-engine`,
`eco-yield-signoff`), and runs the project's own checks (`scan-flush-*`, `reset-four-state-*`, `flat-timing`,
`flat-timing-qnan`, `level-figures`, `eco-yield-figures`) and the hand-off views (`views`). After the slice, it
runs in three phases of two lanes each, pinned so that 14 of the 15 cores work: the top's flow, timing ECO and
slew stage beside the qnan slice's sign-off and the slice checks; the top's sign-off beside the yield ECO; the qnan
and yield tops' sign-offs, one after the other, beside the project's checks on the tops and the views. Every
sign-off run takes one lock (`build/.signoff.lock`), so two never run at once: a top sign-off holds about 16 GB in
its main process, and one was killed for want of memory beside a slice sign-off. Each phase is a target of its own
(`signoff-phase-1` to `signoff-phase-3`, then `signoff-verdicts`), so a chain stopped after a phase resumes at the
next. A side lane writes `build/signoff-lane-N.log`. It takes hours and runs outside CI. The
checker tests of the own checks are `make scan-flush-test reset-four-state-test levels-test`; `make eco-vt-test`
tests the ECO's threshold-voltage round on the routed slice, `make engine-eco-slew-test` the slew stage's
check that no base cell moves, and `make engine-eco-gate-vt-test` the gate threshold-voltage stage's checks on an
injected move, change of family and removed wire. `make signoff SIGNOFF_FLAGS=--record` writes each configuration's figures to
`runs/signoff.csv`, and `make release` applies the release bars; the command takes the two flags only in separate
runs.

Other targets: `make model` (Murphi models and the model tests, outside CI), `make slice-place`, `make slice-cts`,
`make slice-route`, `make slice-final`, `make slice-abstract`, `make engine-place`, `make engine-cts`,
`make engine-route`, `make engine-final`, `make engine-eco` (the timing ECO; `ENGINE_ECO_SCRIPT=eco.tcl` for attempt
5's single round), `make engine-eco-slew` (the slew stage on the timing ECO's result; `make engine-eco-slew-place` splits and places
without routing), `make engine-eco-gate-vt` (the gate threshold-voltage stage on the slew stage's result, whose
result becomes `build/engine/base`), `make views`,
`make slice-picture`, `make engine-picture`.

### Rerunning the flow

Each stage target runs its stage only when the content of its inputs has changed: its hooks and the files they
source, the SDC, the config variables that the stage reads, the RTL, the slice's views, the upstream database and the
thread count. A fresh checkout over a cached `build/` reruns nothing, and an edited hook reruns the stage that uses
it. Each stage prints one line saying whether it ran or was skipped and which input changed. Results repeat exactly
only at one thread count, so keep `SLICE_THREADS` and `ENGINE_THREADS` fixed for a build folder. To force a stage,
delete its `results/.../keys/STAGE.json`. The timing ECO and the slew stage are keyed the same way; the yield ECO is a file target (by date), and the abstract, the pictures and sign-off are not keyed.
