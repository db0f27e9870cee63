# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Top level, routed](runs/rob_top_routed.png)

The routed top level of run T8, the specification's 5:1 strip of 933.1 x 186.8 um: eight slices in four mirrored
pairs (white, with their M6 straps), the spine band between them with the station fences, and the west and east
regions at the ends. The first layout's picture (run T6, 849.1 x 197.1 um) is runs/rob_top_t6_routed.png.

## Status

This is not signed off: the slice is, the top is not. The design is built as the specification's 5:1 strip: slice
run S7, routed and signed off, and top run T8, routed without violations; the top's routed ECO (T9b) is routed
but not taken through its final stage and sign-off.

- rob_slice (S7): the recorded sign-off run ends **SIGNOFF PASS**, 28 checks passing, setup +23.8 ps at SS and hold
  +1.1 ps at FF (runs/slice_s7.rst).
- rob_top: its recorded sign-off run is still that of T8 with S6's slices (SIGNOFF FAIL: setup -6.0 ps at SS, hold
  -1.6 ps at FF, 25 data pins over 320 ps, 572 M4.W.3 markers over the slices' SRAMs, levels open). Run T9
  completed the top's routed ECO, whose repeater chains and repair mend T8's setup miss and slews on its estimate,
  but its route left 538 nets that the repair had made without a wire, so its figures are not a routed top's. The
  route step is fixed (each touched net is made anew in the route's own session, and the step fails on a net
  without a wire). Its run on the same repair, T9b, routed every net with no violation and reads, on the ECO
  stage's own extraction, setup +6.3 ps at SS, hold +0.6 ps at FF and no data pin over the limit; its final
  stage, GDS and sign-off run were not made in this session, so no top with S7's slices has been signed off.

The slice's figures come from S7 (commit 7f6b096) and its recorded sign-off run. The top's sign-off figures come from
T8 with S6 (commit 34eb3de), and the flat checks (run F3) are also those of T8 with S6. T9b's flow figures come from
the route step of commit 5174e2e on T9's repair (commit a9ea58e).

Closed since the first layout:

- Floorplan: the slice is 201.5 x 56.2 um (11,315 um2, 53%), so that the top is 933.1 x 186.8 um, 4.994:1 and
  174,344 um2, inside the specification's outline goals. The top's floorplan stops when the aspect cannot be met,
  and CI checks the top's floorplan (aspect, area, pin sides, channels, orientations, layers), seen to fail on the
  first layout and on a bad copy.
- The causes of T6's failures, traced and fixed in the flow (runs/top_t7.rst): the end regions' placement, the VSS
  grid connection beside the slices (13.25%), the M7 joins of the slices' supply pins (4.46%), the even-multiple
  widths at the clock pin (M6.W.3, M7.W.3), port buffers, and hold repair under the shift mode and with one corner
  for ``reg_clk``.
- Slice data slews: 136 pins over 320 ps in S5, none since S6: the global route stage repairs slew once more after
  timing repair (runs/slice_s6.rst).
- Slice clock tree (S7): the tree nets beside SRAM 1 no longer go round the SRAM. Their buffers move off the SRAM
  halos' edges to the side of their loads, the global-route stage holds the clock tree's cells in place while it
  legalizes its repairs, and the global route keeps more M5 and M6 tracks, which only cross the SRAMs east to west.
  Latest sink 190.9 ps at SS (S6: 222.3 ps), hold at FF +1.1 ps (-9.3 ps), no clock pin over 60 ps at TT (three at
  136.5 ps); SRAM 0's read data gets repeaters before the tree. The routed ECO is in the chain at a hold margin of
  5 ps and mended the last three setup endpoints (runs/slice_s7.rst).
- Top clock tree in SLVT (T8): top registers 534.5 to 599.6 ps at SS (T7: up to 622.4 ps), skew 65.0 ps
  (runs/top_t8.rst).
- The bench releases ``reg_rst_n`` 11 cycles after ``core_rst_n``, as the specification states, and the
  ``disabled_ring`` test bounds how long a slice-mate's frame waits (623 cycles), seen to fail on injected stalls.
- Scan shift through every chain of the slice and of the flat top passes on the 5:1 layout's final netlists (S6 with
  T8, S7 with T9; runs/own_checks.rst).
- The hand-off views (`make handoff`), the interface document's gaps, the specification's stale statements.

Open:

- Top: T8's setup (-6.0 ps at SS), hold (-1.6 ps at FF) and slew misses (25 pins, worst 817.8 ps) stand in its
  recorded sign-off run. The routed ECO (T9b) mends them in the flow (setup +6.3 ps, hold +0.6 ps, no slew over
  the limit), but its final stage, GDS and sign-off run with S7's slices are still to be made, and the levels
  check needs that run (runs/top_t9.rst).
