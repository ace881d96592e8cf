Top routing, runs T2 and T3
===========================

The top's clock tree hangs every load of ``clk`` on a root buffer at the
band's centre. In T2 the tree put the slices' clock pins at about 192 ps and
the top's registers at about 480 ps, which is the slices' own insertion
delay (275 to 292 ps) on top of their pins' arrival, as doc/floorplan.rst
asks. ``pclk`` got a tree of its own with 3 ps of skew.

T2's router stopped with 132 violations, all metal spacing between the
VDD and VSS straps on M8 (53) and M9 (79):

::

   Metal Spacing  net:VDD net:VSS  (3.48, 203.88) - (785.88, 204.28) on M8

The straps were 1.6 um wide and 0.4 um apart, and the technology asks for
1.0 um beside wires wider than 1.0 um over a run of 1.8 um. With 1.0 um of
spacing T3 routed with no violation. The floorplan also keeps two rows free
along each row of slices, and the ECO stage keeps the slices fixed (it had
left them placed, which the open tools' placement check refused).

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
     - T3
   * - Router violations
     - 132
     - 0
   * - Setup WNS at SS, routed check
     - not read
     - +7.0 ps
   * - Hold WNS at SS, routed check
     - not read
     - +29.6 ps

Not checked in these runs: paths inside the slices and the slices'
registers seen from the top, which the flat timing check covers.

T4 found the routed top at 35.8% SLVT, against the cap of 35%: routing's
repair had buffered the band's long wires with SLVT repeaters (2,993
BUFx6f and 1,345 BUFx3 in SLVT). With SLVT buffers barred from the clock
tree on, the top routes at 11.6% SLVT with 44.7 ps of setup slack at SS.

The first whole sign-off of the top stopped on two faults of the
project's: its LVS found the three upper slices 198.7 um below their place
in the GDS (the stream put flipped FOREIGN macros on their origin, now
mended in flow/gds.py), and its grid check found no feed points, since the
top's supplies come from bumps. Those are now listed as the M9 strap
segments under each pad (scripts/bump_sources.py).
