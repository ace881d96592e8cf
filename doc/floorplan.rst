Floorplan and clocking
======================

katla-ula is hardened in two levels. The slice ``ula_slice`` is placed six
times in the top ``katla_ula``, in three columns and two rows that face a
middle band. The band carries the bin streams from the west edge to every
slice and holds the top's own logic. This note derives the main sizes and
margins; the scripts in ``flow/`` compute the outlines from the synthesized
netlists, so the figures here are those of the run named in the text.

Slice
-----

Outline
~~~~~~~

The core holds the standard cells, taps and macros at the starting
utilization of 62%, in an outline of 1.3:1::

   core area = (cell area + macro area) / 0.62
   height    = sqrt(core area / 1.3), rounded up to two rows (0.54 um)
   width     = core area / height, rounded up to a site (0.054 um)

The die is the core plus 1.08 um on every side. The thirteen SRAMs take
16,806 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128`` (bin store)
     - 9
     - 16.72 x 84.0
     - 12,640
   * - ``fakeram7_64x256`` (sums)
     - 2
     - 33.25 x 46.8
     - 3,112
   * - ``fakeram_256x64`` (corrections)
     - 1
     - 16.72 x 42.0
     - 702
   * - ``fakeram7_256x32`` (allocation map)
     - 1
     - 8.36 x 42.0
     - 351

Macro placement
~~~~~~~~~~~~~~~

The slice's signal pins are all on its north edge, which faces the band. The
far (south) edge takes the bin store:

- The nine banks stand in a row on the south edge of the core, in pairs
  mirrored about their pin edges (bank 0 MY, bank 1 R0, bank 2 MY and so on),
  so two banks share each pin channel. The five channels are 7 um wide, banks
  placed back to back keep 0.54 um apart (their M4 supply bars end 48 nm
  from the macro edge), and the row is 180.7 um long. A soft placement blockage keeps logic out of the
  channels, whose M5 tracks carry the 1,152 read-data bits south, over the
  banks (which obstruct M1 to M4 only) and out into the logic.
- The two sums memories stand in an east column from the south edge, R0 so
  that their pins face the solver and the lanes to the west. On top of them
  the corrections memory (MY) and the map (R0) share a pin channel of about
  8 um, as the banks do. The column ends 136 um from the far edge, which
  leaves the pin edge free.
- The lanes, accumulators and group multiplexers are placed by the timing-
  driven placer above the bank row; capture and the port registers follow
  the pins to the north edge.

Pins
~~~~

Every signal pin sits on the north edge on M5, in the order ``bin_``,
``rst_n`` and scan, ``clk``, ``cfg_``, ``ctl_``, ``rpt_`` from west to east.
The bin streams arrive along the band from the west, the sequencer and
collector sit at the band's east end, and the clock arrives in the middle.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows, M5 straps (0.12 um, 2.7 um pitch), M6
straps (0.288 um, 2.7 um pitch) and M7 straps (0.544 um, 5.4 um pitch) that
are the slice's supply pins. At the kit's own pitch of 5.4 um (10.8 um on
M7) the slice dropped 0.82% on VDD and 0.98% on VSS in sign-off, against
its share of 0.5%; at half the pitch it is within its share. The SRAMs' M4
supply bars are reached from the M5 straps over them. The IR-drop limit is
shared out as 0.5% in the slice and 2.0% in the top.

Wherever an M5 strap crosses an SRAM, the grid drops an M4 to M5 via onto
each supply bar under it. A via close to the macro's pin edge breaks the M4
end-of-line rule (M4.S.2, 40 nm) against the wires that end on the pins: the
pin shapes end 24 nm inside the edge and the wires that reach them up to
48 nm, where the supply bars begin. The via's M4 pad therefore has to start
at least 48 + 40 = 88 nm from the pin edge, and the floorplan keeps every
strap, and so every via, 0.1 um clear of it on both sides. Layout T6 had a strap 61 nm
inside the pin edge of bank 5, which gave 52 such markers in every slice.
The floorplan reads each macro's pin side from its master and orientation
and moves the macro along x, from its nominal place and away from the
row's start, until no strap of the 2.7 um pattern lies within the
clearance. The strap pattern's offset (1.176 um from the core edge) is
chosen so that, at the macros' nominal places, only bank 4 has to move, by
one site (0.054 um) to the east, with the banks after it. No other macro
moves, and the channels keep their 7 um. The floorplan check fails on any M4 to M5 supply via within the
clearance of a pin edge.

Top
---

Outline
~~~~~~~

The top is three slice columns with plain channels of 10 um between them,
and a die 1.5 times as wide as high::

   die width  = 3 * slice width + 2 * 10 + 2 * 1.08
   die height = die width / 1.5, rounded up to two rows
   band       = die height - 2 * slice height - 2 * 1.08

