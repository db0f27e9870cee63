=========================================
Top T14: the grid for the bumps' feed
=========================================

T14 is the top of commit 3fbddd3 on S9, built from an empty build folder: the slice's supply pins in segments and
the top's M8 and M9 straps at 1.96 um, 1.04 um apart (runs/top_ir_feed.rst). Every stage ran with 12 threads
beside other work. It is the first top whose sign-off configuration feeds the grid at the bumps.

Slice S9
========

S9 is S8's flow built again from an empty build folder at commit e535884, with 8 threads (80 minutes to its
views). Its recorded sign-off at that commit is SIGNOFF PASS, 28 passed, and runs/signoff.csv did not change
(setup +23.8 ps at SS, hold +1.1 ps at FF, 53.89 mW, 5,187.2 um2 of cells); the release bars
(``signoff run --release``, own folder) pass too, 29 passed. Its abstract and netlist view were then written again
by the abstract writer of commit 3fbddd3::

    flow: abstract of 3_4_placed written, obstructed up to M6, 20 supply pin straps in segments at 2 s
    flow: abstract of 6_final written, obstructed up to M6, 20 supply pin straps in segments at 6 s

Grid stage
==========

The grid stage joined each slice's M6 supply pins with 920 M6 to M7 vias a rail, as before, every pin centre line
0.544 um from its nearest M7 strap, and wrote the same feed points as the committed ones::

    flow: VDD 76 bumps, 816 feed points on M9
    flow: VSS 54 bumps, 576 feed points on M9

Stages to the ECO
=================

The trunk's tap arrivals are T10's to T13's (pairs 345.5 to 348.5 ps, ends 416.7 and 416.9 ps). Figures of the
flow's sessions (placement and global-route parasitics, then the extracted route), in ps at SS and FF::

    flow: 3_4_repair slow setup WNS 38.9 ps TNS 0.0 ps, hold WNS 18.4 ps
    flow: 4_2_cts_repair slow slow setup WNS 30.4 ps, hold WNS 32.3 ps TNS 0.0 ps
    flow: global route finished without overflow
    flow: 5_1_grt slow slow setup WNS 30.0 ps, hold WNS 32.1 ps TNS 0.0 ps
    flow: 5_1_grt fast fast setup WNS 207.2 ps, hold WNS 8.1 ps TNS 0.0 ps
    flow: 5498 hold buffers of 400.8 um2, 3.48% of 11528.4 um2 of cells
    flow: routed at 2438 s
    flow: 0 routing violations

The ECO repaired the extracted route (setup -> +10.8 ps at SS, hold +10.0 ps at FF), and its route stopped once on
pins without access; the second attempt routed 2,246 nets again with 0 violations. Read on its own extracted
route, setup had fallen below zero::

    flow: 5_4_eco slow setup WNS -22.4 ps TNS -145.9 ps, hold WNS 28.5 ps
    flow: 5_4_eco fast setup WNS 189.8 ps TNS 0.0 ps, hold WNS 8.7 ps
    flow: 5_4_eco shift fast setup WNS 2275.7 ps, hold WNS 8.9 ps TNS 0.0 ps
    flow: 5995 hold buffers of 437.0 um2, 3.76% of 11610.1 um2 of cells

The worst path runs from ``rel_tready`` through its port buffer and a hold buffer (``u_rel_fifo/hold19507``,
46.3 ps) into ``u_rel_fifo``, where a BUFx2 drives ten loads at a 130 ps slew (``_12031_``, ``_12032_``) into
``out_data_q[241]``: the same input that T12's global route missed on. The gate branch round moved nothing.

The hold round, the last repair on the routed database, repaired slew and hold but not setup. It now repairs
setup too, between its slew and hold repairs (commit 52c69f7). T14's hold round with that change, on the gate
branch round's extracted route::

    flow: 5_5_hold_before slow 2 pins over the slew limit, worst 367.4 ps at u_rel_fifo/out_data_q[96]$_DFFE_PP_/SI
    flow: 5_5_hold_repaired slow no pin over the slew limit
    flow: setup repaired with 0 new cells at 372 s
    flow: 5_5_hold_setup slow setup WNS 12.2 ps TNS 0.0 ps, hold WNS 28.5 ps
    flow: 5_5_hold_setup fast setup WNS 197.3 ps TNS 0.0 ps, hold WNS 8.7 ps
    flow: hold repaired with 21 new cells at 382 s
    flow: 5_5_hold_repaired fast setup WNS 197.3 ps TNS 0.0 ps, hold WNS 10.0 ps
    flow: 6016 hold buffers of 438.6 um2, 3.78% of 11615.6 um2 of cells

