# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Top level, routed](runs/rob_top_t12_routed.png)

The routed top level T12, the specification's 5:1 strip of 933.1 x 186.8 um: eight slices in four mirrored pairs
(white, with their M6 straps), the spine band between them with the station fences, and the west and east regions
at the ends. Release 1.0's top (T11) is runs/rob_top_routed.png, the first layout's (T6, 849.1 x 197.1 um)
runs/rob_top_t6_routed.png.

## Status

**The design is not signed off.** The slice is SIGNOFF PASS (S8, and S9, its layout rebuilt from an empty build
folder at commit e535884 with every recorded figure equal). The top has no passing sign-off: T12, the last top
signed, fails one routing marker (runs/top_t12.rst), and its IR figures were fed over every M9 strap, not at the
SoC's bumps that the specification names. With the bumps' feed, which sign-off reads since commit 3fbddd3, T12's
grid and slice view are estimated at 4.13% (VDD) and 5.24% (VSS) at the top, over its 2.5% (runs/top_ir_feed.rst).
Commit 3fbddd3 writes the slice's supply pins in segments and widens the top's M8 and M9 straps (estimate 0.19% and
0.20%). T14, the top of that flow on S9, is built from an empty build folder with 0 routing violations; its ECO's
route took setup at SS to -22.4 ps, and the hold round now repairs setup as well (+12.2 ps at SS, hold +10.0 ps at
FF in its repair session; runs/top_t14.rst). The hold round's route then failed on looking up an instance to
route again (fixed in commit da824fb), so T14 has no final stage, GDS or sign-off yet.

