# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Top level, routed](runs/rob_top_t14_routed.png)

The routed top level T14, the specification's 5:1 strip of 933.1 x 186.8 um: eight slices in four mirrored pairs
(white, with their M6 straps), the spine band between them with the station fences, and the west and east regions
at the ends. Release 1.0's top (T11) is runs/rob_top_routed.png, T12 runs/rob_top_t12_routed.png, the first
layout's (T6, 849.1 x 197.1 um) runs/rob_top_t6_routed.png.

## Status

**Both levels are SIGNOFF PASS, and every project check passes on the flat chip.** The slice S11 and the top T16
come from one `make signoff` in a checkout of commit 8776907, whose final stage keeps the slice's via pads onto
the SRAMs' M4 supply bars inside the span of the SRAMs' pins, so that sign-off's drc finds no M4.AUX.3 marker in
any of the draws that showed them (runs/m4_aux3.rst). That make ran the slice's final stage on S10's ECO database
and the top from its clock trunk stage on S11's views, the stages before them being S10's and T15's (built from
an empty build folder with the flow of commit d482ac6); then SIGNOFF PASS for the slice (S11, 28 passed) and for
the top (T16, 29 passed), each recorded in runs/signoff.csv with every figure equal to S10's and T15's; then the
flat checks F10 (timing in both modes at SS and FF over all eight instances, clock, cell shares, IR sum, via
enclosure over both levels' whole GDS) and the RTL checks (latency, four-state, scan shift through every chain,
mutant 17), all PASS. F10's figures equal F9's but in the shift mode at FF, where the top's own hold paths read
+1.8 ps (F9 +1.9) and setup +2005.5 ps (F9 +2005.6); their cause was not traced. Sign-off's slice drc with
`--seed 14`, `--seed 1` and `--seed 2` failed on S10 (6, 6 and 4 M4.AUX.3 markers) and passes on S11.

