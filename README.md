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

## Status

This is the trial-netlist milestone: the whole design exists at full size, passes its own testbench, and both levels
are placed. Nothing is signed off yet. The figures below come from commit b644d8e (slice) and ce1bcf9 (top) and the runs named in
[runs/README.md](runs/README.md).

| target | limit | measured | run |
|---|---|---|---|
| engine clock, setup at SS | 943 ps, slack >= 0 | slice +19.2 ps routed; top -199.5 ps in func after global placement (open) | slice sign-off 1; engine trial |
| hold at FF | slack >= 0 | slice +9.6 ps routed; top not yet judged | slice sign-off 1 |
| clock slew at TT (ASAP7) | 60 ps | slice 87.2 ps on 11 of 3,684 clock pins (open) | slice sign-off 1 |
| port registers from mean arrival | 25 ps (plan), 30 ps (5%) | slice 16 ps | slice sign-off 1 |
| cycles per flit, workload | 2.25 | 2.19 (4,483 cycles for 2,048 flits) | bench `workload` |
| slice utilization | 45% | 44.5% placed, 49.3% after hold repair (open) | slice trial; slice route 2 |
| top channels | 12 um | 11.48 to 11.53 um | engine trial |
| SLVT share | 25% | slice 11.3% placed; top 4.0% placed | slice trial; engine trial |
| static IR drop, slice | 1.0% of the 3% | 0.88% (estimate: typical-only SRAM view, 2.5 mW a macro) | slice sign-off 1 |
| slice power, workload | | 29.5 mW (estimate, 22.2 mW of it in the SRAMs) | slice sign-off 1 |
| slice router DRC | 0 | 0 | slice sign-off 1 |
| top's own cells | 32,000 planned | 46,419 synthesized (open) | engine trial |
| all placed cells | about 224,000 | about 248,000 (8 x 24,317 routed slices + 53,619 placed top; the top is not yet through its clock tree) | slice route 2; engine trial |
| coverage (lines, branches) | 90% | 100%, 100% on the slice; the top passes the check | slice sign-off 1 |
| mutants caught | 85%, 70% | top 47 of 51 (3 survivors listed); slice 96.7%, 100% | mutant check; slice sign-off 1 |

## Closed and open

Closed in this milestone:

- Specification (`doc/interface.rst`, `doc/plan.rst`), the design review table with R1 to R14 and the cases C1 to C4
  of a second reading (`doc/design_review.rst`), integration notes and the test plan.
- Python reference model with bit-exact FP32 and BF16 sums, and the Murphi message and issue models (`make model`),
  whose findings changed the credit rule and the end of a message.
- The full RTL of both levels at `SLOTS_PER_TREE` = 16, the nearest setting to the planned total, since the slices
  carry most of the cells and do not depend on it.
- The top-level testbench, eleven runs, all passing on the RTL, with mutants in CI.
- The slice through clock tree, routing, GDS and abstract, and a whole sign-off run of it that fails only on clock
  slew.
- The top floorplanned and placed with the slice abstract.

Open, each listed in `signoff/pending`:

- Top timing after placement is -199.5 ps in func at SS, far from the milestone's -47 ps. The engine reset gating of
  `trn_rx_tready` travels 360 um from the synchronizer at the south middle, and `dma_rd_req_ready` and
  `dma_wr_tready` drive logic before any register.
- The top's own netlist is 46,419 cells against 32,000 planned.
- Slice clock slew at TT (87.2 ps on 11 pins) and slice utilization after hold repair (49.3%).
- Not yet written: the scan shift simulation through every chain, the four-state reset simulation and flat timing
  across the hierarchy. The top has no clock tree, routing or sign-off run yet.
- Mutant survivors in the top that no port-level test can see: a counter gate on the inverted clock (a count reaches
  the registers one `clk` cycle sooner), the interior parent's credit flag (a throughput loss from 4,408 to 4,550
  cycles, still under the goal) and a reset of a sum pipeline tag that the shortest legal reset flushes anyway. One
  survivor in the slice adder's normalization (`fp_add_lane.sv` line 212) has no test yet.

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

It runs the model's unit tests, the slice and control unit tests, `signoff run --only lock,design,bench,mutants` on
the top and `--only lock,design,bench` on the slice, the slice flow through global placement with its floorplan and
constraint checks, synthesis of the top, and `signoff run --early` on both levels.

Other targets: `make model` (Murphi models and the model tests, outside CI), `make slice-place`,
`make slice-cts`, `make slice-route`, `make slice-final`, `make slice-abstract`, `make engine-place`,
`make engine-picture`.
