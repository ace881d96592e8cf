Runs
====

Each row is one run of the flow at full size from a committed state. Slack
is at SS 0.63 V 100 C with 5% OCV and 27 ps (setup) or 8 ps (hold) of
uncertainty, on placement estimates with ideal clocks until the clock-tree
stage runs. Overflow and DRC counts need global and detailed routing, which
have not run yet.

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