The lower row (slices 0 to 2) stands at R0 with pins to the north, the upper
row (slices 3 to 5) at MX with pins to the south. Rows for standard cells
exist in the band only, so the channels stay plain.

Keep-out
~~~~~~~~

The process and thermal monitor's 25 um square is centred at 40% of the die
width and 55% of its height. It falls in the band, just below the upper
middle slice, whose lanes are the hottest logic. The band's rows are cut at
it, and routing obstructions cover it on M1 to M6. The bin streams of slices
1, 2, 4 and 5 pass beside it within the band, or over it on M7.

A cell's M1 rails reach 9 nm beyond its outline and need 18 nm of spacing,
so a row that merely ends at the keep-out puts metal in it. The rows are
therefore cut at the keep-out grown by two sites (0.108 um) on every side,
and the floorplan check holds rows and cell outlines 27 nm clear of it. In
run T10 the row above the keep-out started 1 nm above its edge and 25 rail
shapes entered it by 8 nm; the check refuses that floorplan (95 cells and
94 rows too close).

Pins
~~~~

The bin streams, ``clk`` and ``rst_n`` enter on the west edge within the
band's height. Results, APB, ``pclk``, ``presetn`` and scan leave on the east
edge, also within the band.

Power grid
~~~~~~~~~~

The band's cells get rails and straps up to M7. M8 and M9 straps (1.6 um
wide, 1.4 um apart, 6 um pitch a rail) cover the whole die, and M8 reaches
the slices' M7 supply pins. Wide metal needs at least 1.0 um of spacing.

The bumps are 16 um pads on a 50 um pitch a rail, with VSS half a pitch
from VDD in both directions, and feed the M9 strap segments under them
(scripts/bump_sources.py writes them from the routed DEF). Sign-off counts
each slice's power (106 mW from its own run) at its M7 pins along one row
across the slice's middle. At a 10 um pitch only one VDD strap lay under a
pad, and the lower slices, whose middle lies halfway between two pad rows,
dropped 2.57% on VDD and 2.04% on VSS (run T5). At a 6 um pitch each pad
covers two or three straps of its rail, and the drop is 1.33% on VDD and
1.27% on VSS (run T6).

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a logic fix
after tape-out needs new metal masks only. Spares are placed in groups, each
the same fixed mix of RVT cells at x1 drive or above, chosen for the changes
a block like this sees late: an inverted or gated term, one more AND or OR
term, a changed mux select, one more flag or counter bit.

.. list-table:: One spare group (16 cells, 2.04 um2)
   :header-rows: 1

   * - Cells
     - Count
     - Serves
   * - ``INVx1``, ``INVx2``
     - 1 each
     - an inverted term or select, at two drives
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repaired slew or a new branch, at two drives
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a gated term, an added AND or OR term
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-term condition in one cell
   * - ``AO22x1``
     - 1
     - a mux: the approved list has no mux cell, and AO22 with the
       group's inverter on the select makes one
   * - ``XOR2x1``
     - 1
     - a compare, a parity or a counter bit's toggle
   * - ``SDFHx1``
     - 2
     - a flag or a counter bit, in the design's own scan flop
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's tie, and a spare constant

Every input of a group is tied by wire to the group's own TIELO, so a metal
change takes one input off the tie and leaves the others tied. Outputs are
open. The flops' D, SI and SE are tied too, and they are on no scan chain,
so chain lengths are those of the logic alone. The flops' clock pins hang on
leaves of the clock tree rather than on a tie:

- A metal change that uses a spare flop then touches its data pins only. A
  clock pin added to a balanced leaf in metal alone would change that leaf's
  load and skew with no means to balance it again.
- The tree builder balances them with every other register, so they add no
  skew, and they come out of reset known (D is tied low), which the
  four-state reset check needs.
- The cost is the clock pin power of two flops a group, 0.10 mW for the
  slice's 86 spare flops at TT (OpenSTA's power report on run S15).

Groups are placed by ``flow/spares.tcl`` after global placement, before
anything is legalized, and stay fixed from then on:

- A triangular lattice is laid over the level's rows. Each point moves to the
  nearest three abutting rows with room for the group, clear of macros with
  their 2 um halo, fixed cells and placement blockages, or is dropped where
  it falls on a macro. A lattice of pitch ``p`` leaves no point further than
  ``p / sqrt(3)`` from a lattice point.
- Row space that is still more than 28 um from every group centre gets a
  group of its own, set in the middle of the uncovered points it is to cover.
  The 2 um below the rule's 30 um are for the cells' own extent.
- Where the placed logic is densest, a share of the lattice's holes (the
  centres of its triangles) gets a group each, which halves the spacing
  there. In the slice these are the lanes with their accumulators, the
  solver and the report path; at the top the band's logic.
