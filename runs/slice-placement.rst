Slice placement, runs S1 to S3
==============================

The first full-size slice (two lanes, 91,504 cells after synthesis, 12,852
flops) placed at -74.4 ps with 3,403 failing endpoints before repair. Two
causes stood out in the failing paths, grouped by endpoint:

- The top's synchronized reset entered the slice on ``rst_n`` with the band's
  680 ps input budget and then fanned out to every control register (about
  -50 to -62 ps on 2,000 endpoints, in every unit).
- Synthesis aimed low. Its own estimate put the bank address pins at -509 ps
  (a full-adder chain from the capture's write enable into nine banks), so it
  relaxed the whole clock and left the lanes' carry-propagate adds as ripple
  chains (``u_basis``, ``u_accum``, ``u_rotate``, about -60 to -74 ps).

::

   S1  -74.4  g_lane[0].u_lane.u_basis.out_imag[0]   <- u_basis.imag_sum_held[1]
   S1  -61.7  u_report.presented                      <- rst_n
   S1  -70.3  u_solver.scale_product                  <- u_solver.scale_sum_q[0]

For S2 the bank addresses came from per-symbol base tables and one add. For
S3 the write's bank controls were formed a cycle ahead and registered, and
the slice registered ``rst_n`` at its edge like every other input, so the
reset fan-out got a whole cycle. The bank pins then left synthesis's list of
worst paths, which the lanes' image term heads in S2 and S3.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis estimate (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Cells
   * - S1
     - -509
     - -74.4
     - -76,271
     - 91,504
   * - S2
     - -266
     - -60.5
     - -41,197
     - 93,397
   * - S3
     - -267
     - -21.0
     - -211
     - 93,829

S3 is within 5% of the period (45 ps). Its seven worst endpoints are all in
the lanes' carry-propagate stages::

   -21.0  g_lane.u_lane.u_basis           <- psi_cos[8]
   -12.9  g_lane.u_lane.phase_sum_held    <- phase_imag[5]
   -11.1  g_lane.u_lane.u_rotate          <- u_equalize.out_real[0]
    -9.5  g_lane.u_lane.term_real_sum     <- u_basis.out_real[9]

The synthesis estimate of S3 (-267 ps on ``term_real_sum``) is its unbuffered
view of the lane's image term; placement repair closes it to -9.5 ps. The
starting utilization was 62.36% on a 254.7 x 196.6 um core (cells
14,229 um2, macros 16,806 um2), 63.4% after placement repair.

Not checked in these runs: hold with a clock tree, routing, and every
corner but SS.
