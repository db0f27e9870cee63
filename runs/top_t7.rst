=====================================
The top on the 5:1 strip (T7)
=====================================

Run T7 builds ``rob_top`` at 933.1 x 186.8 um (4.994:1) from the slice of run S5, with the fixes that the causes of
T6's failures asked for. The slice's views that it read are those of S5's routed database before its ECO (clock
latency 169.8 ps at SS and 111.5 ps at FF). It runs on 12 threads.

Causes in T6 and fixes
======================

============================== ================================================ ===============================================
T6 failure                     Cause (traced)                                   Fix in T7
============================== ================================================ ===============================================
Setup -17.1 ps, 31 endpoints   28 in ``u_drr`` (east), 3 in ``u_ar_arb``: the   the end regions' units are spread over a box at
                               fit of the band placement onto the full-height   the middle of their fence, sized for 60%
                               end fences stretched both units 2.4 times;      density; repair keeps 30 ps of setup
                               repair's estimate read their north-south wires
                               26 to 60 ps short, inside a 10 ps margin
Shift hold -99.6 ps, 62 paths  the flow never repaired hold under the shift     a hold session under the shift mode's
                               mode's constraints                               constraints at both corners
FF hold into ``reg_clk``       with two corners loaded, the generated clock     ``reg_clk`` paths repaired in sessions with one
figures false                  takes the slow corner's latency at FF            corner loaded
144 ports without a buffer     the top's flow inserted none                     a buffer at each port at its pin, in its fence
VSS IR 13.25%                  the slices' grid halo kept the band's M5 straps  halo a row shorter above and below the slices
                               off the first row's ground rail, fed from the
                               channels 190 um apart
VDD IR 4.46%                   M7 joins up to 7.2 um from the slices' pin       M7 straps on both sides of each pin centre line,
                               centre lines, where sign-off draws their current M6 to M7 vias at a 0.08 um cut pitch
M6.W.3, M7.W.3 at the pin      the trunk's double width and the 0.064 um pin    five times the minimum width, pin 0.160 um
                               are even multiples, which the kit does not allow
M4.W.3 over slice 1            the slice's vias onto the SRAMs' M4 bars stand   the top's stream draws the SRAMs as their LEF
                               alone, since the SRAM cells are empty in the     pins, as the slice's sign-off does
                               top's stream
============================== ================================================ ===============================================

The grid and trunk fixes were tested on a copy of T6's final database (drop read the way sign-off reads it: VDD
1.36%, VSS 1.21%; DRC windows at the clock pin and over the slices clean). The setup cause and the end regions'
fix were judged on T6's placement: the fit of the band placement onto the full height took ``u_ar_arb`` from
49,820 to 116,854 um of half-perimeter wire.

Placement
=========

Half-perimeter wire of the end regions' units (nets of at most 64 pins), after global placement and after the
fit into the fences::

    measure: u_ar_arb       HPWL     50996 um,   148 nets over 50 um      (3_1_global)
    measure: u_drr          HPWL     34472 um,    72 nets over 50 um
    measure: u_ar_arb       HPWL     71617 um,   188 nets over 50 um      (3_3_legal)
    measure: u_drr          HPWL     58430 um,   149 nets over 50 um

=================== ============ ============
Unit, after the fit T6           T7
=================== ============ ============
``u_ar_arb``        116,854 um   71,617 um
``u_drr``           82,206 um    58,430 um
=================== ============ ============

Repair, with 958 port buffers::

    flow: 958 ports meet their own buffer alone
    flow: 3_4_repair slow setup WNS 31.0 ps TNS 0.0 ps, hold WNS 18.4 ps

Clock tree
==========

The trunk stage's estimated arrivals at the tap buffers are 345.3 to 368.9 ps at the pairs and 416.5 and 436.9 ps
at the west and east ends (T6: 323.3 to 333.7 and 371.1 to 376.1). The target for every top branch is the slices'
arrival, 579 ps at SS. The end regions land after it, and the pad loop, which only adds delay, cannot pull them in::

    flow: round 3 west          406 registers at  594.2 ps, target  579.0 ps, 0 pads
    flow: round 3 west_gates   3072 registers at  615.0 ps, target  579.0 ps, 0 pads
    flow: round 3 east         1732 registers at  609.6 ps, target  579.0 ps, 0 pads
    flow: round 3 east_gates   1876 registers at  619.8 ps, target  579.0 ps, 0 pads
    flow: slow   flat insertion 547.8 to 642.8 ps, skew 95.0 ps

