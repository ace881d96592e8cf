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

What failed or went unchecked
-----------------------------

- At the top, the 30 um cover sets the count, not the share of 0.5 to 2% of
  the level's cells that the groups were aimed at (Floorplan and clocking, section Spare cells).
- T12, the first top run with spares, stopped in detailed routing: the
  slice clock balance left ``u_slice5`` 12.2 ps from the top's registers,
  over its 10 ps limit. Its fine trim had turned the top's delay buffers to
  LVT for the earliest slice's sake and so pushed the latest past the target.
  A swap that does so is now undone (T13).
- No metal-only change has been made with the spares yet. The query script
  was run on both databases, and the connection steps in the Integration notes
  were not tried.