- The slice's SRAM pin channels are soft blockages kept for the bank buses'
  repeaters and hold buffers, and take no group. A first run with groups in
  them (S14) pushed those repeaters apart, and the bank read path missed
  setup by 17.5 ps. Their rows are left out of the cover, and so are the
  cells in them.

Every spare is placed FIRM, so legalization, repair and the ECO never move
it, and is held with dont_touch against removal and sizing. The flops stay
free until the clock tree is built, because the tree builder takes no sink
that it cannot touch, and are held right after it. The floorplan check holds
the mix, the ties, the clocks, the fixed status and the 30 um cover on the
placed and the final layouts, and on the final one that no spare has moved.

.. list-table:: Spares by level
   :header-rows: 1

   * - Level
     - Lattice pitch
     - Dense holes
     - Groups
     - Cells
     - Area (um2)
     - Share of the level's cells
   * - ``ula_slice``
     - 44 um
     - a quarter
     - 43
     - 688
     - 87.8
     - 0.66% of 103,597 (S17)
   * - ``katla_ula``
     - 48 um
     - a tenth
     - 78
     - 1,248
     - 159.2
     - 5.99% of 20,842 (T15)

In the slice the spares are well inside the aim of 0.5 to 2% of the level's
cells. At the top the 30 um rule sets the count instead. The band is about 790 um
long and 130 um high (T15), and its 17,500 cells were spread along all of it
at 2.4% of the row area on T13, so cover within 28 um takes at least 60 groups on any
lattice. That is over 1,000 spare cells, 6.0% of the top's own cells (run
T15), or 0.84% of the chip's 642,424 cells with the six slices' spares
counted. The share is over the aim, and we keep the cover, since a spare
that is too far away cannot serve a metal change at all.

``flow/spare_query.tcl`` lists the spares of a level by type and place, and
finds the nearest unused spare of a type to a point (Integration notes, section Spare cells).

Cells by unit
-------------

The synthesized netlists are flat, and only the registers keep their
hierarchical names. ``scripts/unit_cells.py`` (``make unit-cells``) counts
every other cell with the unit whose registers it feeds, nearest first, so
logic shared by two units counts with the nearer one. The figures are from
the synthesis of the closing layouts (runs S11 and T8), whose RTL is that
of the freeze in the README.

