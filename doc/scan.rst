=====================
Scan shift simulation
=====================

Every flop of Enschede-ROB except the reset synchronizers is swapped to an ASAP7 ``SDFHx1`` scan flop after the
floorplan and stitched by location after global placement. ``SDFHx1`` has only a QN output, so each stage inverts
the bit that it shifts, and a chain of n flops delivers its input inverted when n is odd. The stitching writes a
chain table (``3_2_stitch.chains.tsv``) with the chain, the position and the instance of every scan flop.

.. list-table:: Chains
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Chains
     - Clock
     - Port index
   * - ``rob_slice``
     - 8
     - ``clk``
     - ``scan_in[c]``, ``scan_out[c]``
   * - ``rob_top``, slice s
     - 8 each
     - ``core_clk``
     - 8 s + c
   * - ``rob_top``
     - 4
     - ``core_clk``
     - 64 to 67
   * - ``rob_top``
     - 1
     - ``reg_clk``
     - 68

In shift mode two pins open the clock gates. ``scan_en`` drives SE of every scan flop and the test enable of the
data clock gates in the AR arbiter's queues and the release FIFO. ``test_mode`` drives the test enable of the
register clock gate in ``rob_clk_div``. Without it ``reg_clk`` would pass only the edges that the phase register
allows, and that register is itself shifting chain data, so chain 68 would not shift. The slice has no clock gate.

How the simulation works
========================

``scripts/scan_shift.sh`` simulates the final gate netlist in Icarus Verilog. It builds the cell models at run
time from the kit's Verilog models (``$FLOW_HOME/platforms/asap7/verilog/stdcell``). The kit ships these for the
RVT cells only, and the LVT and SLVT cells have the same function, so each module is copied under the ``_L`` and
``_SL`` suffixes. In that copy each flop output gets 10 ps of delay and every other cell has none. Every flop
therefore samples before any flop output moves, however many buffers its clock branch has, which a simulation
with no delay at all does not ensure. The kit's empty modules stand in for tap and filler cells, and the SRAMs use
the project's own model ``rtl/models/fakeregfile_128x64.v``. The flat top is the top netlist with its eight
``rob_slice`` instances filled in from the slice netlist.

Before it simulates, the script checks each chain table against its netlist. Every chain must have positions 0 to
n - 1, and the scan flops of the table and of the netlist must be the same set, so that no scan flop is left out
of a chain. It also checks that every cell of the netlists has a model and that the top has eight slices.

The testbench ``tb/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1, the resets asserted and every
functional input at 0. It shifts into each chain a stream of 16 zeros, a 48-bit burst and then ones, at the
5.0 ns shift period. The burst starts with 0011, so that every flop takes each of the four transitions, and
carries the chain number and a pseudo-random tail, so that two swapped chains cannot pass. It samples every
``scan_out`` before each rising edge for the longest chain length plus a quarter of it plus 128 cycles.

A chain passes when its output equals its input delayed by the table length and inverted when that length is
odd, in every cycle from the first bit's arrival to the end. Unknown values fail. When a chain fails, the
testbench searches every delay and polarity and prints the one that fits, so that you see the measured length.
A chain that no single delay fits is reported with the count of ones and unknowns on its output.

Running it
==========

To check both levels on the final netlists, run::

   make check-scan-shift

The targets ``check-scan-shift-slice`` and ``check-scan-shift-top`` run one level each. They read
``6_final.v`` and ``3_2_stitch.chains.tsv`` from ``SCAN_SLICE_DIR`` (default ``build/flow/rob_slice``) and
``SCAN_TOP_DIR`` (default ``build/flow/rob_top``). You can also name the files yourself::

   scripts/scan_shift.sh slice --netlist SLICE.v --chains SLICE.tsv
   scripts/scan_shift.sh top --netlist TOP.v --chains TOP.tsv \
     --slice-netlist SLICE.v --slice-chains SLICE.tsv [--out DIR]

Outputs go to ``build/verif/scan_shift/LEVEL``: the cell models, the expected lengths, the compile log and
``shift.log``. The script ends with ``SCAN SHIFT PASS`` and exit status 0, or with ``SCAN SHIFT FAIL`` and status
1. A missing tool, netlist, table or model, a failed compilation and a simulation that runs past
``SCAN_TIME_LIMIT`` seconds (3600 by default) all fail.

Results
=======

The slice was run on its routed netlist (4,970 scan flops). It compiles in about 10 s and shifts 905 cycles in
about 25 s.

.. list-table:: Slice
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chain
     - Table
     - Measured
     - Output
     - Result
   * - 0, 1
     - 622
     - 622
     - not inverted
     - pass
   * - 2 to 7
     - 621
     - 621
     - inverted
     - pass

The top's final netlist did not exist yet when this page was written. The flat top was run instead on a netlist
written from the top's database after clock tree synthesis and its repair, with the flow's chain table and the
routed slice netlist inside (50,920 scan flops in all). It compiles in about 70 s and shifts 3,441 cycles in about
680 s. All 69 chains passed, as they did on an earlier netlist taken before placement.

.. list-table:: Flat top, after clock tree synthesis
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chain
     - Table
     - Measured
     - Output
     - Result
   * - 8 s and 8 s + 1
     - 622
     - 622
     - not inverted
     - pass
   * - 8 s + 2 to 8 s + 7
     - 621
     - 621
     - inverted
     - pass
   * - 64
     - 2,651
     - 2,651
     - inverted
     - pass
   * - 65 to 67
     - 2,650
     - 2,650
     - not inverted
     - pass
   * - 68 (``reg_clk``)
     - 559
     - 559
     - inverted
     - pass

Two damaged copies of the slice netlist showed that the check fails. In the first, SI of the flop at position
300 of chain 3 was left open. In the second, the flop at position 301 took its SI from the net that feeds position
300, so that chain 3 lost one stage. Both ended with ``SCAN SHIFT FAIL`` and exit status 1::

   scan: chain 3 FAIL no single length found (0 found), 621 flops in the table; last 453 samples: 0 ones, 453 unknown
   scan: chain 3 FAIL 620 flops measured with output not inverted, 621 in the table (output inverted)

A chain table with one row removed fails before the simulation starts::

   scan: FAIL 1 scan flops of the slice netlist are in no chain

The simulation checks shift only. Apart from the flop output delay it has no timing, so it shows neither shift
timing, which sign-off covers in the shift mode, nor capture. It compares each chain's length and membership with
the table, but not the order of the flops within a chain, so a table written by another run of the stitching can
still pass if its lengths agree.
