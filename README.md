# Allreduce engine

The two-tree allreduce engine of a 400G collective-offload NIC, in the ASAP7 kit at 1.06 GHz (943 ps). A message is
cut into 2 KiB chunks striped over two complementary binary trees. The engine adds its two children's chunks to the
host's chunk in the tree where it is interior, sends the sum to the parent, and forwards the parent's broadcast to
the children and to the host. Sums are element-wise FP32 or BF16, rounded to nearest even.

The top level `allreduce_engine` holds the port strips, receive dispatch, two chunk-slot tables, the tree issue
scheduler, transmit and host-write assembly and the AHB-Lite control registers. Eight hardened `reduction_slice`
partitions each hold 64 bits of every flit in four 256x64 SRAMs, with four dual-mode adders.

![Placed top level](runs/pictures/engine_placed.png)

The placed top of make signoff 5 and 6 (RTL with all three repairs, 34f7e93; both placements are the same):
eight slices in two mirrored rows about the spine, transport on the west edge, DMA on the east.
The routed levels are in [runs/pictures/engine_routed.png](runs/pictures/engine_routed.png) (make signoff 6's top,
after the timing ECO, the slew stage, the gate threshold-voltage stage and the slice-output hold stage; not signed
off) and
[runs/pictures/slice_routed.png](runs/pictures/slice_routed.png).

## Status

Open: the layout and sign-off of the top on its repaired RTL (34f7e93). The top's RTL holds three repairs
([runs/top_rtl_repair.rst](runs/top_rtl_repair.rst)): each destination's kept grant has its own message number,
`COUNT_DONE` counts modulo 65,536 (4144f60), and the status crossing shows nothing from before a fabric reset in
`STATUS` or the counters and sets no `EVENTS.ABORTED` from it (7f38af0), while an event counted in the first cycles
after the release still sets its `EVENTS` bit, since the first capture after the release is the base of the
comparison (34f7e93). The bench runs `reset_kept_grants`, `back_to_back`, both sets of new rounds of `reset_fabric`
and the control bench's wrap check fail on the RTL before each repair and pass on 34f7e93, and sign-off's function
checks pass on it. The yield and qnan patches apply to the repaired files unchanged (none touches
`status_crossing.sv`).