At the tree stage the core insertion reaches 642.8 ps against 595 ps. The end taps are reached over the full
half-width of the strip from its centre, 84 um further than in T6. T6's routed DEF shows a second cause: the trunk's
nets ran on M4 at the minimum width (``clock_trunk_2_net``: 105.3 um of M4), since the trunk's rule names only M6 and
M7 and the router chose M4. T7 keeps both causes; holding the trunk's nets to M6 and feeding the end taps by a
shorter way are the next steps, not tried.

Hold in every mode
==================

After the tree, the two-corner session repairs setup and hold with ``reg_clk`` paths set aside; the fast and slow
sessions, each with one corner loaded, repair the ``reg_clk`` paths; the shift session repairs hold under the shift
mode's constraints::

    flow: 4_2_cts_repair fast setup WNS 211.5 ps TNS 0.0 ps, hold WNS 7.8 ps
    flow: 4_2_cts_repair_before fast fast setup WNS 213.0 ps, hold WNS 2.6 ps TNS 0.0 ps
    flow: 4_2_cts_repair_before shift slow setup WNS 2010.1 ps, hold WNS -98.9 ps TNS -5288.4 ps
    flow: 4_2_cts_repair shift slow setup WNS 2010.1 ps, hold WNS 28.4 ps TNS 0.0 ps
    flow: 4_2_cts_repair shift fast setup WNS 2341.5 ps, hold WNS 7.1 ps TNS 0.0 ps

In the fast session alone, the ``reg_clk`` hold that the two-corner session had read at -112.9 ps in T6 reads
+2.6 ps. Global route, with the same sessions::

    flow: global route finished without overflow
    flow: 5_1_grt slow setup WNS 29.0 ps TNS 0.0 ps, hold WNS 25.3 ps
    flow: 5_1_grt fast fast setup WNS 209.0 ps, hold WNS 8.7 ps TNS 0.0 ps
    flow: 5_1_grt shift fast setup WNS 2233.1 ps, hold WNS 8.0 ps TNS 0.0 ps
    flow: 6474 hold buffers of 472.0 um2, 4.09% of 11535.5 um2 of cells

=================================== ============== ==============
Hold buffers (flow)                  T6             T7
=================================== ============== ==============
after the tree                       6,341          6,335
after global route                   6,699 (4.24%)  6,474 (4.09%)
=================================== ============== ==============

The false ``reg_clk`` misses had cost few buffers: T6's repair could not close them anyway. Most of the top's hold
buffers serve its own 8 ps margin on capture and shift paths; the shift-mode session added about 290.

Detailed route and final
========================

The detailed router took 86 minutes on 12 threads and left no violation::

    violations   30,682   5,759   4,681   184   32   1   0
    flow: 0 routing violations

The final stage, both corners in one session, on its own extraction::

    flow: 6_final slow setup WNS -7.1 ps TNS -122.3 ps, hold WNS -25.2 ps
    flow: 6_final fast setup WNS 188.4 ps TNS 0.0 ps, hold WNS -185.6 ps
    flow: 6474 hold buffers of 472.0 um2, 4.09% of 11535.5 um2 of cells
    flow: clock arrival slow   flop   11168    585.1    531.1    622.4     91.3     23.6
    flow: 77206 cells of 11834.3 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.6% utilization

=========================== ============================== ==============================
Figure (flow, extracted)     T6                             T7
=========================== ============================== ==============================
Setup WNS / TNS at SS        -17.1 / -205.9 ps              -7.1 / -122.3 ps
Hold WNS at SS               +3.6 ps                        -25.2 ps
Top flops' arrival at SS     518.2 to 590.4 ps              531.1 to 622.4 ps
Hold buffers                 6,699 (4.24%)                  6,474 (4.09%)
Utilization                  61.9%                          59.6%
=========================== ============================== ==============================

The FF hold of the two-corner report includes the false ``reg_clk`` figures, and its SS hold is read under the
flow's constraints with the test inputs free, so neither is a figure of a mode. Read with one corner loaded and the
functional mode's constraints on the same database and parasitics, hold is +26.6 ps at SS and -1.1 ps at FF, on 2
endpoints from ``u_rel_pad_3`` into the release FIFO::

    Startpoint: u_rel_pad_3/out_data[178]$_DFF_P_
    Endpoint: u_rel_fifo/g_entry[4].value[46]$_DFF_P_
             -1.1   slack (VIOLATED)

The remaining setup paths have not been read yet, and T7 has had no sign-off run. The insertion miss is the clock
tree stage's, above.
