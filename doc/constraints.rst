katla-ula timing constraints
============================

Each level has one SDC file, ``constraints/ula_slice.sdc`` and
``constraints/katla_ula.sdc``. The mode comes from the Tcl or environment
variable ``SIGNOFF_MODE`` (``func`` when it is unset), so the same file serves
both sign-off modes and the flow. Times are in ps and loads in fF, as in the
ASAP7 Liberty files.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``clk``
     - slice and top
     - 904.22
     - 10,000
   * - ``pclk``
     - top
     - 10,000
     - 10,000

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM models have a single typical view,
so their cells are derated by 10% instead. ``scan_en`` is held at 0 in
``func`` and at 1 in ``shift`` by case analysis.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF. The slice file leaves the drivers out when ``writing_views`` is set,
because the view writer would otherwise add the driver's delay to every arc of
the slice's timing views.

Port budgets are set after clocks, case analysis and loads, through
``at_mean_arrival``, so they count from the mean clock arrival at the
registers once the tree is built. Synthesis gives the clocks zero latency for
the same reason.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, min and max (ps)
     - Output, min and max (ps)
   * - ``bin_*``
     - ``clk``
     - 0, 360
     - 0, 360
   * - ``res_*``
     - ``clk``
     - 0, 450
     - 0, 450
   * - ``apb_*``
     - ``pclk``
     - 0, 4,500
     - 0, 4,500
   * - ``scan_in[26:0]``, ``scan_out[26:0]`` in ``func``
     - ``clk``
     - 0, 20
     - 0, 20
   * - ``scan_in[26:0]``, ``scan_out[26:0]`` in ``shift``
     - ``clk``
     - 0, 4,000
     - 0, 4,000
   * - ``scan_in[27]``, ``scan_out[27]``
     - ``pclk``
     - as chains 0 to 26
     - as chains 0 to 26
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, bounded to 904.22
     -

Scan ports
----------

Each scan flop is an SDFHx1, whose mux takes SI while SE is high. In
``func`` the case analysis holds ``scan_en`` low, so SI is never selected,
but the library's setup check at SI carries no condition on SE. The timer
therefore timed ``scan_in`` to the first flop of each chain at the
functional period, with whatever input delay the port had. In the slice the
scan ports took the band's 640 ps in ``func``, and in release 1.1 the
slice's worst path at SS was ``scan_in[3]`` through three hold buffers to
``u_alloc.cfg_rdata[7]`` (+6.5 ps, run S13), a path that carries no data
in that mode.

The scan ports are now constrained from what ``scan_en`` holds in each mode:

- In ``shift`` (``scan_en`` high) they carry the tester's data at its pace,
  with the budgets in the tables (5,000 ps in the slice, 4,000 ps at the
  top), set up and held.
- Outside ``shift`` (``scan_en`` held low in ``func``, and low in every
  functional cycle of the flow's ``layout`` mode) their setup is cut: no
  setup check from ``scan_in`` and none to ``scan_out``. Hold stays timed,
  because a clocked port keeps its hold check, and the delays stay as
  listed so that the hold budget is the same in every mode.

The cut rests on the equivalence check (``make equiv``), which proves the
final netlist with ``scan_en`` held low equal to the RTL, from which the
scan ports are removed. No register and no functional output can then depend
on ``scan_in``. At the top the check's copy of the netlist has its flops' SI
pins tied low, which changes nothing while SE is low, so there it shows that
``scan_in`` reaches no D pin or output, and the flops' own function keeps SI
unselected. ``scan_out`` is read by the tester in ``shift`` only.

Slice ports and the band
------------------------

Every slice port is registered next to its pin, and the top's registers that
talk to the slice sit in the band between the slice rows. A path between the
levels therefore runs from a register at one level, along the band, to a
register at the other, within one ``clk`` period. That period is split so
that the band wire gets the same time in both directions. The top register's
clock-to-output and setup times are DFFHQNx1 at SS with its load, rounded up.
The slice needs about 63 ps on an input (buffer and setup) and about 131 ps on
an output (clock-to-output and a buffer driving 10 fF), both at SS with the
derate, so each direction keeps over 120 ps for wire inside the slice and for
the port register's offset from the mean clock arrival.

The input side gives 40 ps of its band wire to the slice. The slice's
``cfg_valid`` port drives the enables of every window request register, and
with 680 ps outside it missed setup by up to 3.7 ps at SS in the slice's run
S7. On the routed top the band paths into the slices arrive about 525 ps
after the slice's mean register clock at SS and keep at least 130 ps of slack
(``scan_in`` 131 ps, ``cfg_valid`` 172 ps, ``bin_valid`` 231 ps), so 640 ps
still covers them with margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice input (ps)
     - Slice output (ps)
   * - ``clk`` period
     - 904.22
     - 904.22
   * - setup uncertainty
     - 27
     - 27
   * - top register, clock to output
     - 90
     -
   * - band wire and repeaters
     - 550
     - 590
   * - top register, setup
     -
     - 30
   * - slice port delay, max
     - 640
     - 620
   * - slice share
     - 237.22
     - 257.22
   * - slice port delay, min
     - 20
     - 0

The minimum input delay of 20 ps lies below the fastest clock-to-output of a
band register (DFFHQNx1 at FF, 31 ps less the early derate). The slice's
scan ports take the same budgets with their setup cut in ``func`` (Scan
ports), and 5,000 ps in ``shift``, which covers the top's 4,000 ps and the
band. ``signoff/ula_slice.toml`` holds
these budgets as the slice's own port limits.

Flat timing
-----------

The project's own flat check times both routed netlists as one design
against the top's constraints. The port budgets are the top's, so the flat
check counts them from the register that the top's constraints choose when
the top is timed alone, with the slices as their timing views, exactly as
in the top's sign-off. Left to itself, the mean over every register of the
flat design also takes in the slices' registers, which the top's tree clocks
earlier than its own (see Floorplan and clocking, section Clocking), and that moves the
reference about 100 ps earlier than the top's. The check writes the chosen
register's name in a run of the top alone (``scripts/top_reference.tcl``)
and hands it to the top's constraints as ``top_reference_pin``, which only
the flat check sets.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``scan_en`` at 0 or 1
     - each
     - the mode's scan enable
   * - ``set_false_path -setup`` from ``scan_in`` and to ``scan_out``
     - ``func`` (and the flow's ``layout``)
     - ``scan_en`` is low, so no scan flop selects SI; proved by the
       equivalence check with ``scan_en`` held low (Scan ports)
   * - ``set_max_delay 904.22 -ignore_clock_latency`` from ``rst_n`` and
       ``presetn``, with the hold check cut
     - both
     - each pin reaches only the first stage of its reset synchronizer, which
       samples it asynchronously
   * - ``set_max_delay 904.22 -ignore_clock_latency`` between ``clk`` and
       ``pclk``, both ways, with the hold check cut
     - both
     - the bridge's fields are held while their request or acknowledge is
       high and read two edges after it is synchronized

The crossing bound is one ``clk`` period in both directions. The receiving
side reads a held field no earlier than two of its own clock edges after the
strobe reaches its synchronizer, so a field that settles within one ``clk``
period is stable when it is read, whatever the skew between field and strobe.
There are no false paths beyond the hold cuts and the scan setup cuts above.
