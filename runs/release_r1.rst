===================================================
Release run R1: release 1.0, top T11, flat check F6
===================================================

R1 is ``make signoff`` in a clean clone of the repository, in a build folder of its own. It began at commit
e60aef4 and was brought forward by ``git pull`` between stages, so that each stage ran on the committed files of
its time: the slice on e60aef4 (the commits up to 7f6c344 changed no input of it), the top up to global route on
7f6c344, the top's ECO on 05b9e39 (no input of those stages changed between the two), and the new gate branch
round, the hold round and the final stage on e55e59d. A stage is rebuilt when its inputs' content changes, not their
dates, so a pull that leaves a stage's inputs alone keeps it. The run was stopped once at the end of a working
session, inside the top's ECO, and picked up again from that stage. The slice's recorded sign-off ran beside the
top's ECO, not after the top as ``make signoff`` orders it. The top's recorded sign-off ran at e55e59d; the clone
was then pulled to commit da26710, which changes only two of the project's checks (no input of a stage), for the
project's checks that ``make signoff`` runs last.

Picking the run up with a make of the top level alone (``make LEVEL=rob_top all-stages``) found the clock tree
stage's inputs changed, and that make was stopped in its first second, before the stage wrote anything but its log
and checksum file. Cause: ``make signoff`` runs each level's make from a make whose level is the slice, and that
make exports the slice's settings. The top's make then inherits every setting that the top's file leaves unset
(``PLACE_DENSITY``, ``SRAM_CLOCK_BUFFERS``, ``ROUTE_LAYER_ADJUSTMENTS``, ``SHIFT_HOLD_MARGIN_PS`` and 16 more).
No script of the top reads any of them, so the top's stages come out the same either way, but they enter the
checksums of stages whose settings list names them (the clock tree stage's names ``SRAM_CLOCK_BUFFERS``). The
checksum file was written back as ``make signoff`` computes it, and the run went on as ``make signoff`` runs the
top. This is a weakness of the flow's make files, listed in the README; the fix (each level's make started without
the other level's settings) changes the top's checksums under ``make signoff``, so it waits until this run is done.

The top that R1 builds is called T11 here: T10's flow with the gate branch round and a hold round margin of 10 ps.

Slice
=====

The slice was built again from its RTL. Its final netlist is byte for byte that of S7, and its recorded sign-off run
(``signoff run signoff/rob_slice.toml --record``, 3 cores, beside the top's ECO) ends::

    figures: ... die_area_um2=11315 ... power_mw=53.89 period_ns=0.8889 setup_slack_ns=0.023829 hold_slack_ns=0.001116 timed_endpoints=21236 ...
    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/rob_slice.toml --release -j 3`` on the same build, in its own output folder::

    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, up to the ECO
==================

T11's stages up to and including the ECO are T10's flow unchanged, and they read as T10 did: setup +29.8 ps at SS and
hold +8.0 ps at FF at global route, 5,984 hold buffers. The ECO's route stopped three times on a pin without access
(DRT-1231), on the same flops as T10's, and its fourth attempt routed with no violation::

    flow: 5_4_eco slow setup WNS 15.5 ps TNS 0.0 ps, hold WNS 28.2 ps
    flow: 5_4_eco fast setup WNS 205.2 ps TNS 0.0 ps, hold WNS -5.7 ps
    flow: 5_4_eco slow 9 pins over 300.0 ps, worst 364.2 ps at wire19537/A
    flow: 6432 hold buffers of 468.9 um2, 4.03% of 11645.7 um2 of cells

The ECO's route stopped on two pins at once in its first attempt, and the stage named only the first, so each
attempt added one instance. The rounds after the ECO now name every such pin; the ECO stage itself is unchanged in
this run.

Gate branch round
=================

Cause. F5's latest sinks were the release FIFO's gated entries (``clock_registers_east_gates``, 580.6 to 599.7 ps
flat at SS, about 20 ps after the east region's free registers). T10's record put the branch's 66.4 ps first stage
down to seven gates far apart. They are not: in T10's clock tree database the seven gates lie within 5 um of each
other, at x = 913.1 to 913.6 um and y = 79.4 to 85.3 um, while the branch root (BUFx16f) stands at (915.4, 117.5) um,
35 um north of them and 115 um from its feed at ``clock_tap_east_2`` (824.7, 93.4). Before the tree the gates stood at
y = 114.8 to 120.2 um: the clock tree stage places the root at the centre of its gates, and the tree builder then
moves each gate to the centre of its registers. The west branch has the same fault: its eight cluster buffers
stood 18 to 27 um from their gates.

Estimate. On T10's final database with placement parasitics, the root moved to the centre of its gates brought the
release FIFO's gated registers from 595.1 ps mean (605.0 latest) to 575.2 ps (585.5) at SS, and 17 ps earlier at FF.
Those registers' launches come earlier by as much: T10's worst hold from a gated entry into another register was
+11.9 ps at FF (into ``u_rel_fifo/out_data_q`` scan inputs), and setup into the entries +53.1 ps at SS.

Fix: a gate branch round on the routed ECO (stage ``5_4_gates``, ``make LEVEL=rob_top gate-roots``) moves each
cluster buffer, then each root, to the centre of the pins that it drives, legalizes the moved cells with every other
cell held, and routes their nets again as the hold round routes its cells. The hold round then repairs on the gate
round's extraction. The clock tree stage keeps its placement for now, since changing it rebuilds the top from that
stage.

T11's gate branch round (12 threads, 36 minutes, most of it the router's set-up on the whole top)::

    flow: clock_gates_west_0 with 8 loads moves 25.6 um, from (19.7, 82.6) to (15.3, 61.4) um
    ...
    flow: clock_gates_west_7 with 8 loads moves 18.7 um, from (23.3, 118.8) to (18.7, 132.9) um
    flow: clock_registers_west_gates with 8 loads moves 7.9 um, from (20.8, 96.7) to (16.0, 93.6) um
    flow: clock_registers_east_gates with 7 loads moves 37.2 um, from (915.4, 117.5) to (913.3, 82.3) um
    flow: 12 nets to route again, 12 of them made anew
    flow: 0 routing violations
    flow: 0 signal nets without a wire
    flow: 5_4_gates slow 9 pins over the slew limit, worst 364.4 ps at wire19537/A

A flat clock check on the gate round's routed netlist and extraction (the project's flat timing script, functional
mode, with R1's slice from its sign-off run; the top's parasitics from the flow's extraction, which uses the same
rules as sign-off's) read, against F5 on T10:

=============================== ===================== =====================
Flat, functional (ps)           F5 (T10 with S7)      T11 gate round
=============================== ===================== =====================
Core insertion, SS              505.6 to 599.7        505.5 to 568.9
Core insertion, FF              366.5 to 446.3        366.5 to 418.8
Core skew, SS / FF              94.1 / 79.8           63.4 / 52.3
Register clock insertion, SS    637.4                 623.8
Setup WNS, SS                   +2.5                  +13.5
Hold WNS, FF                    +1.1 (slices)         -1.6 (top, 12 endpoints)
=============================== ===================== =====================

The core insertion is now 26.1 ps inside the limit. The 12 hold misses at FF are the gated entries' launches that
came earlier, which the hold round repairs next.

Hold round
==========

The hold round's margin is now 10 ps (it was 5): F5 read -0.04 ps at FF in shift on a top input path that the round
had repaired to 5 ps in the top's own sessions, and the slices' registers arrive up to 4.4 ps before their budget at
FF in flat timing. At 10 ps T10's final would have had 115 endpoints to repair at FF. On the gate round's extraction::

    flow: 5_5_hold_before slow setup WNS 11.4 ps TNS 0.0 ps, hold WNS 24.6 ps
    flow: 5_5_hold_before fast setup WNS 197.2 ps TNS 0.0 ps, hold WNS -1.6 ps
    flow: 5_5_hold_repaired slow no pin over the slew limit
    flow: hold repaired with 135 new cells at 427 s
    flow: 5_5_hold_repaired slow setup WNS 11.4 ps TNS 0.0 ps, hold WNS 32.9 ps
    flow: 5_5_hold_repaired fast setup WNS 197.2 ps TNS 0.0 ps, hold WNS 10.0 ps

The one-corner and shift sessions then added 1 and 20 hold buffers (the slow session none), and the route step
legalized the 208 new, resized or moved cells and routed their 408 nets (12 threads, 41 minutes, 26 of them detailed
route) with no violation. On its own extraction, in the report sessions::

    flow: 0 routing violations
    flow: 0 signal nets without a wire
    flow: 5_5_hold slow no pin over the slew limit
    flow: 5_5_hold fast no pin over the slew limit
    flow: 5_5_hold typical no pin over the slew limit
    flow: 5_5_hold fast fast setup WNS 197.6 ps, hold WNS 10.0 ps TNS 0.0 ps
    flow: 5_5_hold slow slow setup WNS 13.3 ps, hold WNS 32.9 ps TNS 0.0 ps
    flow: 5_5_hold shift fast setup WNS 2289.8 ps, hold WNS 8.0 ps TNS 0.0 ps
    flow: 6588 hold buffers of 480.3 um2, 4.12% of 11660.7 um2 of cells

Final stage and flat checks (F6p)
=================================

The final stage read the hold round's database (setup +13.3 ps at SS in the flow's report). T11's sign-off run had
not run when this was written, so the project's flat checks ran on the final stage's netlist and extraction
(``make -k -j2 check-flat check-clock check-cells`` with ``TOP_NETLIST`` and ``TOP_PARASITICS`` set to them; the
extraction uses the same rules as sign-off's parasitics, and for the slice sign-off's own) with R1's slice from its
sign-off run. check-ir-sum and check-drc-sram need the top's sign-off reports and were not run. All three checks
pass:

=============================== ===================== =====================
Flat (ps)                       F5 (T10 with S7)      F6p (T11 with R1's slice)
=============================== ===================== =====================
Setup WNS, SS, functional       +2.5                  +13.8
Hold WNS, FF, functional        +1.1 (top +1.9)       +1.1 (top +2.2)
Setup WNS, SS, shift            +1576.6               +1559.3
Hold WNS, FF, shift             -0.04 (1 endpoint)    +1.1 (top +1.2)
Core insertion, SS              505.6 to 599.7        505.7 to 569.2
Core insertion, FF              366.5 to 446.3        366.6 to 418.9
Core skew, SS / FF              94.1 / 79.8           63.4 / 52.3
Register clock insertion, SS    637.4                 624.0
Instances against budget, SS    -7.2 to -10.7         -7.2 to -10.7
Instances against budget, FF    -1.8 to -4.4          -1.8 to -4.4
Hold buffers, top / chip        4.44% / 3.44%         4.53% / 3.46%
SLVT, chip                      17.45%                17.45%
=============================== ===================== =====================

The top's worst shift hold path at FF is now ``m_axi_rdata[212]`` into ``u_cpl_router/data_q[212]`` (+1.2 ps), an
input path timed from a slice register's clock, which the top's own shift session reads at +8.0 ps or more; the
functional setup path is again ``u_core_rst_east`` to ``req_ready``, an output budget.

Top sign-off
============

``signoff run signoff/rob_top.toml -j 12 --record`` on T11, in the release clone at commit e55e59d (2 h 24 min, beside
the project's checks below). The drc check reads the same 572 M4.W.3 markers as on T8, T9b and T10, every one over
an SRAM inside a slice; its pending row is a tool item and was tried again here. Every other check passes::

    OPEN  drc          3 of 4 items passed, 4022 s
            fail rule/M4.W.3: 572 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (710.10, 14.90) in rob_top, ... [open: tool: ...]
    PASS  electrical   13 of 13 items passed, 4066 s
    PASS  slack        36 of 36 items passed, 4081 s
    PASS  ir           2 of 2 items passed, 6260 s
    PASS  lvs          7 of 7 items passed, 6541 s
    figures: ... die_area_um2=1.7434e+05 core_area_um2=1.7185e+05 cell_area_um2=11661 wire_length_um=1.9276e+06 power_mw=471.98 period_ns=0.8889 setup_slack_ns=0.013292 hold_slack_ns=0.009997 timed_endpoints=51137 ... die_aspect_ratio=4.9942
    SIGNOFF OPEN rob_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The M4.W.3 markers were read again against the deck and the layouts. The rule flags M4 edges running north-south
that are 48, 96, ... 480 nm long, even multiples of M4's 24 nm minimum width. Each marker is such an edge of one of
the slice's via pads onto the SRAMs' M4 supply bars: the slice's grid connects M5 to those bars with
``via4_5_216_96`` (M4 pad 0.216 x 0.096 um), the bars' own height in the kit's SRAM LEF (0.096 um, itself an even
multiple). The slice's drc takes the SRAMs as black boxes and so does not read the pads; the top's drc reads the
SRAMs as the kit's empty cells and reads them alone. A pad 0.120 um tall (five times the minimum) is expected to meet the rule
at the top while still covering the bar; that change, made in the slice's final stage after this run, is recorded
in the M4.W.3 pads record (runs/m4_pads.rst).

Its slack items, in ps, against T10's sign-off:

=============================== ===================== =====================
rob_top sign-off (ps)           T10                   T11 (R1)
=============================== ===================== =====================
Setup, functional, SS           +15.9                 +13.3 (rel_tready into a release FIFO gate's enable)
Setup, functional, FF           +206.4                +197.7
Hold, functional, SS            +29.6                 +32.9
Hold, functional, FF            +5.1                  +10.0 (into u_rel_fifo/read_ptr[1] SI)
Setup, shift, SS / FF           +1972.5 / +2284.7     +1970.0 / +2282.8
Hold, shift, FF                 +5.1                  +10.0
Worst data slew, SS             under 320             290.7 (port_scan_out_49/A)
Clock pin slew, TT              40.8                  40.8
IR drop VDD / VSS               1.39% / 1.43%         1.39% / 1.43%
Power, TT, workload             472.0 mW              472.0 mW
=============================== ===================== =====================

The top signs off on every check but the drc tool item, as T10 did. Against T10, hold at FF gained 4.9 ps (the hold
round's wider margin) and setup at SS lost 2.6 ps. T11's worst setup path runs from the input ``rel_tready`` into
the enable of a release FIFO entry's clock gate; the gate round put those gates' clock root beside them, which
brings their clock earlier and so shortens the time an input has to reach them. The recorded figures are in
runs/signoff.csv.

Flat checks on sign-off data (F6)
=================================

``make -k signoff-own check-latency check-fourstate`` and ``make -k check-scan-shift check-mutant-17`` in the
release clone, on the two sign-off runs' netlists and parasitics (the flat sessions ran at commit e55e59d, the rest
at commit da26710, which changes only the latency and four-state checks; see below). F6 reads exactly as F6p did,
since the flow's final extraction and sign-off's use the same rules: the flat timing, clock and cell figures in the
table above stand for F6 too. Every check passes::

    check-flat: PASS
    check-clock: PASS
    check_cells: PASS
    check_ir_sum: VDD       0.3421     1.3947   1.7368    12.15     3.00
    check_ir_sum: VSS       0.3701     1.4334   1.8035    12.59     3.00
    check_ir_sum: PASS
    check_drc_sram: 572 M4.W.3 markers, 572 over an SRAM, 0 elsewhere
    check_drc_sram: PASS
    PASS latency: grant to first beat at most 7 cycles on 11 rings (limit 8)
    PASS fourstate: no unknown control output in 430 cycles after reset
    SCAN SHIFT PASS (slice: 8 chains; flat top: 69 chains)
    check-mutant-17: PASS (pin A: no output of rob_release_ptr changes under any inputs from a start of zeros, proved by PDR in 85 s)

Flat timing per group, from build/checks/flat/<mode>_<corner>.timing.txt (WNS in ps; TNS is 0 and no endpoint fails
in any group; the slice row gives the worst of the eight instances, which read alike within 0.1 ps except in shift
setup):

============== ===================== ===================== ====================== ======================
Group          func SS, setup / hold func FF, setup / hold shift SS, setup / hold shift FF, setup / hold
============== ===================== ===================== ====================== ======================
u_slice_0 to 7 +28.1 / +25.4         +341.3 / +1.1         +2236.0 / +25.4        +2551.5 / +1.1
rob_top        +13.8 / +32.9         +200.1 / +2.2         +1559.3 / +32.9        +2005.8 / +1.2
all            +13.8 / +25.4         +200.1 / +1.1         +1559.3 / +25.4        +2005.8 / +1.1
============== ===================== ===================== ====================== ======================

The latency and four-state checks had stopped on their inputs since commit 240fc4e, which listed the slice as a
macro of the top's design file: both looked for an SRAM model of every macro, found none for the slice, and failed
before building (``FAIL latency: missing SRAM model .../rtl/models/rob_slice.v``). The README's latency figure of
7 cycles came from the check's run before that commit. Commit da26710 takes a macro whose module is in the RTL files
from its RTL, and still stops on a macro with neither a model nor a module (seen on a copy of the design file with
an unknown macro). On the frozen RTL the check reads 7 cycles again.

Hand-off views
==============

``make handoff`` in the release clone, from R1's final databases (each built at commit e55e59d), wrote 22 files and
its manifest in build/handoff:

==================================== ========================= ====================================================
File                                 Bytes                     Made by
==================================== ========================= ====================================================
rob_slice.gds                        71,032,678                copy of the slice's final GDS
rob_slice.lef                        111,678                   the slice's abstract, the one the top was built from
rob_slice.v                          7,252,330                 the slice's final netlist
rob_slice_slow.lib, _typical, _fast  589,949; 589,369; 589,454 write_timing_model, one corner a session
rob_slice_slow.spef, _typical, _fast 79,382,155 each           the slice's final extraction (one set of rules)
rob_slice.func.sdc, .shift.sdc       2,607; 1,810              the mode files with their reference registers named
rob_top.gds                          353,239,640               copy of the top's final GDS
rob_top.lef                          163,744                   write_abstract_lef on the top's final database
rob_top.v                            10,498,843                the top's final netlist
rob_top_slow.lib, _typical, _fast    724,018; 722,714; 722,144 write_timing_model, one corner a session
rob_top_slow.spef, _typical, _fast   195,602,923 each          the top's final extraction (one set of rules)
rob_top.func.sdc, .shift.sdc         5,476; 2,268              the mode files with their reference registers named
==================================== ========================= ====================================================

Release verdicts
================

=========== ================================================ ==============================================
Level       Recorded sign-off (``--record``)                 Release bars (``--release``)
=========== ================================================ ==============================================
rob_slice   SIGNOFF PASS, 28 passed                          SIGNOFF PASS, 29 passed
rob_top     SIGNOFF OPEN, 28 passed, open: drc (tool item)   not run: the top does not pass
=========== ================================================ ==============================================

The release bars allow nothing open, so the top, open on its drc item, was not run under them. Release 1.0 is named
on these results: the slice signed off, the top open on the drc tool item alone, and every
project check passing on the flat design. The design as a whole is not signed off.