The setup repair resized cells and added none. With the shift session's cells, 86 instances were new, resized or
moved. The round's first route stopped on a pin without access
(``u_rel_fifo/g_entry[6].value[156]$_DFF_P_/SE``, DRT-1231, 3 minutes into the detailed route). Its next attempts
stopped at once until commit da824fb: the round looked the named instance up with its brackets unescaped only, and
the database holds them escaped (FLW-0186, "no instance ... to route again"). With the lookup in both forms, as the
ECO stage does, the round ran again from the gate branch round (whose checksum holds the round's script) and its
second route attempt finished::

    flow: the nets of u_rel_fifo/g_entry\[6\].value\[156\]$_DFF_P_ route again, since one of its pins lost its access
    flow: 174 nets to route again, 174 of them made anew
    flow: routed at 1781 s
    flow: 0 routing violations
    flow: 5_5_hold fast fast setup WNS 199.0 ps, hold WNS 9.3 ps TNS 0.0 ps
    flow: 5_5_hold slow slow setup WNS 12.2 ps, hold WNS 28.5 ps TNS 0.0 ps
    flow: 5_5_hold shift fast setup WNS 2275.7 ps, hold WNS 9.3 ps TNS 0.0 ps
    flow: 6016 hold buffers of 438.6 um2, 3.78% of 11615.8 um2 of cells
    flow: 77546 cells of 11914.5 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.6% utilization

The final stage's two-corner hold figures (-21.7 ps and -188.1 ps) are those of the generated ``reg_clk`` with
both corners in one session, which sign-off and the one-corner sessions above do not share. The routed top is
runs/rob_top_t14_routed.png.

Sign-off: make signoff in a clean checkout
==========================================

``make signoff`` ran in a clean checkout of commit 62f5634 whose build folder held S9 and T14. Every stage of both
levels was up to date by its checksums; the make wrote the GDS streams and the slice's views again (the three
Liberty views byte for byte equal, so the top's stages stayed current) and ran the rest::

    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-flat: PASS
    check-clock: PASS
    check-cells: PASS
    check_ir_sum: PASS
    PASS latency: grant to first beat at most 7 cycles on 11 rings (limit 8)
    PASS fourstate: no unknown control output in 430 cycles after reset
    SCAN SHIFT PASS   (8 slice chains; 69 chains of the flat top)
    check-mutant-17: PASS

The slice's recorded figures are unchanged. The top's, against T12's: setup +12.2 ps at SS (T12 +12.1; worst
``u_drr/grant_q[7]``), hold +9.3 ps at FF (T12 +10.0), 11,615.8 um2 of cells, 471.88 mW at TT (431.1 mW of it the
slices), 1,924,724 um of wire, routing PASS with 0 violations (T12's M6 spacing marker is gone), drc PASS (0
judged markers in 358 of 1,786 windows), worst data slew 242.8 ps at FF, clock pin slew 38.3 ps at TT, port skew
23.8 ps on core_clk at SS (at most 44.4), IR 0.50% on VDD and 0.61% on VSS fed at the bumps
(runs/top_ir_feed.rst).

F8, the project's flat checks on both recorded runs (all eight instances in one session a corner and mode), ps:

=================================== ========================== ==========================
Figure                              F8 (T14, S9)               F7 (T12, S8)
=================================== ========================== ==========================
func setup SS, all / top            +12.2 / +12.2              +12.1 / +12.1
func hold FF, all / top             +1.1 / +2.5                +1.1 / +5.0
shift hold FF, all / top            +1.1 / +1.9                +1.1 / +3.9
core insertion SS                   505.2 to 574.2             511.6 to 572.7
core insertion FF                   365.9 to 419.5             370.2 to 419.8
core skew SS / FF                   69.0 / 53.7                61.1 / 49.6
register insertion SS / FF          mean 622.5 / mean 440.8    624.0 / 440.4
slice latency against 169.0 at SS   7.2 to 10.7 under          7.1 to 10.6 under
hold buffers chip / top / slice     3.37% / 4.16% / 3.16%      3.38% / 4.19% / 3.16%
SLVT share of the chip's cells      17.46%                     17.45%
IR sum VDD / VSS                    0.84% / 0.98% (bumps)      1.74% / 1.80% (every strap)
=================================== ========================== ==========================

Register insertion spans 615.3 to 627.2 ps at SS and 436.2 to 445.4 ps at FF in F8. The top's flat hold at FF is 2.5 ps against 9.3 ps in its own sign-off, where the slices are timed by their
Liberty views; it passes with little room.

Hand-off
========

``make handoff`` in the same checkout then wrote the 22 hand-off files from S9's and T14's final databases::

    handoff: build/handoff/rob_top/rob_top.lef written with 965 pins at 21 s
    handoff: build/handoff/rob_top/rob_top_slow.lib written with 965 pins and 1247 arcs for 965 ports at 55 s
    handoff: build/handoff/rob_slice/rob_slice_slow.lib written with 710 pins and 1055 arcs for 710 ports at 30 s
    handoff: build/handoff/manifest.txt lists 22 files

The manifest names the checkout as 62f5634 with local changes: sign-off's ``--record`` had written runs/signoff.csv
in it. The slice's three timing views are byte for byte the ones that the top was built and signed off on.

Release bars
============

``signoff run signoff/rob_top.toml --release -j 12`` in the same checkout, in its own folder, on T14 (80 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compares T14's figures with the runs/signoff.csv that the recorded run wrote. S9's release bars
passed at commit e535884 (29 passed) and were not run again.
