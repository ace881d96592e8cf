Slice power over a slot
=======================

The sign-off power of the slice comes from the bench's workload, which
captures two slots at full rate (a beat every cycle) and spends about 80% of
its 50.8 us analyzing them. In the field a slice spends almost all of a slot
capturing at the carriers' rate, so we measure that state on its own and
weight the two by their share of the slot.

Capture at the carriers' rate
-----------------------------

A carrier delivers 8,568 bins in a slot of 552,960 cycles, one every 64.5
cycles on average. The slice takes two bins a beat, so the 4,284 beats of a
slot arrive every 129 or 130 cycles. ``tests/power/capture_rate_tb.sv`` runs
the routed slice netlist from reset, loads the map, the equalizer and the
starting corrections of the workload dataset as the slice testbench does,
arms a job for slot 0 and then offers beat ``k`` at cycle
``floor(k * 552960 / 4284)`` of the window. Between beats the data and tag
hold their last values, as they would at a front end's output register.
The testbench fails if a beat stalls or an analysis starts.

The window opens at the first beat and lasts 27,648 cycles (25.0 us, a
twentieth of a slot, 215 beats). The simulator writes its activity as SAIF.

Power is computed in OpenROAD from the routed DEF and its extracted SPEF, the
typical Liberty of the kit cells and of the SRAMs, and the ``func`` SDC, as
the sign-off does. The fixed SRAM estimates of ``power.macro_mw`` in the
slice's sign-off configuration are then added to each SRAM instance.

The run must fail, not pass with a low figure, when the activity does not fit
the netlist. ``scripts/power_capture.py`` therefore checks that:

- the window is the one asked, and at least 20,000 cycles long,
- the SAIF covers exactly the window's cycles at 904.22 ps,
- at least 95% of the netlist's pins take their activity from the SAIF.

Clock pins fed by the tree take the clock's own activity in the timer, so
they count as unannotated (about 3% of the pins).

Slot average
------------

The slice takes no beat while it analyzes (``bin_ready`` is low), so capture
never overlaps the analysis. The front end holds the bins that arrive
meanwhile, and the slice takes them after the analysis. Collecting the report
overlaps the next capture and is counted with it. With ``N = 552,960`` cycles
in a slot and ``A`` cycles of analysis (FIGURE analysis cycles of the bench):

.. code-block:: text

   P_slot = (P_capture * (N - A) + P_analysis * A) / N

The backlog taken after the analysis moves the same beats into fewer cycles,
which leaves the slot's energy unchanged to first order.

``P_analysis`` comes from the sign-off run's workload figures (``power_mw``,
``workload_ns``) and the bench's analysis cycles, not from a window of the
workload. Of the workload's energy, the time outside its two analyses is
charged at capture power and the rest is the analysis:

.. code-block:: text

   P_analysis = (power_mw * workload_ns - P_capture * (workload_ns - 2 * A * T)) / (2 * A * T)

Here ``T`` is the clock period. The workload's time outside the analyses is
configuration and capture at a beat a cycle, which draw more than capture at
the carriers' rate, so this ``P_analysis`` is an upper bound. Because
``A`` is only 4% of the slot, the slot average moves by only 0.2 mW for
a 5 mW error in ``P_analysis``.

Release 1.0
-----------

Typical corner, routed slice with extracted parasitics. The fixed SRAM
estimates add 18.1 mW to every figure (nine ``fakeram_256x128`` and two
``fakeram7_64x256`` at 1.5 mW, one ``fakeram7_256x32`` and one
``fakeram_256x64`` at 0.8 mW).

.. list-table::
   :header-rows: 1

   * - State
     - With estimates (mW)
     - Without (mW)
     - Cycles a slot
   * - capture at the carriers' rate
     - 84.6
     - 66.5
     - 530,541
   * - analysis
     - 113.6
     - 95.5
     - 22,419
   * - slot average
     - 85.7
     - 67.6
     - 552,960
   * - sign-off workload (for reference)
     - 107.8
     - 89.7
     - 56,169

While capturing, the SRAMs draw 40.4 mW of their Liberty power, the flops
18.1 mW and the clock tree 7.5 mW, against 0.4 mW for all combinational
cells. The SRAM models charge a read on every clock edge whether selected or
not, and no clock in release 1.0 is gated, so capture power is set almost
entirely by the clock.

Release 1.1
-----------

Run S13, the gated slice, by the same script. The analysis figure comes from
S13's sign-off workload (57.7 mW over 50,789 ns).

.. list-table::
   :header-rows: 1

   * - State
     - With estimates (mW)
     - Without (mW)
     - 1.0 without (mW)
   * - capture at the carriers' rate
     - 21.4
     - 3.3
     - 66.5
   * - analysis
     - 66.9
     - 48.8
     - 95.5
   * - slot average
     - 23.2
     - 5.1
     - 67.6

While capturing, the gated slice draws 1.2 mW in its clock tree (the trunk
up to the gates and the registers left on ``clk``), 1.7 mW in the SRAMs'
Liberty power, most of it leakage, 0.3 mW in its flops and 0.2 mW in
combinational cells. Capture power without the fixed estimates is a
twentieth of 1.0's, against the goal of a quarter. The activity of the
window annotated 98.8% of the pins.

Running it
----------

.. code-block:: text

   make power-capture POWER_BUILD=DIR POWER_OUT=build/power/NAME POWER_SIGNOFF=RUN
   make power-capture-selftest (same variables)
   make power-breakdown POWER_BUILD=DIR POWER_OUT=build/power/NAME POWER_SIGNOFF=RUN POWER_TOP_SIGNOFF=RUN

``POWER_BUILD`` is a build folder holding ``ula_slice/final.{v,def,spef}`` and
``kit/``, ``POWER_SIGNOFF`` a sign-off run of the slice that contains the power
check (by default ``build/signoff/ula_slice``). ``build/power/NAME/capture.txt``
holds the figures. The check runs as ``power_capture`` under
``scripts/own_check.py``. The simulation takes about 7 minutes and each
OpenROAD run about 3.

The self-test renames every cell scope in the window's SAIF. The timer reads
that file without an error and falls back to default activity, and the
figures must fail on the pin count. It also asks for a window 1,000 cycles
longer than the run's, which must fail.

``power-breakdown`` splits both levels' sign-off power (``power/instances.tsv``)
into SRAMs, fixed estimates, flops, clock tree, combinational cells and
leakage, and gives flops, clock tree and SRAMs by unit (units as in
Floorplan and clocking, section Cells by unit). The clock tree is traced from the clock
ports through buffers and inverters, and each tree cell's power is shared
among the units by the clock pins that it reaches. Flop power in the table
is the cell's whole internal power, and the share of the clock pin is not
visible in the sign-off's table.
