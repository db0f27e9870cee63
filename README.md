# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Top level, routed](runs/rob_top_routed.png)

The routed top level of run T6 (849.1 x 197.1 um): eight slices in four mirrored pairs (white, with the M6 straps),
the spine band between them with the station fences, and the west and east regions at the ends. The routed slice
(181.9 x 62.1 um) is in runs/rob_slice_routed.png.

## Status

This is not signed off. Both levels are routed and have a GDS and a whole sign-off run. Slice figures come from the
layout built at commit 1cc3a65 (run S4) and its sign-off run, top figures from the layout built from commit e3e9d84
on, its last stages at bc2259f (run T6), and its sign-off run, and flat figures from the project's checks on both
(run F2).

The slice's sign-off ends SIGNOFF OPEN: 25 checks pass, among them setup (+9.9 ps at SS), hold (+11.2 ps at FF),
static IR drop (0.30%), DRC, LVS, equivalence, gate simulation, mutants and coverage. Slews open it: 217 data pins
over 320 ps and 2 clock pins over 60 ps, all on 15 nets that detailed routing took round on M3 and M4. Two trials of
a routed ECO mended most of them but cost hold or changed the slice's abstract, so they are not in the flow (see
runs/slice_grid.rst).

The top's sign-off ends SIGNOFF FAIL after 126 minutes: 23 checks pass, among them design, structure,
equivalence, bench, coverage, mutants, gate simulation, placement, grid, macros, crossings, LVS, routing, power,
exceptions, constraints and corners. It fails on:

- slack: functional setup -17.1 ps at SS on 31 endpoints in the west region (``u_ar_arb``, ``u_drr``), whose
  worst is an 844 ps path through ten cells of ``u_ar_arb``; functional hold -4.2 ps at FF on one path
  in the release FIFO; shift hold -99.6 ps at SS on 62 paths from the register interface's inputs into the
  ``reg_clk`` registers;
- electrical: 19 pins over the 320 ps slew limit at SS, worst 973 ps at ``u_rel_fifo/_11280_/C2``, and 144 ports
  that meet logic with no buffer between;
- clocks: 16 clock pins of the release FIFO at up to 73.4 ps against 60 ps at TT;
- drc (340 of 1,700 windows): 472 markers of M4.W.3 in the top's own shapes at y = 192.95 um over slice 1, and 6
  of M6.W.3 and M7.W.3 beside the clock pin, where the trunk's double-width rule begins; neither cause is traced;
- ir: static drop 4.46% on VDD at slice 7 and 13.25% on VSS in the spine band at the east end of pair 3, against
  the top's 2.5% share; not traced;
- record: the run was not made with ``--record``, so the recorded figures have no row for the top;
- levels (open): the slice's run is OPEN.

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| Setup and hold closed flat at SS and FF, parasitics extracted at both levels | functional setup -17.1 ps at SS on 32 top endpoints; functional hold +3.6 ps at SS, -4.2 ps at FF on 6 top endpoints; shift hold -104.1 ps at SS on 62 paths from the register interface's inputs; every slice instance passes | F2 |
| Core clock insertion at most 595 ps | 515.0 to 590.4 ps at SS | F2 |
| Register clock insertion at most 714 ps | 643.5 ps at SS | F2 |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | 75.5 ps at SS, 66.3 ps at FF | F2 |
| One partition clock-latency budget, each instance within 15 ps | budget 197.0 ps at SS, 116.4 ps at FF; instances -7.7 to -11.8 ps at SS, -1.6 to -4.5 ps at FF | S4, F2 |
| Hold buffers under 10% of cell area | 6.55% of the chip (slice 7.10%, top 4.52%) | F2 |
| SLVT at most 35% of cells | 15.83% of the chip (slice 16.23%, top 13.67%) | F2 |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice) | slice 0.30% on VDD, 0.22% on VSS; top 4.46% on VDD, 13.25% on VSS; sum 4.76% and 13.47%, over the limit | S4, T6 |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` |
| Workload release rate at least 240 Gb/s | 248.7 Gb/s | bench `workload` |
| Peak release 100% of cycles | 100% | bench `peak` |
| Scan shift through every chain | 8 slice chains and 69 chains of the flat top pass on the final netlists | `check-scan-shift` |

| Level | Die (um) | Utilization | Setup WNS / TNS, SS | Setup WNS, FF | Hold WNS, SS / FF | Insertion, SS | Skew, SS |
|---|---|---|---|---|---|---|---|
| rob_slice (S4; FF setup and SS hold from the flow) | 181.9 x 62.1 | 60.7% | +9.9 ps / 0 | +149.2 ps | +35.2 / +11.2 ps | 197.0 ps mean, pin to sinks | 43.6 ps |
| rob_top (T6; sign-off, FF setup and insertion from the flow) | 849.1 x 197.1 | 61.9% with the slices | -17.1 ps / -205.9 ps | +189.4 ps | +3.6 / -4.2 ps (sign-off at FF) | 518.2 to 590.4 ps | 72.2 ps |

RTL freeze is declared. The RTL is that of commit 957a890, unchanged since, and from now on an RTL change needs a
reason from a report, a review or a failing test. Coverage has joined the continuous integration.

Closed: the specification, interface and integration documents, the design review table, the Python reference
model and the Murphi models of the tag and release protocol, the RTL of both levels (frozen), the self-checking
testbench (mutants and coverage pass at both levels), constraints by mode, the flow of both levels to GDS with a
whole sign-off run each, the clock tree's insertion, skew and latency budget (they pass flat), the project's own flat
checks, each seen to fail on a bad input, and the scan shift simulation of the final netlists. Open, by class:

- Timing: the top's setup on 32 endpoints inside the west region (-17.1 ps at SS), hold at FF on 6 top endpoints
  (-4.2 ps), and shift-mode hold from the register interface's inputs (-104.1 ps). A routed ECO of the top has not
  been written.
- Electrical: the slice's slews (217 data pins, 2 clock pins) on detoured nets; the top's 19 slews, 16 clock pin
  slews in the release FIFO, and 144 ports without a buffer, which the top's flow never inserted.
- Layout: the top's M4.W.3, M6.W.3 and M7.W.3 markers.
- Power: the top's static IR drop (VDD 4.46%, VSS 13.25%) and so the sum of the levels.
- Sign-off: the top's run with ``--record``, and the slice's PASS, which the top's levels check needs.

signoff/pending lists each open item with its figure.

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
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the slice through detailed placement with sign-off's early checks and the floorplan check, its abstract, the top's synthesis with its early checks, and the top's floorplan with its floorplan check (aspect, outline, pin sides, channels, slice orientation, layers) |
| `make LEVEL=rob_slice all-stages` | the slice from synthesis to GDS, views and picture |
| `make LEVEL=rob_slice eco` | the ECO stage on the routed slice, outside the chain until `FINAL_INPUT` names it (see runs/slice_grid.rst) |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill final gds`), reading the slice's views |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) in build/handoff, with a manifest; see the integration notes |
| `make signoff` | the whole sign-off run of each level, then the project's own checks |
| `make -j2 signoff-own` | the project's flat checks: timing, clock, cell shares and IR sum (see the flat checks guide in doc/) |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
