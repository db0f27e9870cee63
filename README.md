# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Top level, routed](runs/rob_top_routed.png)

The routed top level of run T7, the specification's 5:1 strip of 933.1 x 186.8 um: eight slices in four mirrored
pairs (white, with their M6 straps), the spine band between them with the station fences, and the west and east
regions at the ends. The first layout's picture (run T6, 849.1 x 197.1 um) is runs/rob_top_t6_routed.png.

## Status

This is not signed off. The design is rebuilt as a 5:1 strip. The slice of the new layout (S5) has a recorded
sign-off run, which ends SIGNOFF FAIL; the top (T7) has none yet. Other figures of the new layout come from the
flow's own reports at the commits named below: slice run
S5 (commit 6de9c35 to 9556505, routed; its routed ECO ran at 739b942 and is not in the chain) and top run T7
(commit ffbed73, routed without violations, final stage reported), built against S5's views. The last sign-off runs are those of
the first layout (S4, T6, F2, at commits 1cc3a65 to bc2259f); their failures and causes are in runs/top_route.rst
and runs/top_t7.rst.

Closed since the first layout:

- Floorplan: the slice is 201.5 x 56.2 um (11,315 um2, 53%), so that the top is 933.1 x 186.8 um, 4.994:1 and
  174,344 um2, inside the specification's outline goals. The top's floorplan stops when the aspect cannot be met,
  and CI checks the top's floorplan (aspect, area, pin sides, channels, orientations, layers), seen to fail on the
  first layout and on a bad copy.
- The causes of T6's failures, traced and fixed in the flow (runs/top_t7.rst): the end regions' placement (28 of
  31 setup misses), the VSS grid connection beside the slices (13.25%), the M7 joins of the slices' supply pins
  (4.46%), the even-multiple widths at the clock pin (M6.W.3, M7.W.3), the SRAMs drawn empty in the top's stream
  (M4.W.3), port buffers, and hold repair under the shift mode and with one corner for ``reg_clk``.
- The hand-off views (`make handoff`), the interface document's gaps, the specification's stale statements.

Open:

- Top clock: the core insertion of T7 reaches 622.4 ps at SS on extracted wires (limit 595 ps), in the end regions,
  whose taps arrive 50 to 90 ps after the pair taps; the trunk is routed on M4 at minimum width, not on M6 as planned
  (runs/top_t7.rst). This needs a shorter way to the end taps and the trunk held to M6; neither is tried.
- Top timing: the flow's final report reads setup -7.1 ps at SS (TNS -122.3 ps). Read with one corner loaded and
  the functional mode's constraints, hold is +26.6 ps at SS and -1.1 ps at FF on 2 endpoints (``u_rel_pad_3`` into
  the release FIFO). The flow's own two-corner figures (hold -25.2 ps at SS under its constraints with the test
  inputs free, -185.6 ps at FF with the false ``reg_clk`` latency) are not measurements of a mode. The top's routed
  ECO stage is written but has not run on a routed top.
- Slice S5, sign-off at commit 3830f62 (recorded, SIGNOFF FAIL): 25 checks pass, among them DRC, LVS, static IR
  (0.37%, within 0.5%), equivalence, gate simulation, mutants, coverage and the outline goal (11,315 um2). It fails
  setup by 23.1 ps at SS (8 endpoints) and hold by 8.8 ps at FF (6 endpoints), on registers below clock leaves that
  detailed routing took round (latest sink 221.8 ps against 178.8 ps before routing), and is open on 136 data pins
  over 320 ps (217 in S4) and 3 clock pins at 130.7 ps at TT. The
  sparser strap pitch over the logic did not remove the detours, which lie in the SRAM logic column of pair 0, where
  the pitch stayed dense. The slice's routed ECO mended the clock leaves (latest sink 179.9 ps, clock pins under
  50 ps) and hold (+2.3 ps at FF), but split one data net by a copy of its driver fed from the same flop, which
  took setup to -128.9 ps, so it is not in the chain (runs/strip_5to1.rst).
- Sign-off of the top on the new layout, with ``--record``, the flat checks and the release.
- The bench tests both resets with ``reg_rst_n`` released 8 core cycles after ``core_rst_n``, below the 11 cycles
  that the specification now states. At 11, the ``disabled_ring`` test's progress check (5 frames for each
  slice-mate ring in 3,000 cycles) failed for ring 16 (4 frames released, 12 outstanding); it is not resolved.

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| 5:1 strip, aspect 4.95 to 5.05, area at most 185,000 um2 | 4.994:1, 174,344 um2 | T7 floorplan |
| Slice outline 10,750 to 11,850 um2 | 11,315 um2 (201.5 x 56.2 um) | S5 floorplan |
| Setup and hold closed flat at SS and FF, parasitics extracted at both levels | not measured on the new layout; first layout: setup -17.1 ps at SS, hold -4.2 ps at FF, shift hold -104.1 ps | F2 |
| Core clock insertion at most 595 ps | 531.1 to 622.4 ps at SS, top flops, extracted (flow) | T7 final |
| Register clock insertion at most 714 ps | not measured on the new layout; 643.5 ps in the first layout | F2 |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | 91.3 ps over the top's flops at SS (flow); flat not measured | T7 final |
| One partition clock-latency budget, each instance within 15 ps | budget 169.8 ps at SS, 111.5 ps at FF; instances not measured | S5 |
| Hold buffers under 10% of cell area | slice 3.28%, top 4.09% (flow) | S5, T7 |
| SLVT at most 35% of cells | not measured on the new layout; 15.83% in the first layout | F2 |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice) | slice 0.37% (sign-off); top grid fix read on T6's database: VDD 1.36%, VSS 1.21%; sum not measured on the new layout | S5 sign-off, runs/top_t7.rst |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` |
| Workload release rate at least 240 Gb/s | 248.7 Gb/s | bench `workload` (recorded with S4) |
| Peak release 100% of cycles | 100% | bench `peak` |
| Scan shift through every chain | passes on the first layout's final netlists | `check-scan-shift` |

| Level | Die (um) | Utilization | Setup WNS / TNS, SS | Hold WNS, SS / FF | Insertion, SS | Run |
|---|---|---|---|---|---|---|
| rob_slice | 201.5 x 56.2 | 58.9% | -23.1 / -79.1 ps | +23.1 / -8.8 ps | 169.8 ps mean (149.6 to 221.8) | S5 sign-off (insertion from the flow) |
| rob_top | 933.1 x 186.8 | 59.6% with the slices | -7.1 / -122.3 ps | +26.6 / -1.1 ps (one corner, functional) | 531.1 to 622.4 ps | T7, flow, extracted |

RTL freeze stands: the RTL is that of commit 957a890, unchanged since.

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
| `make LEVEL=rob_slice all-stages` | the slice from synthesis to GDS, views and picture (`make LEVEL=rob_slice abstract` writes the top's view of it once it is placed) |
| `make LEVEL=rob_slice eco` | the ECO stage on the routed slice, outside the chain until `FINAL_INPUT` names it (see runs/strip_5to1.rst) |
| `make LEVEL=rob_top eco` | the ECO stage on the routed top, outside the chain until the top's `FINAL_INPUT` names it |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill final gds`), reading the slice's views |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) in build/handoff, with a manifest; see the integration notes |
| `make signoff` | both levels built to GDS (the slice first), the whole recorded sign-off run of each level, then the project's own checks |
| `make -j2 signoff-own` | the project's flat checks: timing, clock, cell shares and IR sum (see the flat checks guide in doc/) |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
