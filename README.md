# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Top level after its clock tree](runs/rob_top_cts.png)

The top level after repair against its clock tree in run T5 (855.5 x 171.2 um, not yet routed): eight slices in
four mirrored pairs (white, with the M6 straps), the spine band between them with the station fences, and the west
and east regions at the ends. The routed slice is in runs/rob_slice_routed.png.

## Status

This is not signed off. The slice partition is routed, and its whole sign-off run ends SIGNOFF OPEN: setup, hold,
DRC, LVS, equivalence, gate simulation, mutants and coverage pass, while static IR drop (1.24% against the slice's
0.5% share) and 22 data-pin slews at SS stay listed in signoff/pending. The top level is scanned, repaired and has
its clock tree. Its global route first overflowed at the east end of pair 3. With the fixes that followed, a trial
routed it globally without overflow, then stopped in repair, so the top has no detailed route, GDS or sign-off run. The flat checks of the project ran once on the whole chip with the top's wires estimated (run F1).
Slice figures come from the layout built at commit 778c662 (run S3), top figures from commit 82e1271 (run T5), and
flat figures from the checks of commit e7e0ab9 (run F1).

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| Setup and hold closed flat at SS and FF, parasitics extracted at both levels | not measured on extracted top parasitics; before routing: setup -140.5 ps at SS (scan inputs, now untimed in the functional mode), hold -66.2 ps at SS and -37.7 ps at FF; slice alone: setup +0.26 ps at SS, hold +4.6 ps at FF | F1, S3 |
| Core clock insertion at most 595 ps | 543.2 to 642.8 ps at SS before routing; the end regions are late | F1 |
| Register clock insertion at most 714 ps | 637.2 ps at SS before routing | F1 |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | 99.5 ps at SS, 70.5 ps at FF before routing | F1 |
| One partition clock-latency budget, each instance within 15 ps | budget 192.8 ps at SS, 113.7 ps at FF; instances -9.0 to -9.4 ps at SS, -3.0 to -3.2 ps at FF before routing | S3, F1 |
| Hold buffers under 10% of cell area | 3.00% of the chip (slice 2.98%, top 3.09%) before the top is routed | F1 |
| SLVT at most 35% of cells | 16.93% of the chip (slice 17.45%, top 14.21%) before the top is routed | F1 |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice) | slice 1.24% on VDD, over its share; top not run | S3 |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` |
| Workload release rate at least 240 Gb/s | 248.7 Gb/s | bench `workload` |
| Peak release 100% of cycles | 100% | bench `peak` |

RTL freeze is declared. The RTL is that of commit 957a890, unchanged since, and from now on an RTL change needs a
reason from a report, a review or a failing test. Coverage has joined the continuous integration.

Closed: the specification, interface and integration documents, the design review table, the Python reference
model and the Murphi models of the tag and release protocol, the RTL of both levels (frozen), the self-checking
testbench (mutants and coverage pass at both levels), constraints by mode, the flow of the slice to GDS and views
with its sign-off run, the top's flow through scan, repair and clock tree, and the project's own flat checks
(timing, clock, cell shares, IR sum), each seen to fail on a bad input. Open: the slice's IR drop and slews, the
top's clock insertion in its end regions, its global route, detailed route, GDS and sign-off, flat timing on
extracted parasitics, the IR sum, and the scan shift simulation of the final top netlist (every chain of the
slice and of the flat top after its clock tree passes). signoff/pending lists each open item with its best figure.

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
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the slice through detailed placement with sign-off's early checks and the floorplan check, and the top's synthesis with its early checks |
| `make LEVEL=rob_slice all-stages` | the slice from synthesis to GDS, views and picture |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair grt route fill final gds`), reading the slice's views |
| `make signoff` | the whole sign-off run of each level, then the project's own checks |
| `make -j2 signoff-own` | the project's flat checks: timing, clock, cell shares and IR sum (see the flat checks guide in doc/) |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
