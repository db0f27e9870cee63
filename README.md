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

This is not signed off. The design is built as the specification's 5:1 strip: slice run S6 and top run T8, routed
without violations at both levels. The slice's recorded sign-off run (runs/signoff.csv) ends SIGNOFF OPEN: every
check passes except slack (setup -18.8 ps at SS on 24 endpoints, hold -9.3 ps at FF on 6) and three clock pins at
136.5 ps at TT, all listed in signoff/pending. The top's recorded sign-off run of T8 ends SIGNOFF FAIL, with 23
checks passing, among them LVS, routing, power, IR (1.40% on VDD, 1.44% on VSS), the outline goals and the source
checks. Its real misses are all open rows now: slack (setup -6.0 ps at SS on 11 endpoints, hold -1.6 ps at FF on 2),
25 data pins over 320 ps beside the release FIFO, 572 M4.W.3 markers, every one over an SRAM inside a slice (see
below), and levels, which the slice's OPEN verdict leaves open. The rest of its FAIL came from pending rows of T6
that nothing failed under any more (IR, clock pin slew, port buffers, shift hold at SS and TT, M6.W.3, M7.W.3),
which are removed since. The flat checks on both levels' sign-off data (run F3) fail on the same slice misses and on
the core insertion (625.3 ps) and skew (110.9 ps) at SS. The flow's figures come from S6 (commits 3625a90 to
34eb3de) and T8 (commits 9a60bc8 to 34eb3de); the layouts are those of commit 34eb3de, and the sign-off and flat
figures were measured on them.

Closed since the first layout:

- Floorplan: the slice is 201.5 x 56.2 um (11,315 um2, 53%), so that the top is 933.1 x 186.8 um, 4.994:1 and
  174,344 um2, inside the specification's outline goals. The top's floorplan stops when the aspect cannot be met,
  and CI checks the top's floorplan (aspect, area, pin sides, channels, orientations, layers), seen to fail on the
  first layout and on a bad copy.
- The causes of T6's failures, traced and fixed in the flow (runs/top_t7.rst): the end regions' placement, the VSS
  grid connection beside the slices (13.25%), the M7 joins of the slices' supply pins (4.46%), the even-multiple
  widths at the clock pin (M6.W.3, M7.W.3), port buffers, and hold repair under the shift mode and with one corner
  for ``reg_clk``. A partial sign-off run of T7 read the top's drop within its limit on both rails and the shift
  hold, the port buffers and the clock pins clean.
- Slice data slews: 136 pins over 320 ps in S5, none in S6. The global route stage left nets that its own estimate
  read at up to 466 ps, since timing repair undid the slew repair; it now repairs slew once more at its end
  (runs/slice_s6.rst).
- Top clock tree in SLVT (T8): the top's registers arrive at 534.5 to 599.6 ps at SS on extracted wires (T7:
  531.1 to 622.4 ps), skew 65.0 ps (91.3 ps), hold buffers 3.85% (4.09%) (runs/top_t8.rst).
- The bench releases ``reg_rst_n`` 11 cycles after ``core_rst_n``, as the specification states. The
  ``disabled_ring`` test's count of released frames depended on the random return order of a saturated read channel
  and failed on some seeds at every setting; it now checks that each slice-mate takes a tag and releases every frame
  whose reads have returned within 623 cycles (two DRR rounds), and was seen to fail on injected stalls.
- The hand-off views (`make handoff`), the interface document's gaps, the specification's stale statements.

Open:

- Slice clock leaves: in the slot table beside SRAM 1 detailed routing still takes leaf nets round (latest sink
  222.3 ps at SS against about 179 ps before routing), which sets the slice's hold miss and its three slow clock
  pins. The routed ECO mends the leaves but loses hold and slew when it reroutes (run E3, -13.7 ps at FF, 52 pins
  over 300 ps), so it is not in the chain. The slice's setup miss is on SRAM 0's read data into the aligner.