- Clock insertion: the top's own registers reach 599.6 ps at SS (T8 flow) against 595 ps, and the slices of pairs 2
  and 3 are clocked about 20 ps before those of pairs 0 and 1, since the trunk splits at the die's centre rather
  than between the pairs. S7 brings the slice's latest sink from 222.3 to 190.9 ps; added to the top's slice pins
  (up to 413.4 ps) that still gives up to 604.3 ps, an estimate.
- The top's M4.W.3 markers over the SRAMs inside the slices: the top's drc reads those SRAMs as the kit's empty
  cells, while the slice's own drc, which passes on the same GDS, treats them as black boxes. This is a tool item in
  signoff/pending, and the project's `check-drc-sram` stands in for the rule: it passes when every marker of the
  rule lies over an SRAM of a slice and was seen to fail on a marker moved off them.
- The slice's hold at FF is +1.1 ps. Flat timing read each slice instance exactly as the slice alone in F2 and F3,
  but no flat run includes S7 yet.
- Mutant survivor 17 of the slice (``u_release_ptr.nxt_tag[16]`` inverted in the walker's select) has no test that
  kills it.
- The release run (`make signoff` from a clean checkout) has not been made, and no release is named.

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| 5:1 strip, aspect 4.95 to 5.05, area at most 185,000 um2 | 4.994:1, 174,344 um2 | T8 sign-off (T7's floorplan, kept since) |
| Slice outline 10,750 to 11,850 um2 | 11,315 um2 (201.5 x 56.2 um) | S7 sign-off |
| Setup and hold closed at SS and FF, per level | slice: setup +23.8 ps at SS, hold +1.1 ps at FF (sign-off, PASS); top: setup -6.0 ps at SS, hold -1.6 ps at FF | S7 sign-off, T8 sign-off |
| Setup and hold closed flat over all eight instances | not measured on S7; with S6 (F3): setup -18.8 ps at SS, hold -9.3 ps at FF (each slice), top -0.6 / -4.1 ps | F3 |
| Core clock insertion at most 595 ps | the top's own registers 534.5 to 599.6 ps at SS (T8 flow); adding the slice's 150.6 to 190.9 ps (S7) to its pins at 374.8 to 413.4 ps (T9) gives up to 604.3 ps, an estimate, not measured flat; F3 (T8 with S6): 514.4 to 625.3 ps flat | T8 final, S7 final, T9 final (partly routed), F3 |
| Register clock insertion at most 714 ps | 664.3 ps at SS, flat | F3 |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | 110.9 ps at SS, 98.3 ps at FF (T8 with S6); the slice's own skew 40.3 ps (S7, S6: 73.0 ps) | F3, S7 sign-off |
| One partition clock-latency budget, each instance within 15 ps | budget 169.0 ps at SS, 109.4 ps at FF (S7; the top was balanced to S5's 169.8 and 111.5 ps); instances of S6 8.5 to 10.5 ps under S6's budget at SS, flat | S7 final, F3 |
| Hold buffers under 10% of cell area | slice 3.16% (S7); top 4.19% (T9 flow); chip 3.49% with S6 and T8 | S7 final, T9 (partly routed), F3 (`check-cells`) |
| SLVT at most 35% of cells | 17.62% of the chip's cells (T8 with S6) | F3 (`check-cells`) |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice) | slice 0.37% (S7); top 1.40% on VDD, 1.44% on VSS (T8); summed with S6 1.74% and 1.81% | S7 and T8 sign-off, `check-ir-sum` |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` |
| Workload release rate at least 240 Gb/s | 248.8 Gb/s | bench `workload`, S7 sign-off |
| Peak release 100% of cycles | 100% | bench `peak` |
| Scan shift through every chain | passes on the final netlists of S6 with T8 and of S7 with T9 (8 slice chains, 69 top chains) | `check-scan-shift` |

| Level | Die (um) | Utilization | Setup WNS / TNS, SS | Hold WNS, FF | Insertion, SS | Run |
|---|---|---|---|---|---|---|
| rob_slice | 201.5 x 56.2 | 59.2% | +23.8 / 0 ps | +1.1 ps | 169.0 ps mean (150.6 to 190.9), skew 40.3 ps | S7 sign-off (insertion range from the flow) |
| rob_top | 933.1 x 186.8 | 59.5% with the slices | -6.0 / -30.2 ps | -1.6 ps | 534.5 to 599.6 ps | T8 sign-off (insertion from the flow) |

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
| `make LEVEL=rob_slice eco` | the ECO stage on the routed slice, which the final stage reads (`FINAL_INPUT`; see runs/slice_s7.rst) |
| `make LEVEL=rob_top eco` | the ECO stage on the routed top, which the final stage reads (`FINAL_INPUT`; see runs/top_t9.rst) |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill eco final gds`), reading the slice's views |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) in build/handoff, with a manifest; see the integration notes |
| `make signoff` | both levels built to GDS (the slice first), the whole recorded sign-off run of each level, then the project's own checks |
| `make -j2 signoff-own` | the project's flat checks: timing, clock, cell shares and IR sum (see the flat checks guide in doc/) |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
