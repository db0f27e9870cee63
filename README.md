# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Placed top level](runs/rob_top_placed.png)

The top level as placed in run T4 (855.5 x 171.2 um, not yet routed): eight slices in four mirrored pairs, the
spine band between them with the station fences, and the west and east regions at the ends. The routed slice is
in runs/rob_slice_routed.png.

## Status

This is not signed off. The slice partition is routed, and its whole sign-off run ends SIGNOFF OPEN: setup, hold,
DRC, LVS, equivalence, gate simulation, mutants and coverage pass, while static IR drop (1.24% against the slice's
0.5% share) and 22 data-pin slews at SS stay listed in signoff/pending. The top level is floorplanned with its
grid and clock trunk and is legally placed, but far from timing, with no clock tree, routing or sign-off yet, so
the flat targets below are not measured. Slice figures come from the layout built at commit 778c662 (runs S3),
top figures from commit ee7b5df (run T4).

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| Setup and hold closed flat at SS and FF, parasitics extracted at both levels | not measured flat (top not routed); slice alone: setup +0.26 ps at SS, hold +4.6 ps at FF | S3 |
| Core clock insertion at most 595 ps | not measured flat; slice 192.8 ps at SS, top trunk estimated at 326 to 380 ps to its taps | S3, T4 |
| Register clock insertion at most 714 ps | not measured | none |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | not measured flat; slice alone 25.8 ps | S3 |
| One partition clock-latency budget, each instance within 15 ps | budget 192.8 ps at SS, 113.7 ps at FF; flat not measured | S3 |
| Hold buffers under 10% of cell area | slice 2.98%; top not measured | S3 |
| SLVT at most 35% of cells | slice 17.4% (7,254 of 41,575 cells in the final netlist); top 13.7% at synthesis | S3 |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice) | slice 1.24% on VDD, over its share; top not run | S3 |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` |
| Workload release rate at least 240 Gb/s | 248.7 Gb/s | bench `workload` |
| Peak release 100% of cycles | 100% | bench `peak` |

Closed: the specification, interface and integration documents, the design review table, the Python reference
model and the Murphi models of the tag and release protocol, the RTL of both levels, the self-checking testbench
(12 runs, mutants and coverage pass at both levels), constraints by mode, and the flow of the slice to GDS and
views, with its sign-off run. Open: the slice's IR drop and slews, the top level's timing closure, clock tree and
routing, sign-off of the top, flat timing across the eight instances, insertion delay and skew flat, the IR sum,
the scan shift simulation, and RTL freeze. signoff/pending lists each open item with its best figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `doc/` | specification, interface, integration notes, models, design review (reStructuredText) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level, and SDC by mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the `*.limits.toml` files are the specification's |
| `scripts/`, `tests/` | the project's own checks (latency, four-state, floorplan) |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, jq, GNU make, and the `signoff` command, which is the project's sign-off. `make model` also needs rumur and
a C compiler. The ASAP7 views are read from `$FLOW_HOME/platforms/asap7` at run time.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, mutants) at both levels, the slice through detailed placement with sign-off's early checks and the floorplan check, and the top's synthesis with its early checks |
| `make LEVEL=rob_slice all-stages` | the slice from synthesis to GDS, views and picture |
| `make LEVEL=rob_top synth` | the top's synthesis with the slices as black boxes |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