| Level | Recorded sign-off | Release bars (`signoff run --release`) |
|---|---|---|
| rob_slice (S9: S8's layout rebuilt, segmented abstract) | **SIGNOFF PASS**, 28 passed, every recorded figure equal to S8's | SIGNOFF PASS, 29 passed |
| rob_slice (S8) | **SIGNOFF PASS**, 28 passed (run twice, every recorded figure equal to S7's) | SIGNOFF PASS, 29 passed |
| rob_top (T14, on S9, bumps' feed) | not run | not run |
| rob_top (T12, on S8) | **SIGNOFF FAIL**, 28 passed; failed: routing (1 M6 spacing marker, `clock_tap_west_2_net` beside `core_clk`); its ir PASS was fed over every M9 strap | not run |
| rob_top (T11, release 1.0, on S7) | SIGNOFF OPEN, 28 passed, open: drc (572 M4.W.3 markers, which S8 removes) | not run |
| flat, all eight instances (F7: T12 and S8) | every project check PASS: check-flat, check-clock, check-cells, check-ir-sum (the last on T12's strap-fed IR figures) | |

Where the figures come from: S8 was built at commit bf5ce43 and T12 up to its detailed route at commit 05d88d1 on
S7's views (the two slices' views differ by at most 0.012 ps), its ECO and later stages at commit c14ef32 on S8's
views. The recorded sign-off runs of both levels, F7, and the RTL checks ran at commit 0623844 in a build that held
S8 and T12 with every stage up to date; they are `make signoff`'s parts run by hand, the two levels side by side,
not a run from a clean checkout (runs/top_t12.rst). S9 was built from an empty build folder at commit e535884 (its
flow is S8's) and signed off there; its views were written again with the abstract of commit 3fbddd3. The IR
estimates are trial runs of scripts/trials/ir_feed.tcl at commit 3fbddd3 (runs/top_ir_feed.rst). T11's and F6's
figures are release 1.0's (R1, runs/release_r1.rst).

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
  the routed database, and a hold round on its routed result repairs slew and hold again on the routed wires, at
  every corner and in each mode (runs/top_t10.rst). T11 signs off at setup +13.3 ps at SS and hold +10.0 ps at FF,
  with no data pin over the slew limit.
- Clock trunk: the trunk splits midway between the half points (T10), so the slices' clock pins lie within 7.8 ps
  of each other at SS (T9b: 41.3 ps).
- Core clock insertion: F5 (T10) read 599.7 ps at SS flat against 595 ps. The cause was the gate branches' buffers,
  which the clock tree stage places at their clock gates before the tree builder moves each gate to its registers:
  T10's east gate root stood 35 um from its seven gates. The gate branch round moves the buffers to their gates on
  the routed database, and F6 (T11, sign-off data) reads 505.7 to 569.2 ps at SS and a skew of 63.4 ps
  (runs/release_r1.rst).
- Flat shift hold: F5 read -0.04 ps at FF on one top input path; with the hold round's margin at 10 ps instead of
  5, F6 reads +1.1 ps over the chip and +1.2 ps on the top's worst shift path.
- Flat shift timing times the scan inputs of the registers behind clock gates (10,272 more top endpoints), which the
  shift mode's held scan enable had left untimed (runs/top_t10.rst).
- Mutant survivor 17 of the slice (``u_release_ptr.nxt_tag[16]`` inverted in the walker's select) is equivalent:
  `make check-mutant-17` proves with PDR that no output of ``rob_release_ptr`` changes, and rejects a mutant of the
  same multiplexer's other input with a counterexample (runs/own_checks.rst). No test can catch it, so sign-off's
  mutants check still lists it as a survivor; the slice passes that check (26 of 30 and 14 of 20 needed).
- The latency and four-state checks had stopped on their inputs since commit 240fc4e, which listed the slice as a
  macro of the top's design file and so sent both checks looking for an SRAM model of it. They now simulate a macro
  whose module is in the RTL from its RTL, and stop on a macro with neither (seen failing on a copy of the design
  file with an unknown macro). The latency figure below was measured again on the frozen RTL.
- Scan shift through every chain of the slice (8) and of the flat top (69) passes on R1's final netlists and on
  those of S8 and T12.
- M4.W.3, release 1.0's one open sign-off item (572 markers at the edges of the slice's via pads onto the SRAMs'
  M4 supply bars, 0.096 um tall, an even multiple of M4's minimum width): the slice's final stage grows the pads to
  0.120 um (S8, runs/m4_pads.rst), and T12's recorded sign-off passes drc with 0 M4.W.3 markers.
- The top's stages from the clock trunk to global route read the slice's timing views but did not list them in
  their checksums, so T12's stages up to its fill kept S7's views when S8's came in. They list them since commit
  31cb743; in a build that holds T12 the top is then rebuilt from its clock trunk.
- The hand-off views: `make handoff` in R1's clean checkout wrote all 22 files from the final databases (top GDS
  353.2 MB; list in runs/release_r1.rst), and the interface document's gaps and the specification's stale statements
  are closed.

Open:

- Static IR drop against the bumps' feed (the specification's Power section): no sign-off run has measured it. Up
  to T12 the top's configuration named no sources, so sign-off fed each rail over every M9 strap; the 1.39% and
  1.43% of T12, and the sums 1.74% and 1.80% of F7, are figures of that feed. OpenROAD's grid analysis on the grid
  stage, with the slices as the only loads, estimates T12's grid and slice view at 4.13% and 5.24% against the
  bumps, over the top's 2.5%: each slice's current was drawn on its centre line. Commit 3fbddd3 (slice supply pins
  in 4.352 um segments, M8 and M9 straps of 1.96 um at 6.0 um) is estimated at 0.19% and 0.20%. The limits are not
  shown met until T14's recorded sign-off and the IR sum pass (runs/top_ir_feed.rst).
- T14's hold round (run again with the fix of commit da824fb), final stage and GDS, its recorded sign-off, the flat
  checks on it (F8), and `make signoff` from a clean checkout have not run.
- The top is not signed off: T12 fails sign-off's routing check on one M6 spacing marker (above). Its cause is
  traced to the gate branch round's route, and the flow changed there: T13 (T12's flow changes only, not signed
  off, runs/top_t13.rst) and T14 kept the ECO's wiring in their gate branch rounds, which moved nothing. Whether
  T14 is free of such markers is for its sign-off to show.
- A stage that routes a marker's net again off the marker's layer was tried on T12 and withdrawn: the router drew
  the same hop off the new guides (runs/top_t12.rst). No scripted mend for such a marker exists yet.
- The router's detailed route and its own check (`drt::check_drc`) do not see a spacing miss between a wide wire of
  the trunk's non-default rule that a round draws and one that was already there. The gate branch round no longer
  routes when nothing needs to move, but the hold round and the ECO route again every net whose pins they change,
  trunk nets included, and can leave such a miss that only sign-off's routing check finds.
- `signoff run --release` has not run on T12.
- Hold is thin at FF in the slice (+1.1 ps alone and in every flat instance of F7): passing, with little room.
- The shift mode's hold sessions repair hold against the shift constraints alone, so their buffers can take
  functional setup below zero, which only the next stage's sessions report (T12's global route: 19 buffers, -8.4 ps
  at SS on ``rel_tready``, repaired by the ECO; runs/top_t12.rst). The routed stages report every mode and corner
  after their last edit, so no routed result carries such a miss unseen.
- The top's ECO route still stops on pins without access (DRT-1231) that it has not seen before: T12's stopped once
  more on a fourth pin after three were named ahead, and took 72 minutes in two attempts.

T12's recorded sign-off and the flat check F7 against the release's:

| Check | T12 recorded (S8), F7 | T11 recorded (R1), F6 |
|---|---|---|
| Top setup WNS, SS / hold WNS, FF | +12.1 / +10.0 ps (u_drr/grant_q[0] to grant_q[7]; a scan hop in u_rel_pad_3) | +13.3 / +10.0 ps |
| Top worst data slew, clock pin slew at TT | 246.6 ps, 39.3 ps | 290.7 ps, 40.8 ps |
| Top drc, lvs, routing | drc PASS (0 M4.W.3), lvs PASS, routing FAIL (1 M6 spacing) | drc open (572 M4.W.3), lvs PASS, routing PASS |
| Top IR drop, VDD / VSS, fed over every M9 strap | 1.39% / 1.43% | 1.39% / 1.43% |
| Top power at TT (workload) | 471.9 mW, 431.1 mW of it the slices | 472.0 mW |
| Flat func setup SS / hold FF | +12.1 (slices +28.1) / +1.1 ps (top +5.0) | +13.8 / +1.1 (top +2.2) |
| Flat shift hold FF | +1.1 ps (top +3.9) | +1.1 (top +1.2) |
| Flat core insertion SS, skew | 511.6 to 572.7 ps, 61.1 ps | 505.7 to 569.2 ps, 63.4 ps |
| Hold buffers (chip, top, slice) | 3.38%, 4.19%, 3.16% | 3.46%, 4.53%, 3.16% |
| IR sum VDD / VSS, top fed over every M9 strap | 1.74% / 1.80% | 1.74% / 1.80% |

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| 5:1 strip, aspect 4.95 to 5.05, area at most 185,000 um2 | 4.994:1, 174,344 um2 | T12 sign-off (T7's floorplan, kept since) |
| Slice outline 10,750 to 11,850 um2 | 11,315 um2 (201.5 x 56.2 um) | S8 sign-off |
| Setup and hold closed at SS and FF, per level | slice: setup +23.8 ps at SS, hold +1.1 ps at FF (PASS); top: setup +12.1 ps at SS, hold +10.0 ps at FF (slack passes; the run fails on routing) | S8 and T12 sign-off |
| Setup and hold closed flat over all eight instances | functional setup +12.1 ps at SS, hold +1.1 ps at FF (top +5.0); shift hold +1.1 ps at FF (top +3.9) | F7 |
| Core clock insertion at most 595 ps | 511.6 to 572.7 ps at SS, 370.2 to 419.8 ps at FF | F7 |
| Register clock insertion at most 714 ps | 624.0 ps at SS, 440.4 ps at FF | F7 |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | 61.1 ps at SS, 49.6 ps at FF; the slice's own skew 40.3 ps | F7, S7 flow (S8 keeps S7's tree) |
| One partition clock-latency budget, each instance within 15 ps | budget 169.0 ps at SS, 109.4 ps at FF; instances 7.1 to 10.6 ps under it at SS, 1.8 to 4.3 ps at FF, flat | S7 final, F7 |
| Hold buffers under 10% of cell area | slice 3.16%, top 4.19%, chip 3.38% | F7 (`check-cells`) |
| SLVT at most 35% of cells | 17.45% of the chip's cells | F7 (`check-cells`) |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice), fed at the bumps | **not shown met**: slice 0.34% VDD, 0.37% VSS; top with the bumps' feed not signed off (estimates: T12's grid 4.13% and 5.24%, commit 3fbddd3's 0.19% and 0.20%); T12's 1.39% and 1.43% (sum 1.74% and 1.80%) were fed over every M9 strap | S9 sign-off; trial estimates (runs/top_ir_feed.rst); T12 sign-off, F7 |
| Clock pin slew at most 60 ps at TT | slice 33.5 ps, top 39.3 ps | S8 and T12 sign-off |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` at commit 0623844 |
| Workload release rate at least 240 Gb/s | 248.8 Gb/s | bench `workload`, S8 and T12 sign-off |
| Peak release 100% of cycles | 100% | bench `peak`, S8 and T12 sign-off |
| Scan shift through every chain | passes on S8's and T12's final netlists (8 slice chains, 69 top chains) | `check-scan-shift` at commit 0623844 |

Timing in each mode, in ps, from each level's sign-off run (register and port paths, against the port budgets)
and from the project's flat check (F7), which times the whole chip with all eight slice instances in one session
from the top's mode files and the two sign-off runs' netlists and parasitics. TNS is 0 wherever WNS is positive.

| Level | Mode | Setup WNS, SS | Setup TNS, SS | Hold WNS, SS | Setup WNS, FF | Hold WNS, FF | Run |
|---|---|---|---|---|---|---|---|
| rob_slice | func | +23.8 | 0 | +25.4 | +113.8 | +1.1 | S8 sign-off |
| rob_slice | shift | +2712.9 | 0 | +25.4 | +2802.9 | +1.1 | S8 sign-off |
| rob_top | func | +12.1 | 0 | +29.3 | +190.2 | +10.0 | T12 sign-off |
| rob_top | shift | +2006.3 | 0 | +29.3 | +2314.0 | +10.0 | T12 sign-off |
| flat | func | +12.1 (slices +28.1) | 0 | +25.4 | +200.6 | +1.1 (top +5.0) | F7 |
| flat | shift | +1539.8 | 0 | +25.4 | +1988.0 | +1.1 (top +3.9) | F7 |

| Level | Die (um) | Utilization | Setup WNS / TNS, SS | Hold WNS, FF | Clock insertion, SS | Power, TT | Run |
|---|---|---|---|---|---|---|---|
| rob_slice | 201.5 x 56.2 | 59.2% | +23.8 / 0 ps | +1.1 ps | 169.0 ps mean (150.6 to 190.9), skew 40.3 ps | 53.9 mW | S8 sign-off (insertion from S7's flow) |
| rob_top | 933.1 x 186.8 | 59.6% with the slices | +12.1 / 0 ps | +10.0 ps | flat core 511.6 to 572.7 ps, skew 61.1 ps | 471.9 mW with the slices | T12 sign-off, T12 final stage (utilization), F7 |

Earlier runs' figures (T11, F6 and before) are in runs/index.rst and the run records.

RTL freeze stands: the RTL is that of commit 957a890, unchanged since.

signoff/pending lists each open sign-off item with its figure; it holds none: T12's routing marker is a failure of
the top's layout with its fix in the flow, not an item that waits on anything else. Release 1.0's row is in the
release commit.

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
a C compiler, and `make check-mutant-17` needs SymbiYosys with its ABC and Z3 back ends. The ASAP7 views are read
from `$FLOW_HOME/platforms/asap7` at run time.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the slice through detailed placement with sign-off's early checks and the floorplan check, its abstract, the top's synthesis with its early checks, and the top's floorplan with its floorplan check (aspect, outline, pin sides, channels, slice orientation, layers) |
| `make LEVEL=rob_slice all-stages` | the slice from synthesis to GDS, views and picture (`make LEVEL=rob_slice abstract` writes the top's view of it once it is placed) |
| `make LEVEL=rob_slice eco` | the ECO stage on the routed slice, which the final stage reads (`FINAL_INPUT`; see runs/slice_s7.rst) |
| `make LEVEL=rob_top eco` | the ECO stage on the routed top (see runs/top_t9.rst) |
| `make LEVEL=rob_top gate-roots` | the gate branch round on the routed ECO: each gate branch buffer that stands more than `GATE_MOVE_MIN_UM` (2 um) from the clock gates that it drives moves to them, and their nets route again; with nothing to move, the round writes its input again |
| `make LEVEL=rob_top hold-round` | the slew, setup and hold round on the gate branch round, which the final stage reads (`FINAL_INPUT`; see runs/top_t10.rst) |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill eco gate-roots hold-round final gds`), reading the slice's views |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) in build/handoff, with a manifest; see the integration notes |
| `make signoff` | both levels built to GDS (the slice first), the whole recorded sign-off run of each level, then the project's own checks |
| `make signoff-own` | the project's flat checks, two at a time: timing, clock, cell shares and IR sum (see the flat checks guide in doc/; `make check-drc-sram`, release 1.0's stand-in for the top's M4.W.3 rule, is no longer among them) |
| `make check-mutant-17` | the equivalence proof of the slice's mutant survivor 17 (SymbiYosys, PDR); `MUTANT_PORT=B` runs it on a mutant it must reject |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
