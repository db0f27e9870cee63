=========================
Enschede-ROB flat checks
=========================

Enschede-ROB is signed off level by level: the ``signoff`` command times the slice partition alone and times the
top with each of its eight slice instances replaced by the slice's Liberty view. Several targets of the
specification exist only for the assembled chip, so four scripts of the project measure them on the final data of
both levels. A fifth measures the kit's via enclosure rules on every cut of each level's whole GDS, which sign-off's
drc reads in some windows only. A sixth stood in for one drc rule at the top in release 1.0 and is no longer run by
``signoff-own`` (see below). Each script prints the files that it reads, its
figures and a PASS or FAIL, and it fails on a miss as well as on anything it cannot read, such as a missing file,
a missing report section or an unparsed line.

Running the checks
==================

Run the checks after sign-off has written both levels' layouts, parasitics and reports::

    make -j2 signoff-own

``signoff-own`` runs the first five targets below and lets each reach its verdict even when another fails. The flat
sessions hold about 5 GB each, and at most two run at once whatever ``-j`` you give, because the shift sessions
wait for the functional ones. Results go to ``build/checks/``.

=================== ================================== ==================================================================
Target              Script                             Limit
=================== ================================== ==================================================================
check-flat          ``scripts/flat_timing.tcl``        setup and hold slack at least 0 at SS and FF, functional and shift
                                                       mode (the specification's)
check-clock         ``scripts/check_clock.tcl``        core insertion 595 ps, register clock 714 ps, skew 100 ps, budget
                                                       15 ps (the specification's)
check-cells         ``scripts/check_cells.tcl``        hold buffers under 10% of cell area, SLVT at most 35% of cells (the
                                                       specification's)
check-ir-sum        ``scripts/check_ir_sum.tcl``       static IR drop of both levels summed, at most 3% per rail (the
                                                       specification's)
check-via-enclosure ``scripts/check_via_enclosure.py`` every V2 to V7 cut enclosed on two opposite sides as the kit's
                                                       rules ask (V2.M2.EN.1 to V7.M7.EN.1), in both levels' whole GDS
check-drc-sram      ``scripts/check_drc_sram.py``      every M4.W.3 marker of the top's drc lies over an SRAM of a slice
                                                       (release 1.0)
=================== ================================== ==================================================================

The inputs default to sign-off's output, and you can point each at other data on the make command line.

==================== ==================================================== =============================================
Variable             Default                                              Contents
==================== ==================================================== =============================================
``TOP_NETLIST``      ``build/signoff/rob_top/layout/final.v``             the top's final netlist
``SLICE_NETLIST``    ``build/signoff/rob_slice/layout/final.v``           the slice's final netlist
``TOP_PARASITICS``   ``build/signoff/rob_top/parasitics``                 ``SS.spef`` and ``FF.spef`` of the top
``SLICE_PARASITICS`` ``build/signoff/rob_slice/parasitics``               ``SS.spef`` and ``FF.spef`` of the slice
``CLOCK_BUDGET``     ``build/flow/rob_slice/6_final.clock_latency.txt``   the slice's measured clock arrival
``IR_REPORTS``       ``build/signoff/NAME/report.json``                   the sign-off reports of both levels
``SLICE_GDS``        ``build/flow/rob_slice/6_final.gds``                 the slice's final GDS
``TOP_GDS``          ``build/flow/rob_top/6_final.gds``                   the top's final GDS, slices merged
``CHECKS_OUT``       ``build/checks``                                     results
==================== ==================================================== =============================================

The top's drc reads the SRAMs inside the slices as the kit's empty cells, so the slices' vias onto the SRAMs' M4
supply bars stand alone there and break M4.W.3, while the slice's own drc, which passes on the same GDS, takes
the SRAMs as black boxes. ``check-drc-sram`` reads the top's drc markers and both levels' final DEFs from their
sign-off runs, and fails on a marker of that rule outside every SRAM footprint or on none at all. It stood in for
the rule while the rule was an open sign-off item in release 1.0. The markers were the edges of the slice's via
pads onto the SRAMs' bars, 0.096 um tall, an even multiple of M4's minimum width; the slice's final stage now grows
them to 0.120 um, sign-off's own drc judges the rule at the top and passes, and the check, which would fail on no
marker at all, is left out of ``signoff-own``. ``make check-drc-sram`` still runs it on a layout that has markers.

The Liberty files are the kit's NLDM libraries of the corner (``SLOW_LIBS`` or ``FAST_LIBS`` of ``flow/kit.mk``)
and the SRAM's view, and ``scripts/checks.mk`` must therefore be included after ``flow/kit.mk``.

Flat timing
===========

``flat_timing.tcl`` runs in OpenSTA, one session for each mode and corner (``func_SS``, ``func_FF``, ``shift_SS``,
``shift_FF``). It reads the corner's Liberty files, both final netlists, and links ``rob_top``. It then reads the
top's parasitics once and the slice's once for every instance with ``read_spef -path u_slice_K``, so all eight
instances carry the slice's extracted wires. The mode's SDC (``flow/sdc/rob_top.func.sdc`` or
``rob_top.shift.sdc``) is read with the tree taken as built, so every clock is propagated and the port budgets
count from the mean clock arrival that ``/opt/signoff/sdc.tcl`` finds on the flat design. A warning while the SDC
is read fails the session, and so does any driver with a load but without parasitics.

In the shift mode the SDC holds ``scan_en`` at 1, and OpenSTA then passes no clock edge through a clock gate whose
test enable is held high, so the scan inputs of every register behind a gate would go untimed (4,948 endpoints on
T9b with S7, including run F4, whose shift figures therefore leave them out). The session holds the scan enable at
1 on every scan flop instead of at the port and leaves the gates' enables free, and fails when it finds no scan
flop or a scan flop without its enable pin. The number of endpoints without a check is written to
``MODE_CORNER.timing.txt``.

The session reports, for each instance and for the top's own endpoints, the number of endpoints, the failing
ones, TNS and WNS of setup and of hold, and the whole chip's figures. Every slack must be at least 0 ps (or
``FLAT_SLACK_LIMIT_PS``) for setup and hold at both corners. The eight instances must also carry the same number of
setup and of hold checks, and none may have none, since a difference means that an instance lost its clock or a
constraint. The worst paths of each path group are written in full to ``MODE_CORNER.setup.rpt`` and
``MODE_CORNER.hold.rpt``, the figures to ``MODE_CORNER.timing.txt`` and the session's output to ``MODE_CORNER.log``.

To run one session by hand, set ``FLAT_MODE``, ``FLAT_CORNER``, ``FLAT_OUT``, ``FLAT_SDC``, ``FLAT_LIBS``,
``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_SLICE_NETLIST``, ``FLAT_SLICE_SPEF`` and ``CLOCK_BUDGET`` and call
``sta -no_init -no_splash -exit scripts/flat_timing.tcl`` from the repository's root. The session exits with 0 on a
pass, 3 when it finished with a miss, and 1 when it could not finish. At 378,000 cells a session takes 8 to 10
minutes, most of it in reading the parasitics and the SDC, whose mean clock arrival times the whole design.

Clock tree
==========

``check_clock.tcl`` runs inside the functional sessions at SS and FF, on the same flat timing. A sink is every
flop clock pin (clock gates aside) and every SRAM clock pin. Its arrival is taken midway between the earliest and
the latest rising edge, as the partition budget is measured, so the 5% derates cancel. The figures are:

* core insertion: the latest arrival of ``core_clk`` at any core sink, all levels, at most 595 ps;
* register clock insertion: the latest arrival at a ``reg_clk`` sink, from the ``core_clk`` port, at most 714 ps;
* skew: the latest less the earliest arrival over every ``core_clk`` flop and SRAM clock pin, at most 100 ps;
* partition budget: for each instance, the mean arrival at its flops less the arrival at its ``clk`` pin, within
  15 ps of the slice's budget at that corner (``budget slow`` for SS, ``budget fast`` for FF in ``CLOCK_BUDGET``).

The instance's pin is no timing node in the flat netlist, so its arrival is read at the cells that the pin drives
inside the instance (the slice's root clock buffer). The budget file is also held to the netlist: each instance
must have exactly the flop and SRAM pin counts that the file lists, or the budget belongs to another database and
the check fails.

Note that the slice measures its budget from the clock source at its own port, so the budget includes the delay of
the driving cell that the slice's SDC puts on that port (11.7 ps at SS and 6.2 ps at FF on the routed slice), while
the flat figure starts at the pin. A flat figure that matches the slice's own tree therefore reads about that much
below the budget.

The per-instance table, the whole chip's figures and the verdict go to ``func_CORNER.clock.txt``, and every sink's
arrival to ``func_CORNER.sinks.tsv``. The limits can be changed with ``CORE_INSERTION_LIMIT_PS``,
``REGISTER_INSERTION_LIMIT_PS``, ``SKEW_LIMIT_PS`` and ``BUDGET_TOLERANCE_PS``.

Cell shares
===========

``check_cells.tcl`` runs in OpenROAD on both final netlists and the kit's LEF views, linked flat, so the whole chip
is counted: the top's cells and each of the eight instances. SRAMs, taps and fillers are left out. A cell's area is
that of its LEF abstract. The flow inserts hold buffers only through ``repair_timing -hold`` (in
``flow/scripts/cts_repair.tcl``, ``global_route.tcl`` and the top's counterparts), which names every buffer it adds
``hold`` followed by a number, and a later resize keeps that name. A hold buffer is therefore an instance whose own
name, after its last hierarchy separator, is ``hold`` and digits (``u_slice_3/hold4591``), and a cell of any other
kind with such a name fails the check. Hold buffers must take under 10% of the cell area, and cells whose name ends
in ``_ASAP7_75t_SL`` must be at most 35% of the cells (``HOLD_AREA_LIMIT_PCT``, ``SLVT_LIMIT_PCT``). The table goes to
``build/checks/cells/cells.txt``.

IR drop sum
===========

The drops of the two levels add, because the slice's grid hangs from the top's. ``check_ir_sum.tcl`` reads each
level's sign-off report (``report.json``), takes the ``drop/RAIL`` items of its ``ir`` check, and sums the
percentages of each rail over the levels. A report that lists ``ir`` as not run, has no such item, gives a rail
that another level lacks, or has an item whose text does not start with the percentage fails the check. The sum
must be at most 3% on every rail (``IR_SUM_LIMIT_PCT``), and the table goes to ``build/checks/ir/ir_sum.txt``.

Via enclosure
=============

The kit's deck states V2.M2.EN.1, V3.M3.EN.1, V3.M4.EN.2, V4.M4.EN.1, V5.M5.EN.1, V6.M6.EN.1 and V7.M7.EN.1 as a
minimum enclosure of a via's cut by one of its metals on at least two opposite sides: 5 nm on M2 and M3 below the
cut, 11 nm on M4 to M7. It codes them with KLayout's enclosing check under the projection metric, and that code
passes a cut that the metal encloses on all four sides by less than the figure on one side of each pair. Sign-off's
drc also runs the deck on some windows of a large die only (36 or a fifth of the 10 um windows, whichever is
more), and at the slice it draws the SRAMs' pins into those windows as metal, while the GDS leaves the SRAMs
empty: there a cut on an SRAM's supply bar counts the bar's metal, which the GDS does not hold.

``check_via_enclosure.py`` reads each level's GDS flat, merges each metal layer, and measures every cut of each
via layer named: a cut passes when the metal holds the cut grown by the rule's figure both west and east, or both
south and north. The GDS is measured as it stands, so the kit's empty SRAM cells add no metal. The slice has no V6
or V7 and is measured on V2 to V5, the top, slices included, on V2 to V7. The check does not measure V1.M1.EN.1 (the
cells' own pins, whose rule has a 2 nm and a 5 nm part), the one-side rules V1.M2.EN.2 and V2.M3.EN.2, or the V8
and V9 rules, which sign-off counts among those that stock blocks break. Each level's report, in
``build/checks/via/``, gives the count of cuts and misses for each rule, the first 20 misses with their place and
the metal's enclosure on each side, and a verdict. A cut that is not a rectangle, a measured via layer without any
cut, or an unreadable GDS fails the check.

``make check-via-enclosure-test`` (part of ``make ci``) writes a test layout of V4 and V5 cuts
(``tests/via_enclosure/make_cases.py``): lines and pads around a cut of 24 nm, and the grid's 216 nm cuts across a
strap, some enclosed as the rules ask and some short of them, two of the short ones pads that the deck's code
passes. The check must exit with a failure and flag exactly the short cases.

Mutant survivor 17
==================

Sign-off's mutant check leaves one survivor in the slice: bit 4 of pin A of the multiplexer that walker 2's
``nxt_tag_next`` takes for ``if (nxt_valid[w])`` in ``rob_release_ptr``, inverted. Pin A is the tag that the walker
keeps while ``nxt_valid[2]`` is low, and the tag is read only while it is high, so no test can catch the mutant.
``make check-mutant-17`` proves this instead of testing it. ``tests/mutants/mutant17.tcl`` reads the module alone,
finds the multiplexer by its select and pin A, makes a copy with exactly that bit inverted (Yosys ``mutate``), and
builds a miter over every output, both copies starting from zeros with every input free. SymbiYosys then runs
``abc pdr`` on it (``tests/mutants/mutant17.sby``), which either proves the miter can never fire or gives a
counterexample. The check prints the mutation site and the tool's result lines and ends with one PASS or FAIL line.
A timeout (20 minutes), a missing tool or a run without a verdict fails it.

``make check-mutant-17 MUTANT_PORT=B`` inverts the same bit of pin B, the tag read from ``next_tag``, which does
change the outputs. The check must fail there and prints the counterexample cycle by cycle. The results go to
``build/mutants`` (``MUTANT_OUT``).
