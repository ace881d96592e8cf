Integration notes
=================

katla-ula is handed to chip integration as one hardened top, ``katla_ula``,
with the hardened slice ``ula_slice`` inside it. These notes give what the
chip needs to place, power, clock and connect it. The ports and their
protocols are in doc/interface.rst.

Placement
---------

- The block is a rectangle 1.5 times as wide as high. The bin streams, ``clk``
  and ``rst_n`` enter on the west edge and the results, APB, ``pclk``,
  ``presetn`` and scan on the east edge, all within the height of the middle
  band (doc/floorplan.rst).
- The west edge must face the FFT front ends: the bin streams carry 360 ps of
  outside delay in each direction. The result stream (450 ps) and APB
  (4.5 ns) reach the host DMA further away on the east side.
- The chip's process and thermal monitor goes in the 25 um keep-out at 40% of
  the width and 55% of the height, beside the hottest slice. The block leaves
  it free of cells and of M1 to M6 wiring; the monitor's own wiring must
  arrive on M7 or above.

Power
-----

- One supply pair, ``VDD`` and ``VSS``, on M8 and M9 straps across the whole
  block. The chip's bumps feed the M9 straps under each 16 um pad, at a
  50 um pitch a rail.
- The IR-drop budget of 2.5% a rail is shared out as 0.5% inside each slice
  and 2.0% in the top's grid. The chip grid above the block is not part of
  the budget.

Clocks and resets
-----------------

- ``clk`` (1.10592 GHz) and ``pclk`` (100 MHz) are asynchronous to each
  other. The block balances ``clk`` to its slices and port registers itself;
  the chip delivers it to the pin with its own latency.
- ``rst_n`` and ``presetn`` may be asserted at any time and released at any
  time; each is synchronized in its own domain. A reset of one domain leaves
  the other running (doc/interface.rst, Clocks and resets).
- Mode ``shift`` runs both clocks at 100 MHz with ``scan_en`` high. The 28
  chains are numbered as the scan ports: four a slice on ``clk``, three of
  the top on ``clk`` and one on ``pclk``. No chain crosses a clock domain.

Views
-----

The hand-off views (GDS, LEF, Liberty for the slow, typical and fast
corners, netlist, SPEF and SDC of both levels) are built by ``make`` from the
routed databases, which do not exist yet. The timing views are written one
corner a session, from an SDC without driving cells.
