# Allreduce engine

The two-tree allreduce engine of a 400G collective-offload NIC, in the ASAP7 kit at 1.06 GHz (943 ps). A message is
cut into 2 KiB chunks striped over two complementary binary trees. The engine adds its two children's chunks to the
host's chunk in the tree where it is interior, sends the sum to the parent, and forwards the parent's broadcast to
the children and to the host. Sums are element-wise FP32 or BF16, rounded to nearest even.

The top level `allreduce_engine` holds the port strips, receive dispatch, two chunk-slot tables, the tree issue
scheduler, transmit and host-write assembly and the AHB-Lite control registers. Eight hardened `reduction_slice`
partitions each hold 64 bits of every flit in four 256x64 SRAMs, with four dual-mode adders.

![Routed slice](runs/pictures/slice_routed.png)

## Status

This is the trial-netlist milestone: the whole design exists at full size, passes its own testbench, and both levels
are placed. Nothing is signed off yet. The figures below come from commit FIGURES_COMMIT and the runs named in
[runs/README.md](runs/README.md).

| target | limit | measured | run |
|---|---|---|---|
FIGURES_TABLE

## Closed and open

CLOSED_OPEN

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
`make slice-route`, `make slice-abstract`, `make engine-place`.