The top's IR drop is measured against the SoC bumps' feed that the specification names (signoff/rob_top.power.toml,
written by the top's grid stage): 0.50% on VDD and 0.61% on VSS at the top, 0.84% and 0.98% summed with the slice
(runs/top_ir_feed.rst). Up to T12 the top was fed over every M9 strap.

| Level | Recorded sign-off | Release bars (`signoff run --release`) |
|---|---|---|
| rob_slice (S11: S10 with the pads kept inside the SRAMs' pin span) | **SIGNOFF PASS**, 28 passed, every recorded figure equal to S10's (commit 8776907) | not run on S11 (S9: SIGNOFF PASS, 29 passed) |
| rob_top (T16, on S11, fed at the bumps) | **SIGNOFF PASS**, 29 passed, every recorded figure equal to T15's (commit 8776907) | not run on T16 (T14: SIGNOFF PASS, 30 passed, record included) |
| flat, all eight instances (F10: T16 and S11) | every project check PASS: check-flat, check-clock, check-cells, check-ir-sum, check-via-enclosure | |
| rob_slice, drc with `--seed 14`, `--seed 1`, `--seed 2` (other windows) | S11: PASS in each (S10: FAIL, rule/M4.AUX.3, 6, 6 and 4 markers) | |
| rob_top (T12, on S8) | SIGNOFF FAIL, 28 passed; failed: routing (1 M6 spacing marker); its IR was fed over every M9 strap | not run |

Where the figures come from: S11, T16, their recorded sign-off, F10 and the RTL checks come from the one `make
signoff` at commit 8776907 (runs/m4_aux3.rst). The tables below name S9, T14 and F8 (runs/top_t14.rst), whose
figures S10, T15 and F9 (commit d482ac6, runs/via_enclosure.rst) and then S11, T16 and F10 repeated to the last
digit shown, except F10's two shift-mode figures at FF named above and in the tables (run F10): S9 was built from an empty build folder at commit e535884, T14 with the flow of commit 3fbddd3 and the
hold round script of commit da824fb, and their sign-off and F8 ran in one `make signoff` at commit 62f5634. T12's
and F7's figures are in runs/top_t12.rst, release 1.0's (T11, F6) in runs/release_r1.rst.

Closed since the first layout:

- Floorplan: the slice is 201.5 x 56.2 um (11,315 um2, 53%), so that the top is 933.1 x 186.8 um, 4.994:1 and
  174,344 um2, inside the specification's outline goals. The top's floorplan stops when the aspect cannot be met,
  and CI checks the top's floorplan (aspect, area, pin sides, channels, orientations, layers), seen to fail on the
  first layout and on a bad copy.
- The causes of T6's failures, traced and fixed in the flow (runs/top_t7.rst): the end regions' placement, the VSS
  grid connection beside the slices (13.25%), the M7 joins of the slices' supply pins (4.46%), the even-multiple
  widths at the clock pin (M6.W.3, M7.W.3), port buffers, and hold repair under the shift mode and with one corner
  for ``reg_clk``.
- Slice data slews: 136 pins over 320 ps in S5, none since S6 (runs/slice_s6.rst).
- Slice clock tree (S7): the tree nets beside SRAM 1 no longer go round the SRAM; latest sink 190.9 ps at SS (S6:
  222.3 ps), no clock pin over 60 ps at TT, skew 40.3 ps (runs/slice_s7.rst).
- Top timing and slews: the routed ECO gives long single-load nets repeater chains and repairs setup and hold on
  the routed database, and a hold round on its routed result repairs slew, setup and hold again on the routed
  wires, at every corner and in each mode (runs/top_t10.rst, runs/top_t14.rst). T14 signs off at setup +12.2 ps at
  SS and hold +9.3 ps at FF, with no data pin over the slew limit.
- Clock trunk: the trunk splits midway between the half points (T10), so the slices' clock pins lie within 8.1 ps
  of each other at SS (F8; T9b: 41.3 ps).
- Core clock insertion: F5 (T10) read 599.7 ps at SS flat against 595 ps. The cause was the gate branches'
  buffers, which the clock tree stage places at their clock gates before the tree builder moves each gate to its
  registers. The gate branch round moves the buffers to their gates on the routed database; F8 reads 505.2 to
  574.2 ps at SS and a skew of 69.0 ps.
- Flat shift hold: F5 read -0.04 ps at FF on one top input path; with the hold round's margin at 10 ps instead of
  5, F8 reads +1.1 ps over the chip and +1.9 ps on the top's worst shift path.
- Flat shift timing times the scan inputs of the registers behind clock gates (10,272 more top endpoints), which
  the shift mode's held scan enable had left untimed (runs/top_t10.rst).
- Mutant survivor 17 of the slice (``u_release_ptr.nxt_tag[16]`` inverted in the walker's select) is equivalent:
  `make check-mutant-17` proves with PDR that no output of ``rob_release_ptr`` changes, and rejects a mutant of the
  same multiplexer's other input with a counterexample (runs/own_checks.rst). No test can catch it, so sign-off's
  mutants check still lists it as a survivor; the slice passes that check (26 of 30 and 14 of 20 needed).
- The latency and four-state checks simulate a macro whose module is in the RTL from its RTL, and stop on a macro
  with neither (seen failing on a copy of the design file with an unknown macro).
- M4.W.3, release 1.0's one open sign-off item (572 markers at the edges of the slice's via pads onto the SRAMs'
  M4 supply bars): the slice's final stage grows the pads to 0.120 um (S8, runs/m4_pads.rst); drc passes at both
  levels.
- T12's one routing marker (an M6 spacing miss that the gate branch round drew): the round routes nothing when
  nothing needs to move, and T14's routing check passes with 0 violations (runs/top_t12.rst, runs/top_t14.rst).
- Static IR drop against the bumps' feed: each slice's current was drawn at the centre of its one-shape M6 supply
  straps, which T12's grid and view estimate at 4.13% and 5.24% against the bumps. The slice's abstract writes its
  supply pins in 4.352 um segments and the top's M8 and M9 straps are 1.96 um at 6.0 um (commit 3fbddd3); T14
  signs off at 0.50% and 0.61% against the bumps (runs/top_ir_feed.rst).
- The hand-off views: `make handoff` in the clean checkout of commit 62f5634 that signed off S9 and T14 wrote all
  22 files from their final databases (top GDS 353.3 MB); its manifest names the checkout as 62f5634+, since the
  checkout held sign-off's recorded runs/signoff.csv as a local change (runs/top_t14.rst).

- V4.M4.EN.1 in the slice's GDS: the final stage's pads on each SRAM's first supply bar, grown a step inward,
  left one V4 cut of each via 7 nm from the pad's edge and flush west and east, 12 cuts in a slice (96 in the top),
  while the SRAMs' cells are empty in the GDS. Sign-off's drc did not show them: it reads some windows of a large
  die, and at the slice draws the SRAMs' pins as metal. The final stage widens those pads (commit d482ac6), and
  `make check-via-enclosure` measures V2 to V7 enclosure on every cut of both levels' whole GDS: 0 misses on S10
  and T15 (runs/via_enclosure.rst).

- M4.AUX.3 at the SRAMs' last supply bar: the final stage grew a pad a step inward only where it would leave the
  SRAM's outline, and the pads on the last bar, 96 nm below the SRAM's top edge, stood 12 nm beyond the span of the
  SRAM's M4 pins, which sign-off's slice drc draws as metal; some of its draws found their corners (`--seed 14`:
  6 markers). The growth is decided from the pins' span (commit 8776907): S11 passes drc with seeds 14, 1 and 2 and
  in its recorded sign-off, and the via enclosure check finds 0 misses (runs/m4_aux3.rst).

Open:

- Not run on S11 and T16: the release bars (`signoff run --release`) and `make handoff`. The one `make signoff`
  that made them reran only the stages whose inputs had changed (the slice's final stage on, the top's clock trunk
  stage on); the whole flow from an empty build folder last ran as separate steps, for S10 and T15 (commit
  d482ac6).
- Hold is thin at FF: +1.1 ps in the slice (alone and in every flat instance of F8) and +2.5 ps on the top's own
  paths flat (F8), against +9.3 ps in the top's own sign-off, which times the slices by their Liberty views.
  Passing, with little room.
- The router's detailed route and its own check (`drt::check_drc`) do not see a spacing miss between a wide wire
  of the trunk's non-default rule that a round draws and one that was already there (T12's marker). The hold round
  and the ECO route again every net whose pins they change, trunk nets included, and can leave such a miss that
  only sign-off's routing check finds. No scripted mend for such a marker exists; T14 has none.
- The top's ECO and hold round routes stop on pins without access (DRT-1231) that they have not seen before, and
  run again with the named instances' nets routed anew: T14's ECO stopped once, its hold round once.
- The shift mode's hold sessions repair hold against the shift constraints alone, so their buffers can take
  functional setup below zero, which only the next stage's sessions report. The routed stages report every mode
  and corner after their last edit, so no routed result carries such a miss unseen.

T14's recorded sign-off and the flat check F8 against T12's and F7:

| Check | T14 recorded (S9), F8 | T12 recorded (S8), F7 |
|---|---|---|
| Top setup WNS, SS / hold WNS, FF | +12.2 / +9.3 ps (u_drr/grant_q[7]) | +12.1 / +10.0 ps |
| Top worst data slew, clock pin slew at TT | 242.8 ps, 38.3 ps | 246.6 ps, 39.3 ps |
| Top drc, lvs, routing | PASS, PASS, PASS (0 violations) | PASS, PASS, FAIL (1 M6 spacing) |
| Top IR drop, VDD / VSS | 0.50% / 0.61%, fed at the bumps | 1.39% / 1.43%, fed over every M9 strap |
| Top power at TT (workload) | 471.9 mW, 431.1 mW of it the slices | 471.9 mW |
| Flat func setup SS / hold FF | +12.2 (slices +28.1) / +1.1 ps (top +2.5) | +12.1 / +1.1 ps (top +5.0) |
| Flat shift hold FF | +1.1 ps (top +1.9) | +1.1 ps (top +3.9) |
| Flat core insertion SS, skew | 505.2 to 574.2 ps, 69.0 ps | 511.6 to 572.7 ps, 61.1 ps |
| Hold buffers (chip, top, slice) | 3.37%, 4.16%, 3.16% | 3.38%, 4.19%, 3.16% |
| IR sum VDD / VSS | 0.84% / 0.98%, fed at the bumps | 1.74% / 1.80%, fed over every M9 strap |

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| 5:1 strip, aspect 4.95 to 5.05, area at most 185,000 um2 | 4.994:1, 174,344 um2 | T14 sign-off (T7's floorplan, kept since) |
| Slice outline 10,750 to 11,850 um2 | 11,315 um2 (201.5 x 56.2 um) | S9 sign-off |
| Setup and hold closed at SS and FF, per level | slice: setup +23.8 ps at SS, hold +1.1 ps at FF; top: setup +12.2 ps at SS, hold +9.3 ps at FF | S9 and T14 sign-off |
| Setup and hold closed flat over all eight instances | functional setup +12.2 ps at SS, hold +1.1 ps at FF (top +2.5); shift hold +1.1 ps at FF (top +1.8) | F10 |
| Core clock insertion at most 595 ps | 505.2 to 574.2 ps at SS, 365.9 to 419.5 ps at FF | F8 |
| Register clock insertion at most 714 ps | 615.3 to 627.2 ps at SS, 436.2 to 445.4 ps at FF | F8 |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | 69.0 ps at SS, 53.7 ps at FF; the slice's own skew 40.3 ps | F8, S7 flow (S9 keeps S7's tree) |
| One partition clock-latency budget, each instance within 15 ps | budget 169.0 ps at SS, 109.4 ps at FF; instances 7.2 to 10.7 ps under it at SS, 1.9 to 4.4 ps at FF, flat | S7 final, F8 |
| Hold buffers under 10% of cell area | slice 3.16%, top 4.16%, chip 3.37% | F8 (`check-cells`) |
| SLVT at most 35% of cells | 17.46% of the chip's cells | F8 (`check-cells`) |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice), fed at the bumps | slice 0.34% VDD, 0.37% VSS; top 0.50% VDD, 0.61% VSS; sum 0.84% and 0.98% | S9 and T14 sign-off, F8 (`check-ir-sum`) |
| Clock pin slew at most 60 ps at TT | slice 33.5 ps, top 38.3 ps | S9 and T14 sign-off |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` at commit 62f5634 |
| Workload release rate at least 240 Gb/s | 248.8 Gb/s | bench `workload`, S9 and T14 sign-off |
| Peak release 100% of cycles | 100% | bench `peak`, S9 and T14 sign-off |
| Scan shift through every chain | passes on S9's and T14's final netlists (8 slice chains, 69 top chains) | `check-scan-shift` at commit 62f5634 |

Timing in each mode, in ps, from each level's sign-off run (register and port paths, against the port budgets)
and from the project's flat check (F8), which times the whole chip with all eight slice instances in one session
from the top's mode files and the two sign-off runs' netlists and parasitics. TNS is 0 wherever WNS is positive.

| Level | Mode | Setup WNS, SS | Setup TNS, SS | Hold WNS, SS | Setup WNS, FF | Hold WNS, FF | Run |
|---|---|---|---|---|---|---|---|
| rob_slice | func | +23.8 | 0 | +25.4 | +113.8 | +1.1 | S9 sign-off |
| rob_slice | shift | +2712.9 | 0 | +25.4 | +2802.9 | +1.1 | S9 sign-off |
| rob_top | func | +12.2 | 0 | +28.5 | +199.0 | +9.3 | T14 sign-off |
| rob_top | shift | +1953.4 | 0 | +28.5 | +2268.6 | +9.3 | T14 sign-off |
| flat | func | +12.2 (slices +28.1) | 0 | +25.4 | +208.3 | +1.1 (top +2.5) | F8 |
| flat | shift | +1560.5 | 0 | +25.4 | +2005.5 | +1.1 (top +1.8) | F10 |

| Level | Die (um) | Utilization | Setup WNS / TNS, SS | Hold WNS, FF | Clock insertion, SS | Power, TT | Run |
|---|---|---|---|---|---|---|---|
| rob_slice | 201.5 x 56.2 | 59.2% | +23.8 / 0 ps | +1.1 ps | 169.0 ps mean (150.6 to 190.9), skew 40.3 ps | 53.9 mW | S9 sign-off (insertion from S7's flow) |
| rob_top | 933.1 x 186.8 | 59.6% with the slices | +12.2 / 0 ps | +9.3 ps | flat core 505.2 to 574.2 ps, skew 69.0 ps | 471.9 mW with the slices | T14 sign-off, F8 |

Earlier runs' figures (T12, F7 and before) are in runs/index.rst and the run records.

RTL freeze stands: the RTL is that of commit 957a890, unchanged since.

signoff/pending lists each open sign-off item with its figure; it holds none.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `doc/` | specification, interface, integration notes, models, design review (reStructuredText) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level, and SDC by mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the `*.limits.toml` files are the specification's |
| `scripts/`, `tests/` | the project's own checks (latency, four-state, floorplan, flat timing, clock, cells, IR sum, via enclosure) |
| `runs/` | table of runs, run records, pictures and report excerpts |
| `scripts/trials/` | trial scripts outside the build and CI, each named in its record: `m4_pads_window.py`, the M4.W.3 pads tried on T11's drc windows before the final stage grew them (commit bf5ce43, runs/m4_pads.rst); `grt_corners.tcl`, T12's global route read with one corner and two (commit 889ab69, runs/top_t12.rst); `ir_feed.tcl`, the grid's drop fed at the straps and at the bumps (commit 3fbddd3, runs/top_ir_feed.rst) |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, jq, GNU make, and the `signoff` command, which is the project's sign-off. `make model` also needs rumur and
a C compiler, and `make check-mutant-17` needs SymbiYosys with its ABC and Z3 back ends. The ASAP7 views are read
from `$FLOW_HOME/platforms/asap7` at run time.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the via enclosure check's test layout, the slice through detailed placement with sign-off's early checks and the floorplan check, its abstract, the top's synthesis with its early checks, and the top's floorplan with its floorplan check (aspect, outline, pin sides, channels, slice orientation, layers) |
| `make LEVEL=rob_slice all-stages` | the slice from synthesis to GDS, views and picture (`make LEVEL=rob_slice abstract` writes the top's view of it once it is placed) |
| `make LEVEL=rob_slice eco` | the ECO stage on the routed slice, which the final stage reads (`FINAL_INPUT`; see runs/slice_s7.rst) |
| `make LEVEL=rob_top eco` | the ECO stage on the routed top (see runs/top_t9.rst) |
| `make LEVEL=rob_top gate-roots` | the gate branch round on the routed ECO: each gate branch buffer that stands more than `GATE_MOVE_MIN_UM` (2 um) from the clock gates that it drives moves to them, and their nets route again; with nothing to move, the round writes its input again |
| `make LEVEL=rob_top hold-round` | the slew, setup and hold round on the gate branch round, which the final stage reads (`FINAL_INPUT`; see runs/top_t10.rst) |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill eco gate-roots hold-round final gds`), reading the slice's views |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) in build/handoff, with a manifest; see the integration notes |
| `make signoff` | the slice built to GDS; the top built to GDS (12 threads) while the slice's whole recorded sign-off run goes on beside it (3 threads); the top's whole recorded sign-off run (14 threads); then the project's own checks |
| `make signoff-own` | the project's flat checks, two at a time: timing, clock, cell shares, IR sum and via enclosure (see the flat checks guide in doc/; `make check-drc-sram`, release 1.0's stand-in for the top's M4.W.3 rule, is no longer among them) |
| `make check-via-enclosure` | V2 to V7 enclosure on two opposite sides (V2.M2.EN.1 to V7.M7.EN.1) on every cut of both levels' whole GDS; `make check-via-enclosure-test` runs it on its test layout, where it must flag exactly the cuts drawn short |
| `make check-mutant-17` | the equivalence proof of the slice's mutant survivor 17 (SymbiYosys, PDR); `MUTANT_PORT=B` runs it on a mutant it must reject |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
