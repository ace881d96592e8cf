Release 1.2: spare cells
========================

Release 1.1 held no spare cell, so any logic fix after tape-out would have
needed every mask again. Release 1.2 puts spare groups into the base layers
of both levels (Floorplan and clocking, section Spare cells), so that the next fix can be
made in metal alone on the 1.2 databases.

S14: groups in the SRAM pin channels
------------------------------------

The first placement of the groups took the slice's rows as they are, the
SRAM pin channels included. The lattice of 44 um gave 23 groups, the
channels and their ends needed 16 more to bring every row point within
28 um, and the densest lattice holes 15, in all 54 groups and 864 cells.
Twelve of them filled the 3 um wide rows of the four channels, at their
foot, halfway up and near their top.

The flow ended at -27.7 ps in its own report, and the slice's worst path at
SS ran from bank 8's read data across the foot of the slice to
``u_bin_store.rd_data_word[12]`` at -17.5 ps::

     1    2.4   35.9   45.2  752.0 ^ _140565_/Y (AO221x1_ASAP7_75t_SL)
     1    5.5   21.1   12.1  764.0 v rebuffer9225/Y (INVx4_ASAP7_75t_SL)
     1   48.3   26.3   36.2  800.2 v load_slew14049/Y (BUFx12f_ASAP7_75t_R)
     1   20.9   43.0  170.2  970.5 v load_slew14050/Y (BUFx12f_ASAP7_75t_R)
     3   24.3   85.0   61.3 1031.8 ^ rebuffer9226/Y (INVx4_ASAP7_75t_SL)
     1   14.1   86.7   81.2 1113.0 ^ _140583_/Y (AO32x2_ASAP7_75t_SL)

Its repeaters stand in the channels at x = 184, 145 and 104 um, 40 um
apart, where the spare groups at the channels' foot had taken the rows. The
channels are soft blockages kept for the bank buses' repeaters and hold
buffers, so they now take no group, and their rows and the 908 cells in them
are left out of the 30 um cover. No cell outside them is further than 26.9 um
from a group.

S15, S16 and T13: the spares in
-------------------------------

With the channels closed the slice takes 43 groups: 23 on the lattice, 5
for gaps at the edges of the SRAM columns, and 15 in the densest holes,
which fall on the two lanes with their accumulators and on the solver.
The top takes 78: 66 on its 48 um lattice over the band, 2 for gaps at its
ends and 10 in the densest holes, most of them along the skid buffers and
the collector at the band's east end. The margin work of the
same release (Release 1.2: the slice's margin) was done with the spares in place.

The floorplan check passes on both placed and final layouts: the mix in every
group, every input on its own group's tie, every output open, the flops
clocked from the tree and off ``scan_en``, every spare fixed, the 30 um cover,
and every spare where the placement put it. Scan chains keep their lengths
(3,289 and 3,290 flops in the slice, 644, 645, 645 and 303 at the top). Sign-off's
structure, equivalence and RTL checks pass with the spares in and need no
``[[allow]]`` entry: an instance's open output or tied input is none of the
kinds that the structure check lists, which are the level's own ports and
nets.

``make spares-report`` runs the query script on both final databases (S16
and T13)::

   type                      cells unused
   AO22x1_ASAP7_75t_R           43     43
   NAND2x1_ASAP7_75t_R          86     86
   SDFHx1_ASAP7_75t_R           86     86
   TIELOx1_ASAP7_75t_R          43      0
   ...
   spare groups 43, spare cells 688
   nearest unused nand2 to 120.00 100.00: spare_g025_nand2_0 (NAND2x1_ASAP7_75t_R) at 132.73 90.31, 16.00 um away
   nearest unused sdfh to 30.00 150.00: spare_g012_sdfh_0 (SDFHx1_ASAP7_75t_R) at 44.41 153.22, 14.77 um away
   ...
   spare groups 78, spare cells 1248
   nearest unused nand2 to 400.00 260.00: spare_g025_nand2_0 (NAND2x1_ASAP7_75t_R) at 407.92 239.35, 22.11 um away
   nearest unused sdfh to 700.00 300.00: spare_g064_sdfh_1 (SDFHx1_ASAP7_75t_R) at 697.76 321.98, 22.09 um away

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S13 (1.1)
     - S16
     - T11 (1.1)
     - T13
   * - Setup at SS, sign-off (ps)
     - +6.5
     - +27.3
     - +40.5
     - +46.0
   * - Hold at FF, sign-off (ps)
     - +7.7
     - +12.0
     - +11.6
     - +14.0
   * - Cells, final (taps, fill and decap aside)
     - 96,330
     - 99,242
     - 17,540
     - 20,902
   * - Spare groups, cells, area
     - none
     - 43, 688, 87.8 um2 (0.69%)
     - none
     - 78, 1,248, 159.2 um2 (5.97%)
   * - Placed utilization without spares (slice), cell area (top)
     - 64.36%
     - 64.81%
     - 2,308.6 um2
     - 2,653.0 um2, spares included
   * - Power on the workload (mW)
     - 57.7
     - 58.7
     - 353.7
     - 361.7
   * - Static IR drop, VDD / VSS
     - 0.17% / 0.19%
     - 0.23% / 0.17%
     - 0.81% / 0.67%
     - 0.83% / 0.68%

Release bars
------------

On the release commit 6c01b55, one ``make -j3 signoff
SIGNOFF_FLAGS=--release`` ran uninterrupted from a clean clone with an empty
build folder and an empty home folder, started at 11:00:28 UTC at the
beginning of a session. Both levels' flows had ended by 11:22, the project's
own checks, flat timing at SS and FF and the views with their read-back by
11:33, the slice's sign-off took 44 minutes (11:33 to 12:17) and the top's
100 minutes (12:17 to 13:57), 58 of them in the DRC deck. The
whole run took 2 h 56 min and at most 15.8 GB of memory.

- The final DEFs are byte for byte those of S16 and T13 (SHA-256 beginning
  9bc24e73 for the slice and 20312749 for the top), so the run is no new row
  in the list of runs (Runs).
- Own checks: cell list, floorplan with the spares' rules (farthest row
  cell 26.9 um in the slice, 27.8 um at the top), routed checks (setup at SS
  +27.3 ps in the slice, +49.1 ps at the top), scan chains (3,289 and 3,290
  flops; 644, 645, 645 and 303), four-state reset, equivalence, the SRAM port
  check, the views' read-back, and flat timing with the figures of T13: slice
  means -4.0 to +5.8 ps from the top's at SS and -2.9 to +17.1 ps at FF.

