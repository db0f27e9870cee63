# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Top level, routed](runs/rob_top_routed.png)

The routed top level of T11, the top of the release run R1, the specification's 5:1 strip of 933.1 x 186.8 um:
eight slices in four mirrored pairs (white, with their M6 straps), the spine band between them with the station
fences, and the west and east regions at the ends. The first layout's picture (run T6, 849.1 x 197.1 um) is
runs/rob_top_t6_routed.png.

## Status

This is not signed off, and no release is named yet. The slice is SIGNOFF PASS. The top's last recorded sign-off
(T10) ends SIGNOFF OPEN on a drc tool item alone, and two of the project's flat checks failed on it, the core clock
insertion by 4.7 ps and one shift hold endpoint by 0.04 ps. The release run R1 (`make signoff` in a clean
checkout) has built both levels to GDS; its top, T11, is T10's flow with a new gate branch round and a wider hold
margin, and the project's flat timing and clock checks on the flow's extraction now pass it, with a core
insertion of 569.2 ps at SS and shift hold of +1.1 ps at FF. T11's recorded sign-off run and the rest of R1 are still to run.

- rob_slice (S7, and R1's slice, which is S7 again byte for byte): **SIGNOFF PASS**, 28 checks passing, setup
  +23.8 ps at SS and hold +1.1 ps at FF (runs/slice_s7.rst, runs/release_r1.rst). Under the release bars
  (`signoff run --release`) S7's build and R1's each end SIGNOFF PASS.
- rob_top, T10 (with S7's slices): **SIGNOFF OPEN**, 28 checks passing, setup +15.9 ps at SS, hold +5.1 ps at
  FF, no data pin over the slew limit, levels passing. drc is open on the 572 M4.W.3 markers that the top's drc
  finds over the SRAMs inside the slices, a tool item (below) (runs/top_t10.rst).
- rob_top, T11 (R1's top; flow figures, not signed off): setup +13.3 ps at SS, hold +10.0 ps at FF in the
  one-corner session and +8.0 ps in shift, no data pin over the slew limit, 4.12% hold buffers
  (runs/release_r1.rst).
- Flat over all eight instances, F5 (T10 with S7, sign-off extraction): functional setup +2.5 ps at SS and hold
  +1.1 ps at FF, but shift hold -0.04 ps at FF on one top input path, and the core clock insertion 599.7 ps at SS
  against 595 ps (runs/own_checks.rst).
- Flat, F6p (T11 with R1's slice; the top's parasitics from the flow's final extraction, whose rules sign-off also
  uses, since T11's sign-off has not run): the flat timing, clock and cell checks pass (the IR sum and
  drc-over-SRAM checks need T11's sign-off reports and were not run): functional setup +13.8 ps
  at SS and hold +1.1 ps at FF (slices; top +2.2), shift hold +1.1 ps at FF (top +1.2), core insertion 505.7 to
  569.2 ps at SS and 366.6 to 418.9 ps at FF, skew 63.4 ps at SS and 52.3 ps at FF, hold buffers 3.46% of the
  chip's cell area (runs/release_r1.rst).

The slice's figures come from S7 (commit 7f6b096) and its recorded sign-off run; R1's slice, built at commit
e60aef4, gives the same. T10's come from its stages built from committed files (runs/top_t10.rst), its final stage
and recorded sign-off run at commit 867cd1b, and F5 at the same commit. T11's come from R1: its stages up to the
ECO with the flow of commit 05b9e39 (T10's), its gate branch round, hold round and final stage at commit e55e59d,
and F6p at that commit.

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
  the routed database, and a hold round on its routed result (T10) repairs slew and hold again on the routed wires,
  at every corner and in each mode. T10's ECO route had left hold at -5.7 ps at FF on one scan hop and 5 pins over
  320 ps at SS; after the hold round sign-off reads setup +15.9 ps and hold +5.1 ps (T9b: +6.3 and +0.6 ps).
- Clock trunk: the trunk splits midway between the half points (T10), so the slices' clock pins lie within 7.8 ps
  of each other at SS (T9b: 41.3 ps), flat skew is 94.1 ps (F4: 98.2) and the flat core insertion fell from 607.8
  to 599.7 ps.
- Flat shift timing now times the scan inputs of the registers behind clock gates (10,272 more top endpoints),
  which the shift mode's held scan enable had left untimed; the flow's shift hold session has the same blind spot,
  which the hold repair at every corner with the enable free covers (runs/top_t10.rst).
- Mutant survivor 17 of the slice (``u_release_ptr.nxt_tag[16]`` inverted in the walker's select) is equivalent:
  `make check-mutant-17` proves with PDR that no output of ``rob_release_ptr`` changes, and rejects a mutant of the
  same multiplexer's other input with a counterexample (runs/own_checks.rst). No test can catch it, so sign-off's
  mutants check still lists it as a survivor; the slice passes that check (26 of 30 and 14 of 20 needed).
- Scan shift through every chain of the slice and of the flat top passes on the 5:1 layout's final netlists (S6 with
  T8, S7 with T9).
- The hand-off views (`make handoff`, rebuilt from S7 and T10: 22 files, top GDS 353.1 MB), the interface document's gaps, the
  specification's stale statements.

Open:

- The top's M4.W.3 markers over the SRAMs inside the slices: the top's drc reads those SRAMs as the kit's empty
  cells, while the slice's own drc, which passes on the same GDS, treats them as black boxes. This is a tool item in
  signoff/pending, and the project's `check-drc-sram` stands in for the rule: it passes when every marker of the
  rule lies over an SRAM of a slice (572 of 572 in T10) and was seen to fail on a marker moved off them.
- Core clock insertion, to be confirmed on sign-off's data: 599.7 ps at SS flat against 595 ps in F5 (T10), and
  569.2 ps in F6p (T11). The cause was the placement of the gate branches' buffers: the clock tree stage places them
  at their clock gates, and the tree builder then moves each gate to its registers, which left T10's east gate root
  35 um from its seven gates (T10's record had read them as far apart; they lie within 5 um of each other). The gate
  branch round moves the buffers to their gates on the routed database (runs/release_r1.rst); the clock tree stage
  itself still places them at the gates' earlier places, so a rebuild from that stage keeps needing the round until
  the tree stage is changed.
- Flat shift hold: -0.04 ps at FF on one endpoint in F5 (``rel_tready`` into ``u_rel_fifo/outstanding[0]``, whose
  input delay counts from a reference register in a slice of pair 2 while the capturing register is in the east end
  region; F4: -0.4 ps). T11's hold round repairs to 10 ps instead of 5, and F6p reads +1.2 ps at FF on the top's
  worst shift path (``m_axi_rdata[212]`` into ``u_cpl_router/data_q[212]``, another input path timed from a slice
  register; +8.0 ps in the top's own shift session) and +1.1 ps over the chip: passing, with little room, and to be
  confirmed on sign-off's data.
- Hold is thin at FF in the slice (+1.1 ps alone and in every flat instance).
- The release run R1 has still to run the top's recorded sign-off (about 2 h 20 min at 12 cores) and the project's
  checks; the release is named once it has. A sign-off run on T11 was started and stopped after 39 minutes, at the
  end of a working session, with lock, design, size, structure, equiv, bench, coverage, rtl, gatesim, mutants,
  placement and lvs passed and the rest unfinished (runs/release_r1.rst).
- `make signoff` runs each level's make from a make whose level is the slice, so the top's make inherits the
  slice's settings that the top's file leaves unset (20 of them, such as ``PLACE_DENSITY``). No script of the top
  reads them, and R1's top through global route read as T10's, built by the top's make alone; but they enter the
  checksums of the top's stages, so a top built by one make is rebuilt by the other from its clock tree stage. The
  fix (each level's make started without the other level's settings) waits until R1 is done, since it rebuilds R1's
  top.
- The ECO stage names only the first pin without access when its route stops on several (R1's ECO stopped on two
  in its first attempt and took four attempts, as T10's did); the rounds after it name every such pin. The ECO stage
  is changed after R1 for the same reason as above.

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| 5:1 strip, aspect 4.95 to 5.05, area at most 185,000 um2 | 4.994:1, 174,344 um2 | T10 sign-off (T7's floorplan, kept since) |
| Slice outline 10,750 to 11,850 um2 | 11,315 um2 (201.5 x 56.2 um) | S7 sign-off |
| Setup and hold closed at SS and FF, per level | slice: setup +23.8 ps at SS, hold +1.1 ps at FF (PASS); top: setup +15.9 ps at SS, hold +5.1 ps at FF (OPEN on drc alone) | S7 sign-off, T10 sign-off |
| Setup and hold closed flat over all eight instances | F5: functional setup +2.5 ps at SS, hold +1.1 ps at FF; shift hold -0.04 ps at FF on one top endpoint. F6p: functional setup +13.8 ps at SS, hold +1.1 ps at FF; shift hold +1.1 ps at FF (top +1.2) | F5; F6p (flow extraction) |
| Core clock insertion at most 595 ps | F5: 505.6 to 599.7 ps at SS, 366.5 to 446.3 ps at FF. F6p: 505.7 to 569.2 ps at SS, 366.6 to 418.9 ps at FF | F5; F6p (flow extraction) |
| Register clock insertion at most 714 ps | 637.4 ps at SS (F5); 624.0 ps (F6p) | F5; F6p |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | F5: 94.1 ps at SS, 79.8 ps at FF; F6p: 63.4 and 52.3 ps; the slice's own skew 40.3 ps | F5, F6p, S7 sign-off |
| One partition clock-latency budget, each instance within 15 ps | budget 169.0 ps at SS, 109.4 ps at FF (S7); instances 7.2 to 10.7 ps under it at SS, 1.8 to 4.4 ps at FF, flat (F5 and F6p alike) | S7 final, F5, F6p |
| Hold buffers under 10% of cell area | slice 3.16%, top 4.44%, chip 3.44% (F5); top 4.53%, chip 3.46% (F6p) | F5, F6p (`check-cells`) |
| SLVT at most 35% of cells | 17.45% of the chip's cells (F5 and F6p) | F5, F6p (`check-cells`) |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice) | slice 0.34% VDD, 0.37% VSS (S7); top 1.39% VDD, 1.43% VSS (T10); summed 1.74% and 1.80% | S7 and T10 sign-off, `check-ir-sum` |
| Clock pin slew at most 60 ps at TT | slice 33.5 ps, top 40.8 ps | S7 and T10 sign-off |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` |
| Workload release rate at least 240 Gb/s | 248.8 Gb/s | bench `workload`, S7 and T10 sign-off |
| Peak release 100% of cycles | 100% | bench `peak` |
| Scan shift through every chain | passes on the final netlists of S6 with T8 and of S7 with T9 (8 slice chains, 69 top chains) | `check-scan-shift` |

Timing in each mode, in ps, from each level's sign-off run (register and port paths, against the port budgets)
and from the project's flat check, which times the whole chip with all eight slice instances in one session from
the top's mode files. TNS is 0 wherever WNS is positive. T11's rows come from the flow's own sessions and F6p's
from the flat check on the flow's extraction; neither is a sign-off run.

| Level | Mode | Setup WNS, SS | Setup TNS, SS | Hold WNS, SS | Setup WNS, FF | Hold WNS, FF | Run |
|---|---|---|---|---|---|---|---|
| rob_slice | func | +23.8 | 0 | +25.4 | +113.8 | +1.1 | S7 sign-off |
| rob_slice | shift | +2712.9 | 0 | +25.4 | +2802.9 | +1.1 | S7 sign-off |
| rob_top | func | +15.9 | 0 | +29.6 | +206.4 | +5.1 | T10 sign-off |
| rob_top | shift | +1972.5 | 0 | +29.6 | +2284.7 | +5.1 | T10 sign-off |
| flat | func | +2.5 (slices +28.1) | 0 | +25.4 | +189.2 | +1.1 (top +1.9) | F5 |
| flat | shift | +1576.6 | 0 | +25.4 | +2024.3 | -0.04 (1 endpoint) | F5 |
| rob_top (T11, flow) | func | +13.3 | 0 | +32.9 | +197.6 | +10.0 | R1 hold round, one-corner sessions |
| rob_top (T11, flow) | shift | +1973.3 | 0 | +32.9 | +2289.8 | +8.0 | R1 hold round, shift sessions |
| flat | func | +13.8 (slices +28.1) | 0 | +25.4 | +200.1 | +1.1 (top +2.2) | F6p (flow extraction) |
| flat | shift | +1559.3 | 0 | +25.4 | +2005.8 | +1.1 (top +1.2) | F6p (flow extraction) |

| Level | Die (um) | Utilization | Setup WNS / TNS, SS | Hold WNS, FF | Insertion, SS | Run |
|---|---|---|---|---|---|---|
| rob_slice | 201.5 x 56.2 | 59.2% | +23.8 / 0 ps | +1.1 ps | 169.0 ps mean (150.6 to 190.9), skew 40.3 ps | S7 sign-off (insertion range from the flow) |
| rob_top | 933.1 x 186.8 | 59.6% with the slices | +15.9 / 0 ps | +5.1 ps | top registers 523.7 to 599.7 ps | T10 sign-off (insertion from the flow) |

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
a C compiler, and `make check-mutant-17` needs SymbiYosys with its ABC and Z3 back ends. The ASAP7 views are read
from `$FLOW_HOME/platforms/asap7` at run time.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the slice through detailed placement with sign-off's early checks and the floorplan check, its abstract, the top's synthesis with its early checks, and the top's floorplan with its floorplan check (aspect, outline, pin sides, channels, slice orientation, layers) |
| `make LEVEL=rob_slice all-stages` | the slice from synthesis to GDS, views and picture (`make LEVEL=rob_slice abstract` writes the top's view of it once it is placed) |
| `make LEVEL=rob_slice eco` | the ECO stage on the routed slice, which the final stage reads (`FINAL_INPUT`; see runs/slice_s7.rst) |
| `make LEVEL=rob_top eco` | the ECO stage on the routed top (see runs/top_t9.rst) |
| `make LEVEL=rob_top gate-roots` | the gate branch round on the routed ECO: each gate branch's buffers moved to the clock gates that they drive, and their nets routed again |
| `make LEVEL=rob_top hold-round` | the slew and hold round on the gate branch round, which the final stage reads (`FINAL_INPUT`; see runs/top_t10.rst) |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill eco gate-roots hold-round final gds`), reading the slice's views |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) in build/handoff, with a manifest; see the integration notes |
| `make signoff` | both levels built to GDS (the slice first), the whole recorded sign-off run of each level, then the project's own checks |
| `make -j2 signoff-own` | the project's flat checks: timing, clock, cell shares and IR sum (see the flat checks guide in doc/) |
| `make check-mutant-17` | the equivalence proof of the slice's mutant survivor 17 (SymbiYosys, PDR); `MUTANT_PORT=B` runs it on a mutant it must reject |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
