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

T5, the top's third sign-off run (commit d9a495d), passed clocks and the
electrical slew limits after the clock root's input was buffered. It failed
``port_buffers`` on ``res_tready``, whose port buffer the placement repair
had removed, and IR drop: 2.57% on VDD and 2.04% on VSS against the top's
2.0%. The earlier passing IR run (T4) had counted about 10 mW in all. With
each slice at 107 mW the drop
peaks at the middle of the lower slices. Sign-off counts a slice's power
at its M7 pins along one row across the slice's middle, and that row lies
halfway between two pad rows in the lower slices. With M8 and M9 straps at a
10 um pitch only one VDD strap lay under each 16 um pad.

For T6 the top placement keeps every port buffer (set dont_touch after the
port buffering), and the M8 and M9 straps go to a 6 um pitch, 1.6 um wide
with 1.4 um between them, so that each pad covers two or three straps of
its rail. The bump feed points were written again from the new DEF. A run
of the power and IR checks alone on the new grid read 1.35% and 1.29%
before the whole run.

The whole sign-off of T6 (recorded in runs/signoff.csv) passes 25 checks,
among them slack in both modes at every corner, clocks, electrical limits,
IR drop, routing, LVS, equivalence, crossings, gate simulation, coverage
and the slice level, and fails DRC::

   PASS setup/func/SS: 0.011619 ns (at least 0), u_slice5/ctl_last_slot[5] to u_sequencer.status[85]$_DFFE_PP_/D
   PASS hold/func/FF: 0.012238 ns (at least 0), u_collector.res_tdata[57]$_DFFE_PP_/QN to u_collector.res_tdata[20]$_DFFE_PP_/SI
   PASS port_skew/func/SS/clk: 0.010689 ns (at most 0.045211), 0 of 1049 port registers over
   PASS port_buffers: 0 ports meet logic with no buffer or pad between
   PASS drop/VDD: 1.3334 % (at most 2), 9.33 mV at u_slice0 (129.056, 100.17)
   PASS drop/VSS: 1.2744 % (at most 2), 8.92 mV at u_slice3 (128.384, 428.49)
   FAIL rule/M4.S.2: 52 of 'Min. horizontal spacing between M4 : 40nm' at (641.83, 42.56) in katla_ula and 51 more
   SIGNOFF FAIL katla_ula (not signed off): 25 passed; failed: drc, electrical, levels, record; open: mutants

The electrical, levels and record failures are the command asking for the
pending rows of faults that T6 mends to be removed. The DRC markers all lie
inside the slices, at slice x 106.86 um, which is the pin edge of bin bank
5. A signal wire to an SRAM pin ends 48 nm inside the macro, and the M5
strap of the slice's grid that runs over that edge drops a via to the SRAM's
M4 supply bar whose M4 enclosure starts 37 nm further in. The router's own
rules allow that gap, and the slice's sign-off, which checked 104 of its
520 windows, did not sample it. The deck ran on 848 of the top's 4,240
windows (116 minutes at four cores). In the slice's DEF an M5 strap also
crosses the pin edge of bin bank 0 (17.71 to 17.83 um, edge at 17.80 um),
where no window of the deck fell. Clearing the strap pattern from every
SRAM pin edge is the next change, and it needs a new slice layout and whole
runs of both levels.

The mutants in that run came from the bench before its second run was
added (20 of 30, 10 of 20). The bench with the ``resets`` run and the new
workload datasets catches 28 of 30 and 14 of 20, in a run of the bench,
coverage and mutants checks alone.

.. list-table::
   :header-rows: 1

   * - Item
     - T5
     - T6
   * - IR drop VDD, VSS
     - 2.57%, 2.04%
     - 1.33%, 1.27%
   * - port_buffers
     - failed on res_tready
     - passed
   * - Setup WNS at SS, sign-off
     - not recorded
     - +11.6 ps
   * - Hold WNS at FF, sign-off
     - not recorded
     - +12.2 ps
   * - DRC
     - not recorded
     - 52 markers of M4.S.2
   * - Power
     - 655 mW
     - 647 mW

Flat timing across the levels on the layouts of S9 and T6 passes at FF and
across the levels at SS, and fails hold at SS on five bin inputs into the
skid registers (-16.4 ps at worst). The flat design takes the port budgets
from the mean clock arrival over every register, the slices' 79,000
included, which is about 100 ps earlier than the top's own registers, so
the same paths that pass in the top's sign-off (+32.6 ps) fail there.
