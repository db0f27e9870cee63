# Enschede-ROB

Enschede-ROB is the transmit read reorder engine of a USB4 host. It splits frame read requests from the
descriptor engine into 64-byte reads on a 256-bit AXI4 read master, stores the completions, which return in any
order, in SRAM slots, and releases each ring's bytes in order on a 256-bit AXI4-Stream to the frame builder, under
a byte-based deficit round-robin over 32 rings. It is built in ASAP7 at 1.125 GHz as a top level (`rob_top`) with
eight instances of one hardened slice partition (`rob_slice`, 64 tags and four 128x64 SRAMs each).

![Top level, routed](runs/rob_top_routed.png)

The routed top level of run T9b, the specification's 5:1 strip of 933.1 x 186.8 um: eight slices in four mirrored
pairs (white, with their M6 straps), the spine band between them with the station fences, and the west and east
regions at the ends. The first layout's picture (run T6, 849.1 x 197.1 um) is runs/rob_top_t6_routed.png.

## Status

This is not signed off. The slice is SIGNOFF PASS; the top's recorded sign-off run ends SIGNOFF OPEN, with every
check passing except drc, which is open on a tool item alone; and two of the project's flat checks still fail.

- rob_slice (run S7): **SIGNOFF PASS**, 28 checks passing, setup +23.8 ps at SS and hold +1.1 ps at FF
  (runs/slice_s7.rst). Under the release bars (`signoff run --release`) S7's build also ends SIGNOFF PASS, with
  every recorded figure agreeing.