- Top: the core insertion reaches 599.6 ps at SS against 595 ps (end regions' gate branches), and the slices of
  pairs 2 and 3 are clocked about 20 ps before those of pairs 0 and 1, since the trunk splits at the die's centre
  rather than between the pairs. The top's routed ECO repaired T8 on its extracted wires (setup +10.3 ps, hold
  +10.0 ps) but its route stopped twice on pins without access and was not completed, so it is not in the chain.
- The top's M4.W.3 markers over the SRAMs inside the slices: the top's drc reads those SRAMs as the kit's empty
  cells, while the slice's own drc, which passes on the same GDS, treats them as black boxes. This is listed as a
  tool item in signoff/pending, and the project's `check-drc-sram` stands in for the rule: it passes when every
  marker of the rule lies over an SRAM of a slice (all 572 do) and was seen to fail on a marker moved off them.
- The top's data slews beside the release FIFO (25 pins, worst 817.8 ps at SS) on two long single-load nets.
- The release run (`make signoff` from a clean checkout) has not been made, and the scan shift simulation has not
  been run on the new layout.

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| 5:1 strip, aspect 4.95 to 5.05, area at most 185,000 um2 | 4.994:1, 174,344 um2 | T8 (T7's floorplan) |
| Slice outline 10,750 to 11,850 um2 | 11,315 um2 (201.5 x 56.2 um) | S6 sign-off |
| Setup and hold closed at SS and FF, flat over all eight instances | flat: setup -18.8 ps at SS (each slice; top -0.6 ps), hold -9.3 ps at FF (each slice; top -4.1 ps functional, -5.8 ps shift); sign-off: slice -18.8 / -9.3 ps, top -6.0 / -1.6 ps | F3, S6 and T8 sign-off |
| Core clock insertion at most 595 ps | 514.4 to 625.3 ps at SS over 50,431 sinks, flat; the top's own registers 534.5 to 599.6 ps (flow) | F3, T8 final |
| Register clock insertion at most 714 ps | 664.3 ps at SS, flat | F3 |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | 110.9 ps at SS, 98.3 ps at FF | F3 |
| One partition clock-latency budget, each instance within 15 ps | budget 169.6 ps at SS, 111.4 ps at FF; instances 8.5 to 10.5 ps under it at SS, 2.7 to 4.3 ps at FF | S6 final, F3 |
| Hold buffers under 10% of cell area | 3.49% of the chip (slice 3.27%, top 4.26%) | F3 (`check-cells`) |
| SLVT at most 35% of cells | 17.62% of the chip's cells | F3 (`check-cells`) |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice) | summed 1.74% on VDD, 1.81% on VSS (slice 0.34% and 0.37%, top 1.40% and 1.44%) | S6 and T8 sign-off, `check-ir-sum` |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` |
| Workload release rate at least 240 Gb/s | 248.8 Gb/s | bench `workload`, S6 sign-off |
| Peak release 100% of cycles | 100% | bench `peak` |
| Scan shift through every chain | passes on the first layout's final netlists; not run on the new layout | `check-scan-shift` |

| Level | Die (um) | Utilization | Setup WNS / TNS, SS | Hold WNS, FF | Insertion, SS | Run |
|---|---|---|---|---|---|---|
| rob_slice | 201.5 x 56.2 | 59.0% | -18.8 / -152.8 ps | -9.3 ps | 169.6 ps mean (149.3 to 222.3) | S6 sign-off (insertion from the flow) |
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
| `make LEVEL=rob_slice eco` | the ECO stage on the routed slice, outside the chain until `FINAL_INPUT` names it (see runs/slice_s6.rst) |
| `make LEVEL=rob_top eco` | the ECO stage on the routed top, outside the chain until the top's `FINAL_INPUT` names it (see runs/top_t8.rst) |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill final gds`), reading the slice's views |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) in build/handoff, with a manifest; see the integration notes |
| `make signoff` | both levels built to GDS (the slice first), the whole recorded sign-off run of each level, then the project's own checks |
| `make -j2 signoff-own` | the project's flat checks: timing, clock, cell shares and IR sum (see the flat checks guide in doc/) |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
