Runs
====

Each row is one run of the flow at full size from a committed state. Slack
is at SS 0.63 V 100 C with 5% OCV and 27 ps (setup) or 8 ps (hold) of
uncertainty: on placement estimates with ideal clocks up to placement, and
from the project's routed check (scripts/check_route.tcl, extracted wires,
SS only) once routed. Overflow is global routing's at its end, DRC the
router's count at its end. Cell area leaves out taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - ``ula_slice``
     - df65b16
     - placement
     - -74.4
     - -76,271
     - not read
     - not run
     - not run
     - 31,732 (63.5%)
     - slice-placement.rst
   * - S2
     - ``ula_slice``
     - 4fb7ef8
     - placement
     - -60.5
     - -41,197
     - not read
     - not run
     - not run
     - 31,631 (63.2%)
     - slice-placement.rst
   * - S3
     - ``ula_slice``
     - b6d2a1c
     - placement
     - -21.0
     - -211
     - +31.3
     - not run
     - not run
     - 31,727 (63.4%)
     - slice-placement.rst
   * - T1
     - ``katla_ula``
     - b6d2a1c
     - placement
     - +56.0
     - 0
     - +20.4
     - not run
     - not run
     - 308,450 with slices
     - top-placement.rst
   * - S4
     - ``ula_slice``
     - 28d9b14
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 82
     - not read
     - slice-route.rst
   * - S5
     - ``ula_slice``
     - cc52ec6
     - detailed route, sign-off
     - +2.3 (sign-off, SS)
     - 0
     - -13.2 (sign-off, FF)
     - 0
     - 0
     - not read
     - slice-route.rst
   * - S6
     - ``ula_slice``
     - be0e88c
     - ECO, sign-off
     - +3.8
     - 0
     - +24.3
     - 0
     - 0
     - 15,450
     - slice-route.rst
   * - T2
     - ``katla_ula``
     - cc52ec6
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 132
     - not read
     - top-route.rst
   * - T3
     - ``katla_ula``
     - be0e88c
     - ECO, sign-off
     - +7.0
     - 0
     - +29.6
     - 0
     - 0
     - 2,614 of its own
     - top-route.rst
   * - S7
     - ``ula_slice``
     - c44b2a8
     - ECO, sign-off
     - +3.8 (routed check); -3.7 (sign-off, SS)
     - -22 (sign-off)
     - +24.3
     - 0
     - 0
     - 15,451
     - slice-route.rst
   * - T4
     - ``katla_ula``
     - 75febbb
     - ECO, sign-off
     - +44.7
     - 0
     - +31.1
     - 0
     - 0
     - 2,715 of its own
     - top-route.rst
   * - S8
     - ``ula_slice``
     - 320afa7
     - ECO, sign-off slack only
     - +19.5 (routed check); +17.6 (sign-off, SS)
     - 0
     - +12.1 (sign-off, FF)
     - 0
     - 0
     - not read
     - slice-route.rst
   * - S9
     - ``ula_slice``
     - 634d13f
     - ECO, whole sign-off (PASS)
     - +17.6 (sign-off, SS)
     - 0
     - +12.1 (sign-off, FF)
     - 0
     - 0
     - 15,400
     - slice-route.rst
   * - T5
     - ``katla_ula``
     - d9a495d
     - ECO, sign-off
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - top-route.rst
   * - T6
     - ``katla_ula``
     - 169ae18
     - ECO, whole sign-off (recorded)
     - +11.6 (routed check); +11.6 (sign-off, SS)
     - 0
     - +12.2 (sign-off, FF)
     - 0
     - 0
     - 2,573 of its own
     - top-route.rst
   * - S10
     - ``ula_slice``
     - 859e039
     - ECO; sign-off slack and electrical alone
     - -3.6 (ECO stage); +1.7 (sign-off, SS)
     - -3.7 (ECO stage)
     - +12.5 (ECO stage)
     - not read
     - 0
     - not read
     - closure.rst
   * - T7
     - ``katla_ula``
     - 6352755
     - ECO; sign-off slack, electrical and clocks alone (on S10)
     - +22.1 (ECO stage); min_period -3.6 at the slice clock pins (sign-off, SS)
     - 0 (ECO stage)
     - +12.4 (sign-off, FF)
     - not read
     - not read
     - not read
     - closure.rst
   * - S11
     - ``ula_slice``
     - 1826140
     - ECO, whole sign-off (PASS, recorded)
     - +20.4 (ECO stage); +22.1 (sign-off, SS)
     - 0
     - +12.1 (sign-off, FF)
     - 0
     - 0
     - 15,470
     - closure.rst
   * - T8
     - ``katla_ula``
     - 1826140
     - ECO, whole sign-off (PASS, recorded)
     - +21.1 (ECO stage); +35.9 (sign-off, SS)
     - 0
     - +12.6 (sign-off, FF)
     - 0
     - 0
     - 2,371 of its own
     - closure.rst
   * - S12
     - ``ula_slice``
     - ed3145e
     - ECO (clock gates, hold repair on every endpoint)
     - -122.9 (ECO stage)
     - -314
     - +12.5 (ECO stage)
     - 3,199 after hold repair, then all nets routed anew
     - 0
     - not read
     - gating.rst
   * - S13
     - ``ula_slice``
     - aad01ab
     - ECO, whole sign-off (PASS, recorded)
     - +11.95 (ECO stage); +6.5 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     - 14,368
     - gating.rst
   * - T9
     - ``katla_ula``
     - c16bd4b
     - ECO on S12's slice; sign-off slack, clocks, electrical (FAIL: port skew 69.7 ps at SS)
     - +20.9 (ECO stage)
     - 0
     - +13.2 (ECO stage)
     - 0
     - 0
     - not read
     - gating.rst
   * - T10
     - ``katla_ula``
     - 14186b1
     - ECO, whole sign-off (FAIL on clocks alone, recorded)
     - +13.9 (ECO stage); +11.1 (sign-off, SS)
     - 0
     - +11.8 (sign-off, FF); +7.8 at SS
     - 0
     - 0
     - 2,601 of its own
     - gating.rst
   * - T11
     - ``katla_ula``
     - 34246a0
     - ECO, whole sign-off (PASS, recorded from a clean clone)
     - +30.7 (ECO stage); +40.5 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 0
     - 0
     - 2,309 of its own
     - gating.rst
   * - S14
     - ``ula_slice``
     - work tree before 43b2d2f (spares in the SRAM pin channels, no skew bound)
     - ECO
     - -27.7 (ECO stage)
     - -41.8
     - +11.9 (ECO stage)
     - not read
     - 0
     - not read
     - spares.rst
   * - S15
     - ``ula_slice``
     - d8ddb90
     - ECO, sign-off timing groups only
     - +22.4 (ECO stage); +27.2 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 1
     - 0
     - not read
     - margin.rst
   * - S16
     - ``ula_slice``
     - b421a25
     - ECO, whole sign-off (PASS, recorded)
     - +22.4 (ECO stage); +27.3 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 1
     - 0
     - 14,674
     - margin.rst, spares.rst
   * - T12
     - ``katla_ula``
     - b421a25, slice S16
     - detailed routing, stopped by the slice clock balance (12.2 ps)
     - not read
     - not read
     - not read
     - 12
     - not read
     - not read
     - spares.rst
   * - T13
     - ``katla_ula``
     - 72948d4, slice S16
     - ECO, whole sign-off
     - +43.7 (ECO stage); +46.0 (sign-off, SS)
     - 0
     - +14.0 (sign-off, FF)
     - 12
     - 0
     - 2,653 of its own
     - spares.rst
   * - S17
     - ``ula_slice``
     - 7c50fe1
     - ECO, whole sign-off (PASS, recorded)
     - +21.0 (ECO stage); +28.7 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 36
     - 0
     - 15,335
     - fixes.rst
   * - T15
     - ``katla_ula``
     - 7c50fe1, slice S17
     - ECO, whole sign-off (PASS, recorded)
     - +33.1 (ECO stage); +20.9 (sign-off, SS)
     - 0
     - +13.7 (sign-off, FF)
     - 4
     - 0
     - 2,588 of its own
     - fixes.rst

The release commit 6c01b55 of 1.2 was built again from a clean clone with
an empty build folder by one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release``. It gave the same final DEFs as S16 and T13, byte
for byte, and is no new row; its release verdicts (SIGNOFF PASS on both
levels) are in Release 1.2: spare cells, section Release bars. The trial of
the spares (``make spares-probe``; the same record, section Trial of a
metal-only change) changes copies of the final layouts outside the release
flow and is no row either.

The release commit 094d209 was built again from a clean clone with an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release``. It gave the same
routed DEFs and netlists as S11 and T8, file for file, and is no new row; its
release verdicts (SIGNOFF PASS on both levels) are in closure.rst, section
Release bars.

T11 was first built in the project's build, where sign-off's clock and
timing groups and the project's own checks were read. A clean clone of the
same commit with an empty build folder rebuilt both levels to the same
routed DEFs and netlists, file for file, and made the recorded runs. Its
slice gave the figures of S13, digit for digit, and is no new row.

From S12 on, the ECO stage's slack is the flow's own report (both corners
loaded), since the routed check was not run on every run.
