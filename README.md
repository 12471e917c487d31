# Allreduce engine

The two-tree allreduce engine of a 400G collective-offload NIC, in the ASAP7 kit at 1.06 GHz (943 ps). A message is
cut into 2 KiB chunks striped over two complementary binary trees. The engine adds its two children's chunks to the
host's chunk in the tree where it is interior, sends the sum to the parent, and forwards the parent's broadcast to
the children and to the host. Sums are element-wise FP32 or BF16, rounded to nearest even.

The top level `allreduce_engine` holds the port strips, receive dispatch, two chunk-slot tables, the tree issue
scheduler, transmit and host-write assembly and the AHB-Lite control registers. Eight hardened `reduction_slice`
partitions each hold 64 bits of every flit in four 256x64 SRAMs, with four dual-mode adders.

![Placed top level](runs/pictures/engine_placed.png)

The placed top: eight slices in two mirrored rows about the spine, transport on the west edge, DMA on the east.
The routed levels are in [runs/pictures/engine_routed.png](runs/pictures/engine_routed.png) and
[runs/pictures/slice_routed.png](runs/pictures/slice_routed.png).

## Status

The trial-netlist milestone is done: the whole design exists at full size, passes its own testbench, and both levels
are placed within about 5% of the period. The first full pass has taken both levels to GDS. The slice is signed off
(`SIGNOFF PASS slice-base`). The top is routed with no router violation and has had a whole sign-off run, which
fails on its clock tree and what follows from it (slack, clocks, electrical), on unlisted structure items and on
the missing record row; its other 25 checks pass, DRC and LVS among them. RTL
freeze is not declared. The figures below name their run in [runs/README.md](runs/README.md); the slice's come from
commit b3a5742, the top's from commits 5799538 to 1bbd36e.

| target | limit | measured | run |
|---|---|---|---|
| engine clock, setup at SS | 943 ps, slack >= 0 | slice +19.3 ps routed; top -3.9 ps placed with ideal clocks, -386.6 ps routed (open) | slice sign-off 2; engine place 2; engine route 1 |
| hold, every corner | slack >= 0 | slice +7.3 ps at FF; top -326.0 ps at SS routed, after a capped repair (open) | slice sign-off 2; engine route 1 |
| clock slew at TT (ASAP7) | 60 ps | slice 45.1 ps; top 261.9 ps on 92 pins (open) | slice sign-off 2; engine route 1 |
| port registers from mean arrival | 25 ps (plan), 47 ps (5%) | slice 18 ps; top 283.6 ps at SS (open) | slice sign-off 2; engine route 1 |
| pick loop | 80% of the period (754 ps) | 724.8 ps at SS, placed | engine place 2 |
| cycles per flit, workload | 2.25 | 2.19 (4,483 cycles for 2,048 flits) | bench `workload` |
| slice utilization | 45% | 44.5% placed, 49.2% routed (open) | slice trial; slice sign-off 2 |
| top channels | 12 um | 11.48 to 11.53 um | engine route 1 |
| SLVT share | 25% | slice 9.4%, top 5.1%, routed | slice sign-off 2; engine route 1 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.88%, top 1.67% (estimates: typical-only SRAM view, 2.5 mW a macro) | slice sign-off 2; engine route 1 |
| power, workload | | slice 29.4 mW, whole engine 287 mW (estimates) | slice sign-off 2; engine route 1 |
| router violations, DRC, LVS | 0, clean, clean | 0, pass, pass at both levels | slice sign-off 2; engine route 1 |
| flat timing, both levels | slack >= 0 | setup -386.6 ps, hold -356.4 ps at SS (open) | engine route 1 |
| scan flush, four-state reset | pass | both pass on both levels' final netlists (56 chains at the top) | engine route 1 |
| top's own cells | 32,000 planned, 48,000 by the size check | 46,584 synthesized (open against the plan) | engine place 2 |
| all placed cells | about 224,000 | 257,842 (8 x 24,255 slices + 63,802 top, routed) | engine route 1 |
| coverage (lines, branches) | 90% | slice 100%, 100%; the top passes the check | slice sign-off 2; CI |
| mutants caught | 85%, 70% | top 29 of 30 and 19 of 20 (2 survivors, argued equivalent); slice 100%, 100% | mutant check at e4e6d43; slice sign-off 2 |

## Closed and open

Closed in the trial-netlist milestone:

- Specification (`doc/interface.rst`, `doc/plan.rst`), the design review table with R1 to R14 and the cases C1 to C4
  of a second reading (`doc/design_review.rst`), integration notes and the test plan.
- Python reference model with bit-exact FP32 and BF16 sums, and the Murphi message and issue models (`make model`).
- The full RTL of both levels at `SLOTS_PER_TREE` = 16, the nearest setting to the planned total. Each port strip has
  its own reset synchronizer for the handshake gating, and the DMA readies steer only their port registers.
- The top-level testbench, eleven runs, all passing on the RTL, with coverage and mutants in CI.
- Both levels placed within 5% of the period: the slice at +57.8 ps, the top at -3.9 ps, with the pick loop at
  725 ps.

Done so far in the first full pass:

- Both levels through clock tree, routing and GDS, and the slice's abstract with one Liberty view per corner.
- A whole sign-off run of each level: the slice passes, the top's misses stand in `signoff/pending` with figures.
- The scan flush and four-state reset simulations, flat timing across the levels and the all-level figures, each
  with its checker test. The scan flush and reset simulations pass on both levels' final netlists.
- Coverage in CI, and `make signoff`, which runs every level and check.

Open, each listed in `signoff/pending`:

- The top's clock tree. The stock tree builder inserts about 680 ps at SS, spreads the top's flops over 160 ps and
  clocks some west port registers 284 ps after the mean. It gives the routed top's setup of -386.6 ps, hold of
  -326.0 ps, port skew and clock slew faults. Repair after the capped hold repair left 553 nets with slow slew. The
  plan's trunk along the spine is the next step ([runs/engine_clock_tree.rst](runs/engine_clock_tree.rst),
  [runs/engine_route_1.rst](runs/engine_route_1.rst)).
- Constant outputs and unread inputs of the AHB port, which are true of the design and not yet listed.
- RTL freeze is not declared, since the top's tree may still call for RTL changes (clock gates per column).
- The top's own netlist is 46,584 cells against 32,000 planned.
- Slice utilization after hold repair (49.2% against 45%) and its 4,636 hold buffers against the plan's 1,480.
- Two mutant survivors in the top that change nothing the specification defines, argued in
  `doc/verification.rst`: a counter gate on the inverted clock (a count lands half a cycle sooner) and a sum pipeline
  tag without reset, which the shortest legal reset clears anyway. The parent credit flag survivor is now caught by
  `starve`.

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
top, and the project's own checks (`scan-flush-*`, `reset-four-state-*`, `flat-timing`, `level-figures`). It takes
hours and runs outside CI. The checker tests of the own checks are `make scan-flush-test reset-four-state-test
levels-test`.

Other targets: `make model` (Murphi models and the model tests, outside CI), `make slice-place`, `make slice-cts`,
`make slice-route`, `make slice-final`, `make slice-abstract`, `make engine-place`, `make engine-cts`,
`make engine-route`, `make engine-final`, `make slice-picture`, `make engine-picture`. The flow's stages follow
OpenROAD-flow-scripts, which redoes a stage when its inputs are newer than its results.
