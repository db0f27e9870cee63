====================================================
The top's routed ECO and its unrouted nets (T9, T9b)
====================================================

Run T9 is T8's filled route with the top's ECO stage run to the end of its route, and the final stage and GDS with
the slices of S7. Every stage up to the fill is T8's. Its route left 538 nets without a wire (below); run T9b is the
fixed route step on the same repair.

ECO
===

T8's sign-off found two single-load nets over the slew limit, ``stage_ring[2]`` and ``[6]``, which run 442 and
278 um from a BUFx2 in the release path to the release FIFO at the east end (817.8 ps at SS on the FIFO's pin). The
ECO of T8 gave each one repeater halfway, which still left 139 to 221 um on a BUFx2. A single-load net over the
limit now gets a chain of repeaters at most 100 um apart::

    flow: 2 data nets over the limit after repair: {stage_ring\[2\]} {stage_ring\[6\]}
    flow: stage_ring\[2\] split, its load 442.0 um away behind 4 repeaters
    flow: stage_ring\[6\] split, its load 277.9 um away behind 2 repeaters

Its repair on T8's extracted wires, as in T8 (the repeaters' input nets still carry the old wire's parasitics
there, hence the 349.9 ps)::

    flow: 5_4_eco_before slow setup WNS -2.9 ps TNS -6.6 ps, hold WNS 26.7 ps
    flow: 5_4_eco_before fast setup WNS 184.4 ps TNS 0.0 ps, hold WNS -1.6 ps
    flow: 5_4_eco_repaired slow setup WNS 10.3 ps TNS 0.0 ps, hold WNS 25.2 ps
    flow: 5_4_eco_repaired fast setup WNS 190.5 ps TNS 0.0 ps, hold WNS 10.0 ps
    flow: 5_4_eco_repaired slow 4 pins over 300.0 ps, worst 349.9 ps at eco_split_5/A

The hold sessions then added 175 cells (8 at FF, 167 in the shift mode). The route changed 1,560 instances and
routed 2,806 nets again. Its first two runs stopped on pins without access (DRT-1231 at the SE pin of
``u_ar_arb/g_queue[6].g_entry[1].value[6]`` and of ``u_rel_fifo/g_entry[1].value[175]``), beside the flop that
the settings name from T8; the third routed in 63 minutes on 6 threads with no violation. On its own extraction::

    flow: 5_4_eco slow setup WNS 13.1 ps TNS 0.0 ps, hold WNS 25.0 ps
    flow: 5_4_eco slow no pin over its slew limit
    flow: 5_4_eco typical 0 clock pins over 50 ps, worst 38.6 ps at u_rel_fifo/g_entry[2].value[180]$_DFF_P_/CLK
    flow: 5_4_eco fast fast setup WNS 193.0 ps, hold WNS -19.1 ps TNS -101.0 ps
    flow: 6674 hold buffers of 486.5 um2, 4.19% of 11615.0 um2 of cells

These figures are not those of a routed top. A flat timing run on this database stopped on 79 drivers whose nets
were only partly annotated (``load_slew18919/Y`` to ``u_slice_7/hold6721/A`` among them), and the database holds
538 signal nets with no wire: every one made by the repair session (``net188xx``, ``wire188xx``, ``load_slew188xx``
and the like). The route step had handed each touched net to ``grt::add_net_to_route``, but the repair and hold
sessions had made or changed those nets before the route step's incremental global route began, so the router did
not know them and gave them no guides; the detailed router then routed the changed nets that still had T8's guides
and skipped the new ones, and reported no violation. The sign-off run of T9 that had been started was stopped.
The setup figure above is therefore optimistic, and the hold figure at FF, whose worst path runs through two of
those unrouted buffers (``load_slew19153``, ``wire19152``), counts no wire on them.