The last signed-off top layout is make signoff 3's final base top (18387fb). It holds the kept-grant and
`COUNT_DONE` repairs but not the status crossing's; engine-base and engine-qnan are signed off on it, engine-yield
is not (table below). Make signoff 5's top on 34f7e93 (all three repairs) reached the end of phase 1 (setup +0.5 ps at SS and hold +0.2 ps at FF in the flow's report, one Liberty slew miss at its slew
stage's split buffer, 375.5 ps against 320 ps) and was never signed off; its build folder was lost with the
machine ([runs/make_signoff_5.rst](runs/make_signoff_5.rst)). Make signoff 6
([runs/make_signoff_6.rst](runs/make_signoff_6.rst)) runs the chain again on 34f7e93: the slice and the qnan slice
are signed off again with the same figures, the slice checks and the yield slice sign-off pass, and the top to
its timing ECO repeats make signoff 5 figure for figure (routed clean; setup -45.1 ps at SS and hold +0.2 ps at FF
after the timing ECO, from the flow's report). The slew stage now cuts a net's loads at their widest gap and puts
the new buffer between the driver and the far loads (38878eb), in place of the far loads' centre, which had left
that miss: make signoff 6's slew stage left no pin over a Liberty limit in its report, and its gate
threshold-voltage stage took setup to +0.5 ps at SS (TNS 0) with hold +0.2 ps at FF and no pin over a Liberty
limit (its report). The slice-output hold stage added nothing and rerouted 61 nets for pin access with 0
violations; its report reads setup +0.5 ps at SS (TNS 0), hold +0.2 ps at FF and no pin over a Liberty limit.
Phase 1 has ended there: this final base top on 34f7e93 (all three repairs) is the last finished top layout, in
the build folder only. Phases 2 and 3 (the three tops' sign-offs, the top's checks, the views and the yield
revision's layout) have not run on this top. None of the three tops is signed off on the RTL with all three repairs yet. No ECO script or patch
became unneeded; all of them run in `make signoff` at the commit that each row below names.

| configuration | make signoff 3 (RTL with the first two repairs) | make signoff 6 (all three repairs, 34f7e93) |
|---|---|---|
| slice-base | `SIGNOFF PASS slice-base: 28 passed` (`--record`, 38bfd0b), 29 under `--release` | `SIGNOFF PASS slice-base: 28 passed` (`--record`, records unchanged) |
| slice-qnan | `SIGNOFF PASS slice-qnan: 28 passed` (`--record`) | `SIGNOFF PASS slice-qnan: 28 passed` (`--record`, lock PASS from the checkout, records unchanged) |
| engine-base | `SIGNOFF PASS engine-base: 29 passed` on the final base top (`--record`, 18387fb) | phase 1 done: final base top at setup +0.5 ps at SS, hold +0.2 ps at FF, no pin over a Liberty limit (flow report); not signed off |
| engine-qnan | `SIGNOFF PASS engine-qnan: 28 passed` (`--record`, 17065ff), its bench in twelve runs | waits for the base top |
| engine-yield | not signed off: setup -13.9 ps at SS after the swap stage | waits for the base top; yield synthesis and yield slice sign-off (28 passed) done; the sizing stage (9215329) follows the swap stage |

A configuration with an open item is not signed off.

## Figures

The slice's figures are from its sign-off in make signoff 3 at 38bfd0b (equal to make signoff 1's, 2's and 4's).
The top's are from engine-base's sign-off at 18387fb on make signoff 3's final base top (the slice-output hold
stage's result), whose RTL holds the first two repairs but not the status crossing's, and the project's checks on
the same database, unless the row names another run. They stand until a top on 34f7e93 (make signoff 6) is signed off. The runs
are in [runs/README.md](runs/README.md).

| target | limit | measured | run |
|---|---|---|---|
| engine clock, setup at SS | 943 ps, slack >= 0 | slice +18.7 ps; top +6.1 ps (TNS 0), from -72.8 ps before the timing ECO | slice sign-off; engine-base sign-off |
| hold, every corner | slack >= 0 | slice +1.9 ps at FF; top +0.9 ps at FF, +8.5 ps at TT, +19.1 ps at SS, both modes | slice sign-off; engine-base sign-off |
| clock slew at TT (ASAP7) | 60 ps | slice 47.3 ps; top 51.9 ps | slice sign-off; engine-base sign-off |
| port registers from mean arrival | 25 ps (plan), 47.15 ps (sign-off) | slice 34.5 ps; top 39.7 ps at SS (both over the plan's 25) | slice sign-off; engine-base sign-off |
| slew, capacitance | Liberty and SDC | both levels pass at every corner and mode (top: worst data slew 308.8 ps at FF, limit 320) | slice sign-off; engine-base sign-off |
| pick loop | 80% of the period (754 ps, plan) | base 780.1 ps at SS, over the plan's budget (setup slack +69.6 ps); yield revision 741.0 ps after its swap stage's loop pass | `eco-yield-figures`' script on the gate stage's and the yield swap stage's results |
| cycles per flit, workload | 2.25 | 2.19 (4,483 cycles for 2,048 flits) | bench `workload` in engine-base sign-off |
| slice utilization | 45%, within one point | 45.2% routed | level figures at 18387fb |
| slice hold buffers | about 1,480 (plan) | 643 | slice route 8, rebuilt unchanged by make signoff 3 |
| top hold cells | | 3,293, and one buffer of the slice-output hold stage | flow reports of the gate and slice-output hold stages |
| die area | slice 14,400 um2, top 190,500 um2 | slice 13,799 um2 (164.9 x 83.7 um); top 183,848 um2 (736.1 x 249.8 um) | slice sign-off; engine-base sign-off |
| top channels | 12 um | 11.49 um | level figures at 18387fb |
| SLVT share | 25% | slice 11.0%; top 10.1% | level figures at 18387fb |
| static IR drop | slice 1.0%, top 2.0% | slice 0.48%; top 1.96% (VDD) and 1.74% (VSS) at its 2,356 feed points (estimates: typical-only SRAM view) | slice sign-off; engine-base sign-off |
| power, workload | | slice 29.4 mW, whole engine 290.3 mW (estimates) | engine-base sign-off |
| router violations, DRC, LVS | 0, clean, clean | slice 0, pass, pass; top 0, pass, pass | slice sign-off; engine-base sign-off |
| flat timing, both levels | slack >= 0 | base slices: setup +0.7 ps at SS (across the slices +4.4 ps), hold +0.9 ps at FF (across the slices +6.0 ps), both modes, pass; qnan slices: setup -1.6 ps on a receive input, open | `make flat-timing` and `make flat-timing-qnan` at 18387fb |
| scan flush, four-state reset | pass | pass on both levels (56 top chains, 44,063 flops; 4 slice chains) | top checks at 18387fb; slice checks of make signoff 3 |
| top's own cells | about 47,000 estimated from the breakdown by unit in `doc/plan.rst`, 48,000 by the size check | 47,160 synthesized; 62,837 placed; 226,733 in all levels (estimate 224,000) | engine-base sign-off; level figures at 18387fb |
| coverage (lines, branches) | 90% | slice 100%, 100%; top 100%, 99.42% | slice sign-off; engine-base sign-off |
| mutants caught | 85%, 70% | top 29 of 30 and 19 of 20 (2 survivors, argued equivalent); slice passes | engine-base sign-off; slice sign-off |

## Open items and known weaknesses

Each is listed in `signoff/pending` where sign-off or a project check judges it.

- **The top's sign-offs on the repaired RTL.** Make signoff 6 lays the top out again from the RTL with all three
  repairs (34f7e93); engine-base, engine-qnan and engine-yield are signed off on none of it yet, nor are the top's checks,
  the views, the yield scan flush and figures, and the `--release` runs of engine-base, engine-qnan, engine-yield
  and slice-qnan. On make signoff 3's top (RTL without the status repair), engine-base and engine-qnan passed, and
  engine-yield missed setup by 13.9 ps at SS after its swap stage, on the `live` credit counters' word 5 and the
  host buffer's entry gates, on paths whose cells were all SLVT already; the yield ECO's repair sizes on placement
  estimates, which read -153 ps where the routed result read -27.9 ps. The new sizing stage
  (`flow/engine/eco_yield_size.tcl`) sizes on the routed revision's extraction; in trials to placement on make
  signoff 3's yield top it took setup to -5.5 ps, and it has not yet run through routing. The yield ECO's
  router also changed wires of base nets (one host-buffer gate net grew from 26.3 to 29.8 fF), which the stage
  reroutes where a near-critical net grew.
- **Flat timing** (`flat_timing`): it passes on the final base top with the base slices. With the qnan slices it
  misses setup by 1.6 ps at SS (TNS -2.1 ps) on `trn_rx_tdata[357]` and by 0.5 ps on `trn_tx_credit_message[0]`,
  to their input registers, paths that sign-off passes. Flat timing counts the inputs' budgets from the register
  nearest the mean clock arrival over the slices' registers too, where the top's sign-off and the hand-off SDC take
  a top register (read on the previous top). It has not run on the yield top, which is not final.
- **The Liberty views carry the late derate.** Each view holds one table per arc, written with the SDC's late
  derate of 1.05, so a level above that applies its early derate reads a block output's hold about 5% of the arc
  (about 10 ps) better than the block's cells give. The top keeps 15 ps of hold on every slice output for this
  (`flow/engine/eco_slice_hold.tcl`) and flat timing judges it. Writing the views without the derates would
  remove the cause, but the top reads the slice's views from synthesis on, so every top stage would run again. The
  hand-off views of the engine are written the same way, as `doc/integration.rst` states.
- **Port registers** up to 34.5 ps (slice) and 40.0 ps (top) from the mean clock arrival, inside sign-off's 47.15 ps
  but over the plan's 25 ps. The timing ECO's port-register clock buffers, which treat the symptom, delayed none on
  this top; the cause, that restitching ends each chain on its earliest leaf, is not changed.
- **Two mutant survivors** in the top (10 and 98) that change nothing the specification defines, argued in
  `doc/verification.rst`.
- **Slice inputs** driven across the spine reach up to 0.60 ns of slew in the flow's extraction (595 ps at
  `u_slice_7/bank_write_dma[0]` on make signoff 6's timing ECO result); sign-off sets no limit on the abstract's
  pins, so only flat timing, which reads both levels' wires, judges their effect. The slew stage splits only nets of
  eight loads or more, and leaves 28 such nets of three or four slice pins over its 310 ps target.
- **The flow's own mode** (`scan_en` free) reads -885 ps on a path from `scan_en` to an `fclk` clock gate's SE
  pin in the ECO stages' logs. Sign-off's modes hold `scan_en` constant, so the path is not timed there.
- **The revision targets are file targets by date.** In a fresh clone over a cached build folder every one of
  them looks out of date; `scripts/restore_mtimes.sh` sets the tracked files' times to their last commits first.
- **The timing ECO is one stage.** Its three rounds write one key at the end, so a stop within them runs all three
  again (about 3.5 hours on make signoff 4's top) unless the run is resumed by hand from the database saved after
  round 1 or 2 (`ENGINE_ECO_RESUME` names the folder, `ENGINE_ECO_RESUME_ROUND` the round). The resume after round
  1, which first routes globally again as round 1 did, has not run yet.
- **A slew miss from the slew stage on make signoff 5's top.** Its split buffer `eco_slew_buffer_1` stood at the
  centre of the loads it took, about 180 um from the net's driver, and its input read 375.5 ps against the
  Liberty's 320 ps in the gate stage's report. The stage now cuts a net's loads at their widest gap between the
  first and last quarter and puts the new cell on the line from the driver to the far loads, where the larger of
  the two nets' half-perimeters is least (`flow/engine/slew_split.tcl`, tested by `tests/slew_split/run.sh` on
  that net's pins). On make signoff 6's top the stage's report lists no pin over a Liberty slew, capacitance or
  fanout limit at any corner (setup -45.6 ps at SS, which the gate stage after it answers).
- **The timing ECO's enable splitting** (`split_gate_enables`) runs after its setup sizing, which works on the
  wire estimate, so it finds no clock gate with a miss (0 nets in both rounds of make signoff 5), while the routed
  result misses by 45.1 ps on the host buffer's cloned entry gates, whose enable wires carry 53 ps and 160 ps of
  slew.
- **`scripts/run_bench.sh`** runs eleven of the bench's twelve runs when called without names (`reset_kept_grants`
  is missing from its list); sign-off's bench check runs all twelve.
- **The base top's pick loop** takes 780.1 ps at SS on the new top, over the plan's budget of 754 ps (80% of the
  period), with +69.6 ps of setup slack; it took 726.1 ps on the top before the repair. The yield revision's swap
  stage brings its own loop to 741.0 ps. The budget is the plan's, to leave room for the yield rule, and no stage
  of the base works to it.

## Closed

Closed in earlier milestones: the specification and plan, the design review, the reference and protocol models, the
full RTL at `SLOTS_PER_TREE` = 16, the testbench with coverage and mutants in CI, both levels through GDS and
sign-off runs, the project's own checks with their checker tests, RTL freeze (f4ee2a4), the qnan and yield
revisions with their directed tests and ECOs, their sign-offs and releases on the RTL before the repair of the
kept grants and of `COUNT_DONE`, and the hand-off views. The documents on status around resets, register and
credit details, reset assertion and the top's M7 straps are corrected and completed (56c0707, 82b3948), and the
reset paragraph on grants offered before `trn_rx_tready` rises says which are lost (4bd4782).

The flow's chain, as `make signoff` runs it, each stage with its run record:

- Slice: synthesis to GDS with chains reordered by clock arrival, the kit's delay cells freed and a 5 ps margin
  ([runs/slice_route_3.rst](runs/slice_route_3.rst)), the scan enable's cluster buffers
  ([runs/slice_route_4.rst](runs/slice_route_4.rst)), views one corner a session without `set_driving_cell`.
- Top: floorplan, grid for the feed points, port registers and the host-write FIFO's blocks at the spine's east
  end ([runs/engine_route_4.rst](runs/engine_route_4.rst), [runs/engine_route_10.rst](runs/engine_route_10.rst)),
  repair after global routing with the wire RC fitted on extraction
  ([runs/engine_rc_correlation.rst](runs/engine_rc_correlation.rst)).
- Top ECO stages on the routed database: the timing ECO in three rounds (`flow/engine/eco_rounds.tcl`,
  [runs/engine_eco_7.rst](runs/engine_eco_7.rst), [runs/clean_build_2.rst](runs/clean_build_2.rst)), the slew
  stage (`flow/engine/eco_slew.tcl`, [runs/engine_slew_eco.rst](runs/engine_slew_eco.rst)), the gate
  threshold-voltage stage and the slice-output hold stage ([runs/make_signoff_3.rst](runs/make_signoff_3.rst)).
  Each reads the extraction before the SDC, moves no base cell it does not own and is seen to fail its own checks
  on injected faults.
- Revisions: the qnan slice ECO ([runs/slice_qnan_eco.rst](runs/slice_qnan_eco.rst)), the qnan top as the base
  top with the qnan slices, and the yield ECO by proof with its name map for register arrays and its swap stage
  ([runs/engine_yield_eco.rst](runs/engine_yield_eco.rst), [runs/make_signoff_3.rst](runs/make_signoff_3.rst)).
- Stages are keyed to the content of their inputs (`flow/lib/stage_key.py`,
  [runs/stage_keys.rst](runs/stage_keys.rst)); the revision targets are file targets by date.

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
runs in three phases of two lanes each, pinned so that 14 of the 15 cores work: the top's flow, timing ECO,
slew, gate and slice-output hold stages beside the qnan slice's sign-off and the slice checks; the top's sign-off beside the yield ECO; the qnan
and yield tops' sign-offs, one after the other, beside the project's checks on the tops and the views. Every
sign-off run takes one lock (`build/.signoff.lock`), so two never run at once: a top sign-off holds about 16 GB in
its main process, and one was killed for want of memory beside a slice sign-off. Each phase is a target of its own
(`signoff-phase-1` to `signoff-phase-3`, then `signoff-verdicts`), so a chain stopped after a phase resumes at the
next. A side lane writes `build/signoff-lane-N.log`. It takes hours and runs outside CI. The
checker tests of the own checks are `make scan-flush-test reset-four-state-test levels-test`; `make eco-vt-test`
tests the ECO's threshold-voltage round on the routed slice, `make engine-eco-slew-test` the slew stage's
check that no base cell moves, and `make engine-eco-gate-vt-test` the gate threshold-voltage stage's checks on an
injected move, change of family and removed wire, and `make engine-eco-slice-hold-test` the slice-output hold
stage's check that no base cell moves. `make signoff SIGNOFF_FLAGS=--record` writes each configuration's figures to
`runs/signoff.csv`, and `make release` applies the release bars; the command takes the two flags only in separate
runs.

Other targets: `make model` (Murphi models and the model tests, outside CI), `make slice-place`, `make slice-cts`,
`make slice-route`, `make slice-final`, `make slice-abstract`, `make engine-place`, `make engine-cts`,
`make engine-route`, `make engine-final`, `make engine-eco` (the timing ECO; `ENGINE_ECO_SCRIPT=eco.tcl` for attempt
5's single round), `make engine-eco-slew` (the slew stage on the timing ECO's result; `make engine-eco-slew-place` splits and places
without routing), `make engine-eco-gate-vt` (the gate threshold-voltage stage on the slew stage's result),
`make engine-eco-slice-hold` (the slice-output hold stage on the gate stage's result, whose result becomes
`build/engine/base`), `make eco-yield-size-trial` (the yield sizing stage to its placement, nothing written),
`make eco-yield-size-test` (its check that no unsized cell moves, with one moved on purpose: not yet run),
`make eco-yield-signoff-slice` (the yield slice sign-off alone, reused by `YIELD_SIGNOFF_SLICE=0`), `make views`,
`make slice-picture`, `make engine-picture`.

### Rerunning the flow

Each stage target runs its stage only when the content of its inputs has changed: its hooks and the files they
source, the SDC, the config variables that the stage reads, the RTL, the slice's views, the upstream database and the
thread count. A fresh checkout over a cached `build/` reruns nothing, and an edited hook reruns the stage that uses
it. Each stage prints one line saying whether it ran or was skipped and which input changed. Results repeat exactly
only at one thread count, so keep `SLICE_THREADS` and `ENGINE_THREADS` fixed for a build folder. To force a stage,
delete its `results/.../keys/STAGE.json`. The timing ECO, the slew, gate and slice-output hold stages are keyed the same way; the revision targets (the
qnan slice ECO, the yield ECO and its stages, the patched copies) are file targets by date, and the abstract, the
pictures and sign-off are not keyed. In a fresh clone over a cached build folder, run `scripts/restore_mtimes.sh`
first, so that the date-based targets see the files' commit times.