The verdicts, with the lock and the run record compared::

   ula_slice:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 822 s
   PASS  drc          3 of 3 items passed, 2604 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=58.748 period_ns=0.90422 setup_slack_ns=0.027261 hold_slack_ns=0.012 ...
   SIGNOFF PASS ula_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   katla_ula:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 843 s
   PASS  drc          3 of 3 items passed, 5985 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=361.7 period_ns=0.90422 setup_slack_ns=0.045963 hold_slack_ns=0.013994 ...
   SIGNOFF PASS katla_ula: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Trial of a metal-only change
----------------------------

``make spares-probe`` (``flow/spare_probe.tcl``, on commit 7106fc8) makes
one metal-only change on each level's final database, as the functional
change after 1.2 will: it takes the register with the most setup slack
whose D net has that one load (synchronizer stages left out), finds the
nearest unused INVx1 and INVx2 with the query script, takes their inputs
off the group's tie, puts them in series into the D net, destroys the wires
of the two touched nets and routes them again incrementally. The logic is
unchanged. The sign-off command's ``[frozen]`` check (kind
``base_layers``) then compares each result with the level's final layout
of the release run on 6c01b55 (configurations in signoff/probe/)::

   spare probe: target g_lane[1].u_lane.removal_basis_real[12]$_DFF_P_/D at 97.93 133.25, net _023444_, setup slack 758.2 ps
   spare probe: spare_g037_inv_x1 (INVx1_ASAP7_75t_R) at 89.99 128.38, 9.31 um from the target
   spare probe: spare_g037_inv_x2 (INVx2_ASAP7_75t_R) at 89.80 128.38, 9.47 um from the target
   PASS  frozen       1 of 1 items passed, 166 s
           pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7

   spare probe: target u_bridge.req$_DFFE_PP_/D at 455.14 246.38, net _09362_, setup slack 9498.3 ps
   spare probe: spare_g026_inv_x1 (INVx1_ASAP7_75t_R) at 457.95 239.35, 7.56 um from the target
   spare probe: spare_g026_inv_x2 (INVx2_ASAP7_75t_R) at 457.76 239.35, 7.49 um from the target
   PASS  frozen       1 of 1 items passed, 72 s
           pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ula_slice``
     - ``katla_ula``
   * - Detailed route of the change: wall time, violations first and last
     - 1.5 s, 1 and 0
     - 1.4 s, 1 and 0
   * - Worst setup and hold slack, the flow's report, before and after
     - +22.37 and +15.16 ps, unchanged
     - +43.70 and +24.06 ps, unchanged
   * - Delay of the two spares on the changed path at SS, setup slack left
     - 21.4 and 17.9 ps; +713.1 ps
     - 22.4 and 16.8 ps; +9,448.4 ps (``pclk``)
   * - Hold slack of the changed path at FF
     - +88.7 ps
     - +158.4 ps

Found on the way: the spares and their tie nets are dont_touch, and the
first form of the script stopped on ``ODB-0369`` when it disconnected an
input. A change must clear dont_touch on the cells and nets that it edits
(Integration notes, section Spare cells). The first top trial chose the
second stage of ``u_sync_apb_reset``; synchronizer stages are now left out.

The trial's layouts were judged by the ``[frozen]`` check alone in the make
target; its other checks (LVS, DRC, timing) were not run on them. An earlier
form of the script on the slice, judged by a scratch copy of the slice's
configuration with ``[frozen]`` added, passed structure, frozen,
equivalence, LVS, electrical, slack, corners and DRC on three windows. That
configuration is not in the project and its reports were not kept.

What failed or went unchecked
-----------------------------

- At the top, the 30 um cover sets the count, not the share of 0.5 to 2% of
  the level's cells that the groups were aimed at (Floorplan and clocking, section Spare cells).
- T12, the first top run with spares, stopped in detailed routing: the
  slice clock balance left ``u_slice5`` 12.2 ps from the top's registers,
  over its 10 ps limit. Its fine trim had turned the top's delay buffers to
  LVT for the earliest slice's sake and so pushed the latest past the target.
  A swap that does so is now undone (T13).
- No functional metal-only change has been made with the spares yet. The
  trial above used two inverters on one net at each level, and was judged
  only by the ``[frozen]`` check in the make target.
- The router's last report on the slice (release run, detailed route and
  ECO) names 7 loops that it does not count as violations. Their nets were
  not listed or examined; sign-off's routing, LVS and DRC sample pass on
  that layout.