.. list-table:: ``ula_slice`` (94,727 cells, 13 SRAMs)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Share
   * - lanes (two), without their accumulators
     - 53,148
     - 5,030
     - 56.1%
   * - accumulators (two)
     - 12,042
     - 2,232
     - 12.7%
   * - sums store
     - 13,280
     - 2,622
     - 14.0%
   * - solver
     - 8,660
     - 1,298
     - 9.1%
   * - bin store control
     - 2,531
     - 474
     - 2.7%
   * - report
     - 1,932
     - 458
     - 2.0%
   * - slice control
     - 1,417
     - 363
     - 1.5%
   * - capture
     - 1,384
     - 554
     - 1.5%
   * - allocation map
     - 186
     - 61
     - 0.2%
   * - corrections store
     - 142
     - 65
     - 0.1%
   * - ports and glue
     - 5
     - 1
     - 0.0%
   * - spare groups, placed with the layout (43, run S16)
     - 688
     - 86
     - (0.69% of the routed slice's cells)

.. list-table:: ``katla_ula`` (8,530 cells of its own, six slices)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Share
   * - bin skid buffers (six)
     - 2,967
     - 978
     - 34.8%
   * - EVM divider
     - 1,454
     - 220
     - 17.0%
   * - report collector
     - 1,401
     - 383
     - 16.4%
   * - job sequencer
     - 1,200
     - 203
     - 14.1%
   * - APB bridge
     - 1,064
     - 300
     - 12.5%
   * - APB registers
     - 432
     - 153
     - 5.1%
   * - reset synchronizers
     - 7
     - 4
     - 0.1%
   * - ports and glue
     - 5
     - 0
     - 0.1%
   * - spare groups, placed with the layout (78, run T13)
     - 1,248
     - 156
     - (5.97% of the routed top's own cells)

The spare groups are not in the synthesized netlists. They are placed by the
flow (Spare cells, above), and their rows give cells and flops of the routed
layouts, whose shares they quote. The two lanes with their accumulators take 65,190 cells, about 32,600 a
lane, and the slice as a whole rests at about 94,700 cells against the
planned 94,000.

Clocking
--------

``clk`` is 904.22 ps in mode ``func`` and 10 ns in mode ``shift``; ``pclk`` is
10 ns in both and asynchronous to ``clk``. The only crossing is the APB
bridge, whose request and acknowledge pass through two-flop synchronizers
while the request fields are held.

Each slice registers every port within a few micrometres of its pin, so each
path between the levels runs from a register in one level to a register in
the other, through the band. The period is split between the band wire and
the slice as derived in katla-ula timing constraints.

At the top, ``clk`` runs from its pin to a root buffer at the band's centre.
The tree is built for the top's own registers alone, with the slice clock
pins taken off the clock. In 1.0 the tree builder balanced the slice pins
itself from the insertion delay of the slices' Liberty views, which falls
short of the routed slice's latency, and the slices' registers ran 26 to
37 ps after the top's at SS. We now aim both levels at one arrival:

- The slice flow writes the mean clock latency of the slice's registers at
  SS, measured from its clock pin on the routed database, to
  ``build/ula_slice/clock_latency_slow.txt`` (255.3 ps in run T9).
- Each slice pin gets a branch of its own from the root, a BUFx12f beside
  the root with repeaters along the band, and BUFx2 delay cells bring every
  pin to the latest one.
- BUFx12f delay cells between the root and the top's tree then delay the
  top's registers until their mean arrival at SS equals the slice pin's
  arrival plus the slice latency, and any pin that is still early gets more
  delay cells.

That balance is set on placement estimates, and the branches to the slices
change once routed. In run T9 the routed top put the slices' registers 15 to
49 ps after the top's at SS, though the tree stage had read them within
14 ps. The top's detailed route stage (``flow/top/clock_balance.tcl``)
therefore balances the levels again on the extracted wires:

- The chip is timed flat at SS alone (``flow/top/flat_clock.tcl``), with
  the slice's routed netlist and SPEF, and each slice's offset is the mean
  arrival of its registers less the mean arrival of the top's registers, as
  the flat timing check reports it.
- The slice latency file alone read 20 ps short in the flat design, because
  the slice flow times its clock port with an ideal edge. The difference is
  kept for each slice, so the trim below can be timed in the stage itself.
- Delay buffers in the top's trunk and BUFx2 cells at a slice pin are then
  added or taken off, a step of 18 to 31 ps, and the changed nets are routed
  again. What remains is trimmed by turning buffers of the top's trunk or of
  a slice branch from RVT to LVT, which keeps every outline and wire. A
  swap in the trunk that takes the latest slice past the 7 ps target is
  undone (in T12 one took ``u_slice5`` from +6.1 to +12.2 ps).
- Each offset is printed in ``5_2_route.log``, and the stage stops if the
  flat timing can't run or any slice ends more than 10 ps off.

.. list-table:: Slice register offsets against the top's registers at SS, run T9 (ps)
   :header-rows: 1

   * - Slice
     - As routed
     - Balanced
   * - ``u_slice0``
     - +15.1
     - -0.5
   * - ``u_slice1``
     - +49.0
     - +0.4
   * - ``u_slice2``
     - +39.2
     - +3.0
   * - ``u_slice3``
     - +15.3
     - -0.1
   * - ``u_slice4``
     - +45.0
     - -3.0
   * - ``u_slice5``
     - +16.1
     - +6.9

The balance works at SS alone. Wire delay is the same at SS and FF here
(one set of extraction rules), while the cells speed up at FF, and the LVT
trim gains more at SS, so a balanced branch drifts at FF by its own mix. On
T13 the slices' registers ran -4.0 to +5.8 ps from the top's at SS and -2.9
to +17.1 ps at FF (``u_slice5``). Balancing on both corners was tried and
not kept (Release 1.2: the slice's margin, section One latency at both
corners). On T15 they run -1.5 to +6.1 ps at SS and +0.8 to +7.6 ps at FF,
within 10 ps at both corners with the same balance.

Clock gates are placed by their sinks once the cells have a global place.
A gate in front of an SRAM stands just outside the macro's clock pin, and
any other gate at the centre of the registers behind it. The gate's CLK pin
is a sink of the register tree, and the tree builder balances the branch
behind each gate against the free ones. The slice's SRAMs are all gated, so
none of them needs the older fix of hanging the clock pin on a register
leaf, which ``flow/clock_pins.tcl`` still applies to any ungated macro.

At the top the clock is defined at the root buffer's output for the tree
builder alone, so that it builds one tree from the root through the gates,
and the SDC is read again after it. Up to run T10 the tree was built net by
net, with each gate's output listed, and the tree builder then leaves a
gate's tree unbalanced against the rest: the gated registers ran 110 to
180 ps after the free ones at SS, and the free port registers (the skid
buffers' outputs) sat 72 ps early against the mean, beyond sign-off's
45.2 ps. Built as one tree (run T11), the port registers lie -20.0 to
+16.5 ps from the mean of all the top's registers at SS on the routed,
extracted layout.

The enable of each gate is timed as a setup and hold check against the
gate's clock, and every stage reports the worst of each. A gate whose ENA or
SE is tied passes no rising edge in the timer, so its registers would go
unclocked in the flow while sign-off times them. The stage then stops.
