=============================
Top T10: trunk split (so far)
=============================

T9b's flat check (F4) put every core sink over 595 ps on the west side of the strip: 2,009 registers of
``u_ar_arb`` and 559 of ``u_regs`` in the west end region, and 199 in the slices of pair 0, whose pins arrived
about 30 ps after those of pairs 2 and 3. The trunk stage's report of T8 shows the cause::

    flow: clock_east_half 2 buffers
    flow: clock_west_half 3 buffers
    flow: tap west  buffer input arrival 436.9 ps
    flow: tap pair0 buffer input arrival 368.9 ps
    flow: tap pair2 buffer input arrival 345.3 ps
    flow: tap east  buffer input arrival 416.5 ps

The trunk split at the die's centre (x = 466.6 um), but the half points lie at x = 239.4 and 666.2 um, since the
west end region is narrower than the east one. The west leg was 227 um long and took three buffers at the 110 um
spacing, the east leg 200 um and two, so everything below the west half arrived one buffer (about 20 ps at the
estimate) later.

The trunk stage now splits midway between the two half points (x = 452.8 um), so that both legs are 213 um long and
take two buffers each. T10 is the top built again from its trunk stage with that change and with S7's views; the
stages before the trunk are T8's and unchanged.

Trunk stage::

    flow: clock_west_half 2 buffers
    flow: tap west  buffer input arrival 416.7 ps
    flow: tap pair0 buffer input arrival 348.5 ps
    flow: tap pair1 buffer input arrival 346.7 ps
    flow: tap pair2 buffer input arrival 345.5 ps
    flow: tap pair3 buffer input arrival 347.2 ps
    flow: tap east  buffer input arrival 416.9 ps