- rob_top (run T9b, with S7's slices): **SIGNOFF OPEN**, 28 checks passing, setup +6.3 ps at SS, hold +0.6 ps at FF,
  no data pin over the slew limit, levels passing. drc is open on the 572 M4.W.3 markers that the top's drc finds
  over the SRAMs inside the slices, a tool item (below), tried again in this run with the same result
  (runs/top_t9.rst).
- Flat over all eight instances (run F4, T9b with S7): functional setup +8.8 ps at SS and hold +0.4 ps at FF, but
  shift hold -0.4 ps at FF on one top endpoint, and the core clock insertion reaches 607.8 ps at SS against 595 ps
  (runs/own_checks.rst).

The slice's figures come from S7 (commit 7f6b096) and its recorded sign-off run. The top's come from T9b: its
repair at commit a9ea58e, its ECO route at commit 5174e2e, its final stage, GDS and recorded sign-off run at commit
7a6663d (with the pending rows of the commit that records it), and the flat checks (F4) at commit b09de72. T9b's stages before the ECO are T8's (built with
S6's views), and its ECO read S6's views before S6's ECO and S5's clock-latency file, named on make's command line
and kept in the stage's checksum file. A build from a clean checkout therefore runs the top anew with S7's views,
which has not been done: the release run is still to come.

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
- Top timing and slews (T9b): the routed ECO gives long single-load nets repeater chains and repairs setup and hold
  on the routed database; its route step makes each touched net anew and fails on any net left without a wire.
  T8's setup miss (-6.0 ps), hold miss (-1.6 ps) and 25 slew misses (817.8 ps) are gone in sign-off.
- Flat skew: 98.2 ps at SS (F4; F3: 110.9 ps), since S7's leaves no longer detour.
- Mutant survivor 17 of the slice (``u_release_ptr.nxt_tag[16]`` inverted in the walker's select) is equivalent:
  `make check-mutant-17` proves with PDR that no output of ``rob_release_ptr`` changes, and rejects a mutant of the
  same multiplexer's other input with a counterexample (runs/own_checks.rst). No test can catch it, so sign-off's
  mutants check still lists it as a survivor; the slice passes that check (26 of 30 and 14 of 20 needed).
- Scan shift through every chain of the slice and of the flat top passes on the 5:1 layout's final netlists (S6 with
  T8, S7 with T9).
- The hand-off views (`make handoff`, rebuilt from S7 and T9b), the interface document's gaps, the specification's
  stale statements.

Open:

- The top's M4.W.3 markers over the SRAMs inside the slices: the top's drc reads those SRAMs as the kit's empty
  cells, while the slice's own drc, which passes on the same GDS, treats them as black boxes. This is a tool item in
  signoff/pending, and the project's `check-drc-sram` stands in for the rule: it passes when every marker of the
  rule lies over an SRAM of a slice (572 of 572 in T9b) and was seen to fail on a marker moved off them.
- Core clock insertion 607.8 ps at SS flat against 595 ps (F4). Every sink over the limit was on the west side: the
  trunk split at the die's centre, east of the midpoint between the pairs, so the west leg took one buffer more than
  the east leg, and the west end region and pairs 0 and 1 arrived about 20 to 30 ps late. The trunk stage now
  splits midway between the half points (both legs two buffers), and run T10 builds the top again from the trunk
  stage with it: at its clock tree stage the west taps arrive with the east ones and the flat estimate reads 542.6
  to 608.7 ps and skew 66.1 ps (T8: 547.8 to 642.2 ps, 94.4 ps), the latest sinks now in the east region
  (runs/top_t10.rst). T10 routed without violation (before its ECO: setup -11.3 ps at SS against T8's -2.9 ps,
  hold +2.0 ps at FF against -1.6 ps, and T8's 135 long-net slews, which the ECO mends); its ECO, final stage and sign-off are still to come, so the
  build's top database is T10's, not T9b's, until then; T9b's stages are kept beside it.
- Flat shift hold -0.4 ps at FF on one endpoint (``m_axi_rdata[139]`` into ``u_cpl_router/data_q[139]``), whose
  input delay counts from a reference register in a slice of pair 2 while the capturing register is in the west end
  region. The top's own sign-off passes the path.
- Hold is thin at FF: +1.1 ps in the slice, +0.6 ps at the top, +0.4 ps flat.
- The release run (`make signoff` from a clean checkout) has not been made, and no release is named. At the stage
  times of S7 and T8/T9b it takes about 9 hours in sequence (the slice about 2, the top about 4 when its ECO routes
  at the first try, the two sign-off runs about 2.6 and the flat checks about 0.5).

| Target (the specification's) | Measured | Run (see runs/) |
|---|---|---|
| 5:1 strip, aspect 4.95 to 5.05, area at most 185,000 um2 | 4.994:1, 174,344 um2 | T9b sign-off (T7's floorplan, kept since) |
| Slice outline 10,750 to 11,850 um2 | 11,315 um2 (201.5 x 56.2 um) | S7 sign-off |
| Setup and hold closed at SS and FF, per level | slice: setup +23.8 ps at SS, hold +1.1 ps at FF (PASS); top: setup +6.3 ps at SS, hold +0.6 ps at FF (OPEN on drc alone) | S7 sign-off, T9b sign-off |
| Setup and hold closed flat over all eight instances | functional: setup +8.8 ps at SS, hold +0.4 ps at FF; shift: hold -0.4 ps at FF on one top endpoint | F4 |
| Core clock insertion at most 595 ps | 509.6 to 607.8 ps at SS, 370.8 to 447.6 ps at FF, flat | F4 |
| Register clock insertion at most 714 ps | 661.3 ps at SS, flat | F4 |
| Skew at most 100 ps over every core flop and SRAM clock pin, flat | 98.2 ps at SS, 76.8 ps at FF; the slice's own skew 40.3 ps | F4, S7 sign-off |
| One partition clock-latency budget, each instance within 15 ps | budget 169.0 ps at SS, 109.4 ps at FF (S7); instances 8.9 to 10.9 ps under it at SS, 2.9 to 4.5 ps at FF, flat | S7 final, F4 |
| Hold buffers under 10% of cell area | slice 3.16%, top 4.60%, chip 3.47% | F4 (`check-cells`) |
| SLVT at most 35% of cells | 17.44% of the chip's cells | F4 (`check-cells`) |
| Static IR drop at most 3% per rail (2.5% top, 0.5% slice) | slice 0.34% VDD, 0.37% VSS (S7); top 1.39% VDD, 1.43% VSS (T9b); summed 1.74% and 1.80% | S7 and T9b sign-off, `check-ir-sum` |
| Clock pin slew at most 60 ps at TT | slice 33.5 ps, top 37.7 ps | S7 and T9b sign-off |
| Grant to first beat at most 8 cycles, uncontended | 7 cycles on every slice (RTL) | `check_latency` |
| Workload release rate at least 240 Gb/s | 248.8 Gb/s | bench `workload`, S7 and T9b sign-off |
| Peak release 100% of cycles | 100% | bench `peak` |
| Scan shift through every chain | passes on the final netlists of S6 with T8 and of S7 with T9 (8 slice chains, 69 top chains) | `check-scan-shift` |

Timing in each mode, in ps, from each level's sign-off run (register and port paths, against the port budgets)
and from the project's flat check, which times the whole chip with all eight slice instances in one session from
the top's mode files. TNS is 0 wherever WNS is positive.

| Level | Mode | Setup WNS, SS | Setup TNS, SS | Hold WNS, SS | Setup WNS, FF | Hold WNS, FF | Run |
|---|---|---|---|---|---|---|---|
| rob_slice | func | +23.8 | 0 | +25.4 | +113.8 | +1.1 | S7 sign-off |
| rob_slice | shift | +2712.9 | 0 | +25.4 | +2802.9 | +1.1 | S7 sign-off |
| rob_top | func | +6.3 | 0 | +21.4 | +188.4 | +0.6 | T9b sign-off |
| rob_top | shift | +1948.0 | 0 | +21.4 | +2260.6 | +0.6 | T9b sign-off |
| flat | func | +8.8 (slices +28.1) | 0 | +21.4 | +202.0 | +0.4 | F4 |
| flat | shift | +1975.6 | 0 | +25.4 | +2279.2 | -0.4 (TNS -0.4, 1 endpoint) | F4 |

| Level | Die (um) | Utilization | Setup WNS / TNS, SS | Hold WNS, FF | Insertion, SS | Run |
|---|---|---|---|---|---|---|
| rob_slice | 201.5 x 56.2 | 59.2% | +23.8 / 0 ps | +1.1 ps | 169.0 ps mean (150.6 to 190.9), skew 40.3 ps | S7 sign-off (insertion range from the flow) |
| rob_top | 933.1 x 186.8 | 59.6% with the slices | +6.3 / 0 ps | +0.6 ps | top registers 539.1 to 607.8 ps | T9b sign-off (insertion from the flow) |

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
| `make LEVEL=rob_top hold-round` | the slew and hold round on the routed ECO, which the final stage reads (`FINAL_INPUT`; see runs/top_t10.rst) |
| `make LEVEL=rob_top all-stages` | the top from synthesis to GDS and picture, stage by stage (`synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill eco hold-round final gds`), reading the slice's views |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) in build/handoff, with a manifest; see the integration notes |
| `make signoff` | both levels built to GDS (the slice first), the whole recorded sign-off run of each level, then the project's own checks |
| `make -j2 signoff-own` | the project's flat checks: timing, clock, cell shares and IR sum (see the flat checks guide in doc/) |
| `make check-mutant-17` | the equivalence proof of the slice's mutant survivor 17 (SymbiYosys, PDR); `MUTANT_PORT=B` runs it on a mutant it must reject |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_latency.sh`, `scripts/check_fourstate.sh` | grant-to-beat latency and four-state control checks |
| `make check-scan-shift` | the scan shift simulation through every chain of the slice and of the flat top (see the scan guide in doc/) |
| `signoff run signoff/rob_slice.toml` | the whole sign-off of the slice |

The build folder is `build/`.
