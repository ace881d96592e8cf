Release 1.2: verification items of 1.1
======================================

Release 1.1 left three verification items open: the comparison of the
gated RTL against 1.0 had been run outside the repository, seven top mutants
survived, and CI took 55 minutes. The RTL is unchanged in 1.2.

Lockstep with release 1.0
-------------------------

``make lockstep`` runs the RTL of release 1.0 (read from its release commit
094d209) beside the current RTL in one four-state simulation. Every output,
scan outputs included, is compared just ahead of both edges of each clock,
under the tests of both benches and seeded random traffic (stream faults,
window and APB accesses, jobs, back-pressure, a reset during the run). It
stops when the release commit is not in the clone, which was seen in a
shallow clone.

.. list-table:: ``make lockstep`` on commit b421a25 (the top bench of 1.2)
   :header-rows: 1

   * - Level
     - Runs
     - Edges compared
     - Result
   * - ``ula_slice``
     - 9 bench tests, 3 seeds of 200,000 cycles
     - 2,690,170
     - pass
   * - ``katla_ula``
     - 2 bench tests, 2 seeds of 300,000 cycles
     - 2,151,694
     - pass

No known bit of any port differed. The 16 runs took 5.4 minutes on four
threads. ``make lockstep-selftest`` inverts bit 0 of the report's header mark
in a copy of the RTL and fails on ``rpt_data[56]`` and ``res_tdata[56]``, as
it must.

While their valid is low, two data ports may be unknown in one design and
known in the other, and these are masked (``tests/lockstep/masks.toml``):

- ``cfg_rdata[63:32]`` in the first cycle, before the slice's registered
  reset, where 1.1's gated read register takes the simulator's else branch.
- ``res_tdata[1:0]`` until the first rms EVM result, because 1.0 shifted two
  zeros into the unreset EVM register while its state was unknown, and 1.1's
  gated register stays unknown.

Without these masks every run fails at those bits. Known bits still must
match at every edge. Mode ``shift``, the netlists and two-state runs were
not compared, and the comparison is a simulation, not a proof.

Top mutants
-----------

The top bench now resolves the captured bits that mutants 13 and 17 changed
and runs two slices in lockstep, which catches 102. The sign-off command's
mutant check catches 28 of 30 and 16 of 20 (26 and 15 in 1.1). The outcome
for each survivor of 1.1, 92 included, is in Closing runs, section Surviving
mutants.

CI time
-------

CI's dry run on 34246a0 took 55 minutes (3,300 s), one step after another.
The build folder's file times give the steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - Depends on
   * - cell list, both syntheses
     - 49
     - nothing
   * - slice layout to its views
     - 244
     - slice synthesis
   * - floorplan self-tests
     - 86
     - both floorplans
   * - slice bench, coverage and mutants
     - 339
     - nothing
   * - top bench, coverage and mutants
     - 840
     - nothing
   * - top layout to GDS, slice extraction
     - 1,000
     - slice views
   * - early sign-off, both levels
     - 200
     - both placements
   * - equivalence and its self-tests
     - 357
     - both final netlists
   * - scan shift, reset, SRAM ports
     - 162
     - placed and final netlists

The benches (20 minutes) need no layout, and the layout chain (28 minutes)
needs no bench, yet they ran one after the other. ``make -j3 test`` now runs
them side by side, with 3 and 4 threads for the benches so that the layout
stages keep their eight, and runs the checks after the layout two or three at
a time. No check is dropped.

The dry run of ``.ci/run`` (empty ``HOME``, a clean clone of 4035fa7, its own
empty build folder) passed in 1,749 s, 29.2 minutes, against 55. Both
benches ended within the layout chain (the slice's 9 minutes in, the top's
18), and the top's detailed route with its clock balance, 14 minutes, is
again the longest step. The run rebuilt both levels to the same final DEFs
as S16 and T13, byte for byte.