Clock tree stage, at SS (placement parasitics, the branches padded to the slices' arrival)::

    flow: slow   west_gates    3072    577.2    570.5    585.3
    flow: slow   east_gates    1876    601.4    594.2    608.7
    flow: slow   slices           8    570.4    567.9    572.2
    flow: slow   flat insertion 542.6 to 608.7 ps, skew 66.1 ps

=============================== ===================== =====================
Figure at the clock tree stage  T8                    T10
=============================== ===================== =====================
West tap, trunk estimate        436.9 ps              416.7 ps
Pair taps, trunk estimate       345.3 to 368.9 ps     345.5 to 348.5 ps
West gated registers, SS        588.4 to 602.8 ps     570.5 to 585.3 ps
East gated registers, SS        589.9 to 603.2 ps     594.2 to 608.7 ps
Slice clock pins, SS            398.2 to 420.4 ps     398.9 to 403.2 ps
Flat insertion, SS (estimate)   547.8 to 642.2 ps     542.6 to 608.7 ps
Flat skew, SS (estimate)        94.4 ps               66.1 ps
=============================== ===================== =====================

T8's flat estimate includes S5's detoured slice leaves; T10's reads S7's. The west side now arrives with the
east, and the latest sinks at the estimate are the east region's gated registers (``u_rel_fifo``), at 608.7 ps.
In T8 the same registers read 603.2 ps at this stage and 590.6 ps routed and flat (F4), so T10's routed figure is
expected near the 595 ps limit, not clearly under it. After the tree, T10's timing repair and global route read as T8's did (flow figures, placement and global-route
parasitics)::

    flow: 4_2_cts_repair slow setup WNS 30.4 ps TNS 0.0 ps, hold WNS 24.9 ps
    flow: 4_2_cts_repair fast setup WNS 216.9 ps TNS 0.0 ps, hold WNS 7.7 ps
    flow: global route finished without overflow
    flow: 5_1_grt slow setup WNS 29.8 ps TNS 0.0 ps, hold WNS 28.8 ps
    flow: 5_1_grt fast setup WNS 206.9 ps TNS 0.0 ps, hold WNS 8.0 ps
    flow: 5984 hold buffers of 436.2 um2, 3.77% of 11557.4 um2 of cells

=============================== ===================== =====================
Figure at global route (flow)   T8                    T10
=============================== ===================== =====================
Setup WNS / TNS, SS             +26.7 / 0 ps          +29.8 / 0 ps
Hold WNS, FF                    +7.4 ps               +8.0 ps
Overflow                        none                  none
Hold buffers                    3.84%                 3.77%
=============================== ===================== =====================

The detailed route (12 threads) finished in 66 minutes with no violation. The ECO stage's first reading of the
routed database, on its own extraction and before any change::

    flow: 0 routing violations
    flow: 5_4_eco_before slow setup WNS -11.3 ps TNS -61.9 ps, hold WNS 27.6 ps
    flow: 5_4_eco_before fast setup WNS 176.1 ps TNS 0.0 ps, hold WNS 2.0 ps
    flow: 5_4_eco_before slow 135 pins over 300.0 ps, worst 1090.2 ps at u_slice_5/scan_in[0]
    flow: 5_4_eco_before typical 0 clock pins over 50 ps, worst 47.6 ps at u_slice_4/clk

=============================== ===================== =====================
Routed, before the ECO (flow)   T8                    T10
=============================== ===================== =====================
Setup WNS / TNS, SS             -2.9 / -6.6 ps        -11.3 / -61.9 ps
Hold WNS, FF                    -1.6 ps               +2.0 ps
Data pins over 300 ps, SS       135 (1088.5 ps)       135 (1090.2 ps)
Worst clock pin slew, TT        37.8 ps               47.6 ps
=============================== ===================== =====================

The ECO's repair step resized 20 clock leaf buffers of the east region's gated branches from BUFx8 to BUFx16f (their
registers arrived after 590 ps at SS), repaired slew, and gave ``stage_ring[2]`` four repeaters over 430.2 um and
``stage_ring[6]`` two over 256.4 um. Its route stopped three times on a pin without access (DRT-1231), each time on
a flop beside the changed cells that the step then named and routed again (``u_rel_fifo/g_entry[6].value[252]``,
``u_regs/rdata_q[27]``, ``u_ar_arb/g_queue[2].g_entry[3].value[25]``); the fourth attempt routed 2,305 nets in 36
minutes (12 threads) with no violation and no net left without a wire. On its own extraction (flow)::

    flow: 5_4_eco_repaired slow setup WNS 15.2 ps TNS 0.0 ps, hold WNS 30.0 ps
    flow: 5_4_eco_repaired fast setup WNS 187.2 ps TNS 0.0 ps, hold WNS 10.0 ps
    flow: 0 routing violations
    flow: 0 signal nets without a wire
    flow: 5_4_eco slow setup WNS 15.5 ps TNS 0.0 ps, hold WNS 28.2 ps
    flow: 5_4_eco fast setup WNS 205.2 ps TNS 0.0 ps, hold WNS -5.7 ps
    flow: 5_4_eco slow 9 pins over 300.0 ps, worst 364.2 ps at wire19537/A
    flow: 5_4_eco typical 0 clock pins over 50 ps, worst 47.6 ps at u_slice_4/clk
    flow: 6432 hold buffers of 468.9 um2, 4.03% of 11645.7 um2 of cells

Two misses were left, both made by the ECO's own route:

- Hold -5.7 ps at FF on one scan hop, ``u_rel_pad_3/out_data[198]`` into the scan input of
  ``u_rel_fifo/g_entry[4].value[259]`` (10.2 ps of wire, launch clock 365.7 ps, capture 461.6 ps), which the ECO's
  repair had taken to +10 ps on the unrouted input. The one-corner hold sessions leave the core clock's own paths to
  the shift session, and that session does not see this register at all: the shift mode holds ``scan_en`` at 1, and
  OpenSTA passes no clock edge through a clock gate whose test enable is held high, so every register behind a gate
  is untimed there (4,948 scan inputs in the flat chip). Its hold before the ECO's route was repaired only by the
  ECO's repair step, which times all corners with the enable free.
- 5 pins over the 320 ps limit at SS (9 over the ECO's 300 ps), worst 364.2 ps at ``wire19537/A``: BUFx2 repeaters
  about 118 um apart whose nets the route took on longer tracks after the repair step had sized them.

Fix: a hold round on the routed ECO (stage ``5_5_hold``, ``make LEVEL=rob_top hold-round``), on the ECO's own
extraction: slew repair against the ECO's limit, hold repair at every corner with the register clock's checks set
aside (as in the ECO's repair step), the one-corner and shift hold sessions, then the changed cells legalized and
routed as in the ECO. The final stage reads it. Its hold margin is 5 ps, room for flat timing reading a top path worse than the top's
own run does (F4: 0.4 ps on one shift path).

The hold round (12 threads) repaired the 9 slews on the estimate of the routed wires, added 11 hold buffers, and
routed the 63 new, resized or moved cells' 115 nets in 44 minutes (most of it the router's set-up on the whole top)
with no violation. On its own extraction, in the one-corner and shift report sessions (flow)::

    flow: 5_5_hold_repaired slow no pin over the slew limit
    flow: hold repaired with 11 new cells at 552 s
    flow: 0 routing violations
    flow: 0 signal nets without a wire
    flow: 5_5_hold slow no pin over the slew limit
    flow: 5_5_hold fast no pin over the slew limit
    flow: 5_5_hold typical no pin over the slew limit
    flow: 5_5_hold fast fast setup WNS 206.4 ps, hold WNS 5.1 ps TNS 0.0 ps
    flow: 5_5_hold slow slow setup WNS 15.9 ps, hold WNS 29.6 ps TNS 0.0 ps
    flow: 5_5_hold shift slow setup WNS 1979.2 ps, hold WNS 32.9 ps TNS 0.0 ps
    flow: 5_5_hold shift fast setup WNS 2296.0 ps, hold WNS 7.1 ps TNS 0.0 ps
    flow: 6443 hold buffers of 469.7 um2, 4.03% of 11650.1 um2 of cells

=============================== ===================== ===================== =====================
Routed (flow)                   T9b (ECO)             T10 (ECO)             T10 (hold round)
=============================== ===================== ===================== =====================
Setup WNS / TNS, SS             +6.3 / 0 ps           +15.5 / 0 ps          +15.9 / 0 ps
Hold WNS, FF (functional)       +0.6 ps               -5.7 ps (1 endpoint)  +5.1 ps
Data pins over 300 ps, SS       0                     9 (364.2 ps)          0
Hold buffers                    4.19%                 4.03%                 4.03%
=============================== ===================== ===================== =====================

Final stage
===========

The final stage read the hold round's database and S7's views, and merged S7's GDS (352.2 MB before, 353.1 MB
now). Both corners in one session (the hold figures carry the false ``reg_clk`` latency, as in T7 to T9b)::

    flow: 6_final slow setup WNS 15.9 ps TNS 0.0 ps, hold WNS -19.7 ps
    flow: 6443 hold buffers of 469.7 um2, 4.03% of 11650.1 um2 of cells
    flow: clock arrival slow   flop   11168    561.0    523.7    599.7     76.0     16.3
    flow: clock arrival slow   sram       8    375.7    371.2    379.0      7.8      2.9
    flow: 78049 cells of 11948.9 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.6% utilization

(The ``sram`` rows are the slices' clock pins.) The slices' clock pins now arrive within 7.8 ps of each other
(T9b: 375.4 to 416.7 ps), and the top's latest register at 599.7 ps (T9b: 607.8). 678 top registers arrive after
590 ps; the latest 40 printed are all the release FIFO's gated entries in the east end region
(``u_rel_fifo/g_entry[1]`` and ``[4]``). Their clock path at SS (flow, routed)::

    clock_tap_east_2/Y (BUFx16f)              425.7
    clock_registers_east_gates/Y (BUFx16f)    492.1   fanout 7, 66.4 ps
    u_rel_fifo/g_entry[4].u_gate.u_icg/GCLK   545.5   ICGx2, 53.4 ps
    clkbuf_0_clock_gated_69/Y (BUFx12f)       566.6   fanout 2
    clkbuf_1_0__f_clock_gated_69/Y (BUFx12f)  590.7   fanout 8
    clkbuf_leaf_7_clock_gated_69/Y (BUFx16f)  631.9   fanout 20 (ECO-resized)

(late, derated times of the launch clock path; the arrival statistics above take no derate). The region's free
registers branch off at ``clock_tap_east_2`` as well, through ``clock_tap_east_3`` (50.8 ps) and
``clock_registers_east`` (14.1 ps) into a tree of the same depth. In flat timing (F5, arrivals midway between early
and late, each top register's branch found by walking up its clock net in the final database) the branches read:

=============================== ======= ================ ============
Branch (root)                   Sinks   SS arrival (ps)  Over 595 ps
=============================== ======= ================ ============
``clock_registers_east_gates``  1,876   580.6 to 599.7   136
``clock_registers_east``        1,732   563.5 to 577.1   0
``clock_gates_west_0`` to ``7`` 3,072   549.1 to 567.3   0
``clock_registers_pair0`` to 3  3,521   523.4 to 563.2   0
``clock_registers_west``        406     531.2 to 543.0   0
slice registers and SRAMs       39,824  505.6 to 561.4   0
=============================== ======= ================ ============

So the east gated branch arrives about 20 ps after the region's free registers, the gate's own 53.4 ps and the
long first net of the gates' buffer (66.4 ps, seven gates far apart) against ``clock_tap_east_3`` and
``clock_registers_east``. The gate branches are fed from the input of each end tap's last buffer. Feeding them one
trunk buffer earlier (``clock_tap_east_2`` is 38.3 ps in the report above) or collapsing the first tree level
after each gate (about 20 ps) are the two fixes in view, estimates from this report and not measured. The first
moves the west gate branches as well (to about 511 to 529 ps, which keeps the skew inside 100 ps), and both shift
setup and hold between gated and free registers by that much; they change the clock tree stage and need a rebuild
from there.

Sign-off
========

The sign-off run of T10 (``signoff run signoff/rob_top.toml -j 12 --record``, 2 h 20 min beside the flat checks,
with S7's views and GDS)::

    OPEN  drc          3 of 4 items passed, 3552 s
            fail rule/M4.W.3: 572 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    PASS  electrical   13 of 13 items passed, 4414 s
    PASS  slack        36 of 36 items passed, 4418 s
    PASS  clocks       13 of 13 items passed, 6478 s
    PASS  ir           2 of 2 items passed, 7434 s
    PASS  routing      6 of 6 items passed, 8378 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN rob_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ===================== =====================
Sign-off figure                 T9b                   T10
=============================== ===================== =====================
Setup WNS, SS (func)            +6.3 ps               +15.9 ps
Hold WNS, SS / TT / FF          +21.4 / +13.0 / +0.6  +29.6 / +14.6 / +5.1
Setup WNS, FF (func)            +188.4 ps             +206.4 ps
Shift setup, SS / FF            +1948.0 / +2260.6     +1972.5 / +2284.7
Clock pin slew, TT              37.7 ps               40.8 ps
IR drop, VDD / VSS              1.39% / 1.43%         1.39% / 1.43%
Power                           471.5 mW              472.0 mW
Utilization                     59.6%                 59.6%
drc                             572 M4.W.3 (tool row) 572 M4.W.3 (tool row)
=============================== ===================== =====================

Shift hold equals functional hold at every corner. drc is open only on the tool row; the project's
``check-drc-sram`` finds every one of the 572 markers over an SRAM of a slice (PASS), and ``check-ir-sum`` sums the
levels to 1.74% on VDD and 1.80% on VSS (PASS). Flat run F5 on this sign-off's data is in the flat checks record.

Trial: gate branches fed one trunk buffer earlier (T10g)
========================================================

The first fix in view was tried on T10's placed database at 12 threads, from the clock tree stage, in a scratch
checkout and build (not adopted, so not in the scripts). The change, in the clock tree stage where each end tap's
gate branch takes its feed from the input of the tap's last buffer: when that net's driver is itself a tap buffer
(``clock_tap_*``), the feed becomes that buffer's input net instead, so the branch skips one more trunk buffer::

    flow: gate branch of west fed from the input of clock_tap_west_2
    flow: gate branch of east fed from the input of clock_tap_east_2

At the clock tree stage's estimate (placement parasitics, slices as pin arrival plus budget), against T10's:

=============================== ===================== =====================
Branch at SS, estimate (ps)     T10                   T10g
=============================== ===================== =====================
``east`` (free registers)       582.4 to 591.4        602.6 to 611.6
``east_gates``                  594.2 to 608.7        598.6 to 613.1
Flat insertion, skew            542.6 to 608.7, 66.1  542.6 to 613.1, 70.5
=============================== ===================== =====================

The east gate branch did not come earlier: its root now hangs on a net far from the gates, whose longer wire ate
the skipped buffer's 38 ps, and the extra load on ``clock_tap_east_1`` made the region's free registers 20 ps later.
The trial was stopped at that estimate. The other fix in view, collapsing the first tree level after each gate,
was not tried.
