Closing runs: SRAM pin edges, slice clock balance and the flat port reference
=============================================================================

S10: SRAMs moved clear of the M5 straps
---------------------------------------

The top's run T6 failed DRC on 52 markers of M4.S.2 (M4 end-of-line
spacing, 37 nm against 40 nm) inside every slice, at the pin edge of bin
bank 5. The slice's M5 strap over that edge (106.812 to 106.932 um) dropped
a via onto each of the SRAM's M4 supply bars, and the via's M4 pad started
61 nm inside the edge, in front of the pin wires' ends. The floorplan now
reads each macro's pin side from its master and orientation and moves it
along x until no strap of the pattern lies within 0.1 um of its pin edge
(doc/floorplan.rst, Power grid, derives the distance), and the floorplan
check fails on any M4 to M5 supply via within that distance of a pin edge.

The check, run on T6's slice floorplan, failed as it must::

   FAIL no M4 to M5 supply via within 0.10 um of an SRAM pin edge (109 found)
     u_bin_store.u_bank5.u_macro (pin edge x 106.812): via x 106.873 to 106.919

S10 (commit 859e039) kept the strap pattern and moved the macros: banks 0
to 8 east by 0.16 to 1.46 um, the east column west by 0.70 um. The check
passed, but the routed slice lost 24 ps of setup. Its ECO ended at
-3.56 ps on a lane's trig table path (``g_lane[0].u_lane.psi_sin[2]``,
46 ps of clock skew between launch and capture), and the slice's timing
view, written from those wires, asked for a 907.78 ps period. The top's
sign-off then failed ``min_period/func/SS`` by 3.6 ps at all six slice
clock pins (run T7 below), although the slice's own sign-off slack passed
at +1.7 ps. Two mends on the routed database were tried in a scratch build
and dropped: a second ECO round (-32.3 ps after rerouting) and an SLVT swap
of the logic on the late paths (978 cells, -5.87 ps).

T7: the slice clock pins balanced
---------------------------------

The flat timing check on S10 read the mean clock arrival of each level's
registers. At SS the top's registers sat at 672.0 ps and the slices' at
614.5 (slice 4), 642.5 to 644.2 (slices 1, 2 and 5) and 672.7 ps (slices 0
and 3), so the top's tree reached the slice clock pins up to 58 ps apart.
After the tree is built, the top now puts BUFx4 delay buffers in front of
every slice clock pin that arrives more than half a buffer's delay before
the latest one (flow/top/cts.tcl). With 5 buffers the slices' means lay
1.9 to 17.0 ps after the top's at SS and 9.6 to 17.4 ps at FF.

On the closing layouts (S11 and T8 below) the tree builder drew the slice
pins differently again: 6 buffers went in, the slices' means lie within
10.7 ps of each other at SS (5.4 ps at FF), but all of them 26.3 to 37.0 ps
after the top's registers at SS and 19.9 to 25.3 ps at FF. The balance
aims at the latest slice pin, and in this draw the latest one was already
late against the top's registers, so the step evens out the slices but does
not bring them to the top's latency. This is listed as a weakness: the plan's
single latency holds to about 37 ps, and every path between the levels
passes with that offset (flat timing, below).