The route step now makes each touched net anew in its own session (pins, type, rule and dont-touch kept; a net with
a port has its cells' pins connected again), stops if a touched net has no global route, and fails if any signal
net with two or more pins is left without a wire after detailed routing. Run T9b is that route step again on the
same repaired database.

Final stage
===========

The final stage reads the ECO's database (FINAL_INPUT = 5_4_eco) and the slices' views of S7, and the GDS merges
S7's. Its figures below are those of the partly routed database, with the 538 nets unannotated. make was told to
leave the ECO's database as it was (``-o``), since its inputs name S6's views, which are the views that T8 and its
ECO were built with. Both corners in one session::

    flow: 6_final slow setup WNS 13.1 ps TNS 0.0 ps, hold WNS -18.3 ps
    flow: clock arrival slow   flop   11168    575.2    535.7    605.9     70.2     16.5
    flow: clock arrival slow   sram       8    392.1    374.8    413.4     38.6     15.4
    flow: 78093 cells of 11913.8 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.6% utilization

(The two-corner hold figures include the false ``reg_clk`` latency, as in T7 and T8; the "sram" row is the
slices' clock pins.) The top's latest register, at 605.9 ps, is later than T8's 599.6 ps: the ECO's resizing of
the leaf drivers of registers later than 590 ps did not bring them in.

========================= ===================== ========================
Figure (flow)             T8                    T9 (538 nets unrouted)
========================= ===================== ========================
Setup WNS / TNS at SS     -2.9 / -6.6 ps        +13.1 / 0 ps
Hold WNS at FF            -1.6 ps (ECO input)   -19.1 ps
Data pins over 300 ps     135 (1088.5 ps)       0
Top registers at SS       534.5-599.6 ps        535.7-605.9 ps
Hold buffers              3.85%                 4.19%
========================= ===================== ========================

T9b
===

The fixed route step, run again on the same repaired database (``5_4_eco_edit.odb``) on 14 threads, made 2,806 of
the 2,811 touched nets anew, and every one had guides after the global route. Its first detailed route stopped in
the third pass on a pin without access (DRT-1231 at the SE pin of ``u_req_in/main_q[27]``); the second, with that
flop's nets routed again too, finished its route 43 minutes into the step::

    flow: 2811 nets to route again, 2806 of them made anew
    flow: 0 routing violations
    flow: 0 signal nets without a wire
    flow: 5_4_eco slow setup WNS 6.3 ps TNS 0.0 ps, hold WNS 21.4 ps
    flow: 5_4_eco fast setup WNS 185.2 ps TNS 0.0 ps, hold WNS 0.6 ps
    flow: 5_4_eco slow no pin over its slew limit
    flow: 5_4_eco typical 0 clock pins over 50 ps, worst 37.7 ps at u_rel_fifo/g_entry[6].value[204]$_DFF_P_/CLK

These are the ECO stage's own figures on its own extraction, with the register clock set aside. Its first hold
session, the fast corner alone with the register clock included, reads the same::

    flow: 5_4_eco fast fast setup WNS 188.3 ps, hold WNS 0.6 ps TNS 0.0 ps
    flow: 6674 hold buffers of 486.5 um2, 4.19% of 11615.0 um2 of cells

With every net routed, setup at SS is +6.3 ps, no data pin is over the limit and hold at FF is +0.6 ps: T9's
-19.1 ps came from the unrouted nets. The slow and shift hold sessions were stopped, and the final stage, the GDS
and a sign-off run of T9b were not made in this session; the top's database in the build is T9b's ECO database,
and its final stage is still T9's.

T9b final stage
---------------

The final stage then read T9b's ECO database (make was told to leave the ECO's database as it was, ``-o``, since
T9b's ECO read S6's views before its ECO and S5's latency file, named on make's command line and kept in
``5_4_eco.sum``), the slices' views of S7, and merged S7's GDS. Both corners in one session::

    flow: 6_final slow setup WNS 6.3 ps TNS 0.0 ps, hold WNS -15.7 ps
    flow: 6674 hold buffers of 486.5 um2, 4.19% of 11615.0 um2 of cells
    flow: clock arrival slow   flop   11168    575.6    539.1    607.8     68.7     16.9
    flow: clock arrival slow   sram       8    394.1    375.4    416.7     41.3     16.7
    flow: 78093 cells of 11913.8 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.6% utilization

The two-corner hold figures include the false ``reg_clk`` latency, as in T7 to T9. The top's latest register
arrives at 607.8 ps at SS, against 599.6 ps in T8, and the slices' clock pins at 375.4 to 416.7 ps.

T9b sign-off
------------

The sign-off run of T9b (``signoff run signoff/rob_top.toml -j 12 --record``, 2 h 10 min, with S7's views and GDS)
ends SIGNOFF OPEN: 28 checks pass, and drc is open on its one pending row, the 572 M4.W.3 markers over the SRAMs
inside the slices (a tool row; tried again in this run, the same markers, all over an SRAM by ``check-drc-sram``)::

    PASS  electrical   13 of 13 items passed, 3691 s
    PASS  slack        36 of 36 items passed, 3698 s
    OPEN  drc          3 of 4 items passed, 4766 s
    PASS  ir           2 of 2 items passed, 6351 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN rob_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

================================ ========================= =========================
Figure (sign-off)                T8                        T9b
================================ ========================= =========================
Setup WNS / TNS, SS              -6.0 / -30.2 ps           +6.3 / 0 ps
Hold WNS, FF (both modes)        -1.6 ps                   +0.6 ps
Hold WNS, TT / SS                not recorded              +13.0 / +21.4 ps
Data pins over 320 ps, SS        25 (817.8 ps)             0
Clock pin slew, TT               not recorded              37.7 ps (limit 60)
Port skew, core_clk, SS          not recorded              11.0 ps (limit 44.4)
IR drop VDD / VSS                1.40% / 1.44%             1.39% / 1.43%
Power, TT, workload              472.6 mW                  471.5 mW
levels                           open (S6's GDS)           pass (S7's GDS)
================================ ========================= =========================

The worst setup path runs from ``rel_tready`` into the release FIFO's clock gate enable
(``u_rel_fifo/g_entry[5].u_gate.u_icg/ENA``), the worst hold path from ``u_rel_pad_3/out_data[169]`` into an SI pin
of the release FIFO, as the flow read them. The sign-off's drc ran on 358 of the die's 1,786 windows, as it draws
them.
