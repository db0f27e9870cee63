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
moved. The round's route stopped on a pin without access
(``u_rel_fifo/g_entry[6].value[156]$_DFF_P_/SE``, DRT-1231, 3 minutes into the detailed route), and its next
three attempts stopped at once: the round looked the named instance up with its brackets unescaped only, and
the database holds them escaped (FLW-0186, "no instance ... to route again"), so the stage failed. The round now
tries both forms, as the ECO stage does. Because the round's script changed, the gate branch round and the hold
round ran again, and they were still running when this record was written. T14's final stage, GDS and sign-off
have not run.