The flat check now counts the port budgets from the register that the top's
constraints choose for the top alone (doc/constraints.rst, Flat timing),
not from the mean over all 81,000 registers, and passes at SS and FF on
S10 and T7 (0 failures; the reference register lies within 6.5 ps of the
top's mean). On the closing layouts it passes too:

.. list-table::
   :header-rows: 1

   * - Flat timing, closing layouts
     - Setup
     - Hold
   * - SS, all paths
     - +20.7 ps
     - +31.2 ps
   * - SS, across the levels
     - +57.6 ps
     - +64.8 ps
   * - FF, all paths
     - +226.4 ps
     - +12.2 ps
   * - FF, across the levels
     - +416.6 ps
     - +30.9 ps

S11 and T8: the closing runs
----------------------------

S10 placed the macros by moving them off a fixed strap pattern, and the
moves added up along the bank row. S11 moves the pattern instead: with the
M5 straps' offset at 1.176 um from the core edge, only bank 4 is within the
clearance at its nominal place, and it and the banks after it move one site
(0.054 um) east. Every other macro stands where it stood in S9, and the
routed slice came back to +20.4 ps of setup in the ECO stage's own timing.

Both levels were built and signed off by one ``make -j3 signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 1826140 with an empty
build folder. Its layouts are identical, file for file (the routed DEF of
both levels has the same checksum), to those of the working build on which
the flat timing and the views above were run. The project's own checks in
that run all passed: cell list in the synthesized and routed netlists,
floorplan (with the new pin-edge check) and routed checks, flat timing at
SS and FF, scan shift through all 28 chains, four-state reset, equivalence
of both final netlists, and the views with their read-back.

From the slice's run (S11)::

   PASS  slack        36 of 36 items passed, 871 s
   PASS  ir           2 of 2 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 2746 s
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2818 s
   SIGNOFF PASS ula_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

From the top's run (T8)::

   PASS  slack        42 of 42 items passed, 680 s
   PASS  ir           2 of 2 items passed, 1575 s
   PASS  mutants      2 of 2 items passed, 2584 s
   PASS  drc          3 of 3 items passed, 6422 s
           note: the deck ran on 848 of the die's 4240 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS katla_ula: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's bench runs took 43 s together in this run, on a machine that
also ran a second deck sample of the slice; the command notes that above
40 s without failing.

.. list-table::
   :header-rows: 1

   * - Item
     - S9 / T6
     - S11 / T8
   * - Slice setup at SS, hold at FF (sign-off)
     - +17.6 ps, +12.1 ps
     - +22.1 ps, +12.1 ps
   * - Slice IR drop VDD, VSS
     - 0.25%, 0.26%
     - 0.23%, 0.26%
   * - Slice die
     - 256.932 x 198.180 um (50,919 um2)
     - 257.094 x 198.720 um (51,090 um2)
   * - Slice mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Top setup at SS, hold at FF (sign-off)
     - +11.6 ps, +12.2 ps
     - +35.9 ps, +12.6 ps
   * - Top IR drop VDD, VSS at the bump feeds
     - 1.33%, 1.27%
     - 1.32%, 1.29%
   * - Top die
     - 792.990 x 528.660 um (419,222 um2)
     - 793.476 x 529.200 um (419,907 um2)
   * - Top mutants, all and control
     - 20 of 30, 10 of 20 (one-run bench)
     - 28 of 30, 14 of 20
   * - Top power (typical)
     - 647.5 mW
     - 656.4 mW
   * - M4.S.2 markers in the top's deck run
     - 52
     - 0 (DRC passes)
   * - Flat timing at SS, worst hold
     - -16.4 ps
     - +31.2 ps (setup +20.7 ps)

Surviving mutants
-----------------

Directed stimulus was written for each survivor where a port could show it;
none could. Each survivor below is listed with the reason why no port or
report ever differs. The slice's three were also checked on an instrumented
copy of the RTL through all nine slice bench runs, and the top's mutant 96 by
a scratch bench with a one-cycle core reset during analysis.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no port can see it
   * - slice, 91
     - ``g_lane[1].u_lane.rotation_symbol`` loads every cycle
     - Its only reader, ``beta``, loads at phase 10 of the fetch, when the value equals the latched one; outside the fetch window the ``beta`` it gives is replaced before a live bin uses it.
   * - slice, 106
     - own sums queue, entry 3 never allocated
     - Entry 3 is allocated only with entries 0 to 2 valid. Each lane flushes at most once a resource block (12 cycles) and an entry clears within about 4, so at most two entries are ever valid.
   * - slice, 110
     - ``g_lane[0].u_lane.bin_symbol`` bit 0 inverted at bin start
     - Its only reader compares it at bin 305, which in lane 0 always falls on an even cycle, where the value read is the true one.
   * - top, 2
     - ``slice_ctrl`` ``recip_step`` forced to 0 at the last pass
     - It is already 0 there: it is set on entering a solve and cleared at that solve's end.
   * - top, 8
     - ``lsq_accum`` ``hold_user`` without reset
     - It is read only with ``fl_valid``, which needs the reset ``hold_valid``, set only together with a load of ``hold_user``.
   * - top, 93
     - ``corr_store`` ``rep_active`` ignores ``lane_active``
     - It feeds only the memory enable ``lane_active or ...``, so the function is unchanged.
   * - top, 96
     - ``corr_lane`` bin control pipe without reset
     - Stale bins after a core reset shorter than the pipe reach only sums that the next pass start clears, at least a slot later.
   * - top, 100
     - ``lsq_accum`` ``flush_data`` loads whenever no own flush is due
     - Whenever ``fl_valid`` is high the value equals the original one, and it is not read otherwise.
   * - top, 101
     - ``corr_lane`` lane 1 ``bin_symbol[2]`` inverted at its output
     - The stored bit toggles on every hold, and the count of holds makes the value read at every step cycle the true symbol.
   * - top, 102
     - ``corr_lane`` lane 0 ``bin_symbol`` bit 0 forced to 0 at bin start
     - Lane 0 takes only even symbols, so the bit is always 0.
   * - top, 104
     - own sums queue uses only entry 0
     - A landing flush waits at most about 3 cycles against one flush a lane every 12, so no sum is lost; a pass ends at most a cycle or two later.

A weakness follows from 106 and 104: both sums queues have four entries and
the traffic never fills more than two, so the spare entries are area that
no test can exercise.

Not checked here: the deck ran on a sample of windows in both runs (104 of
520 in the slice, 848 of 4,240 in the top). A second draw on each level
(``--only drc --seed 2`` on the same layouts, which passed on another 104
windows in the slice and 848 in the top, Release bars below) is the only
other sample. The SRAMs have typical timing views only, so every path through
them, the power and the IR drop rest on estimates.

Release 1.2
~~~~~~~~~~~

Release 1.1 left top mutants 13, 17, 91, 92, 97, 101 and 102 of its draw
alive, 92 unexamined. The top bench now checks more. After the core reset
slice 1 takes two slots back to back, so that beats of the second wait in
the skid buffer through the first analysis, and its report is checked
against the model; slice 2 analyzes ``scale_extremes``, whose report depends
on bin-store bit 83; and slices 4 and 2 hold the same memories plus one
user, so that their lanes end each pass on different users, and must stall
and report alike. The sign-off command's mutant check then caught 28 of 30
and 16 of 20 (26 and 15 before), with the bench's runs at 27.5 s against
21.8 s.

.. list-table::
   :header-rows: 1

   * - Top mutant (1.1 draw)
     - Change
     - Outcome
   * - 13
     - ``u_skid1.skid_data[35]`` stuck at 1
     - caught by the back-to-back slots on slice 1, on a one-LSB change in one user's EVM code
   * - 17
     - ``u_slice2.u_bin_store.write_data[83]`` stuck at 0
     - caught by ``scale_extremes`` on slice 2, which changes five report beats
   * - 102
     - the sums queue's choice of a free entry among entries 1 to 3 inverted
     - caught by the lockstep slices: slice 4 took 22,130 cycles against 22,120
   * - 0
     - ``u_slice0.u_ctrl.recip_step`` stuck at 0 when the last pass completes
     - survives: it is already 0 there, cleared at the previous solver done
   * - 2
     - lane 0 ``mirror_entry_next`` reset value, bit 5 inverted (``u_slice3``)
     - survives: the reset value is replaced by a fetched map entry before any bin uses it
   * - 91
     - ``u_slice3.u_report.builder_active``: ``!rst_n`` stuck at 1, so the builder's gate is always open
     - survives: while the true enable is low every register behind the gate would load its own value (the builder idle, no report requested, its pulses low)
   * - 92
     - ``u_slice5.u_corr_store.rep_active``: ``!lane_active`` stuck at 1
     - survives: ``rep_active`` feeds only the memory enable ``lane_active || sol_active || cfg_active || rep_active``, which is 1 whenever the mutant differs
   * - 97
     - ``u_slice4.u_ctrl`` window data gate opened by ``rst_n`` instead of ``!rst_n``
     - survives: ``cfg_rdata`` is sampled only with ``cfg_done``, and the extra loads are of the same value
   * - 101
     - ``u_slice5`` lane 0 ``bin_symbol`` bit 0 stuck at 0
     - survives: with two lanes, lane 0's ``bin_symbol`` starts at 0 and only holds or adds 2, so bit 0 is always 0

The six survivors are argued from the RTL and were not proved formally.
The kill of 13 is narrow, and slices 3 and 5 still analyze only datasets that
round away some low bin bits.

Release bars
------------

On the release commit 094d209, ``make -j3 signoff SIGNOFF_FLAGS=--release
LAYOUT_THREADS=8 FLAT_THREADS=2`` from a clean clone with an empty build
folder took 171 minutes. It rebuilt both levels to the same routed DEFs and
synthesized netlists as S11 and T8, file for file, and the same flat timing
reports; every own check passed, the SRAM port check among them, and the
sign-off command passed both levels under the release bars, with the run
record compared (the lock has no copy to compare in a clone outside the
project's folder)::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ula_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  bench        6 of 6 items passed, 264 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2478 s
   PASS  drc          3 of 3 items passed, 6104 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS katla_ula: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures equal S11's and T8's (slice: setup +22.1 ps, hold +12.1 ps,
107.77 mW, 22,419 cycles; top: setup +35.9 ps, hold +12.6 ps, 656.41 mW,
23,188 cycles).

Before that, the release bars were applied with the lock compared, in the
project's working folder, on a build whose layouts are the same files as
S11's and T8's (their GDS files differ from the closing run's only in the
date fields of the library and structure headers). ``signoff run signoff/ula_slice.toml
--release``::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ula_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/katla_ula.toml --release -j 8``, with the slice's run
above as its level below, passed in 57 minutes; its top bench's two runs took
38.3 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3402 s
           note: the deck ran on 848 of the die's 4240 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS katla_ula: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A second draw of the top's deck on the same layout, ``signoff run
signoff/katla_ula.toml --only drc --seed 2``, passed on another 848 windows
(68 minutes beside other runs)::

   PASS  drc          3 of 3 items passed, 4087 s
           note: the deck ran on 848 of the die's 4240 windows; --seed draws others

By the windows' positions (the extent of each window's clipped layout), about
510 of them lie outside the first draw, so the two draws together cover about
1,330 of the 4,240 windows.

With the release bars met on both levels and nothing pending, the release is
marked 1.0: the tag ``v1.0`` is on the release commit 094d209.
