Release 1.3: image sums, missed jobs and the top's equivalence
==============================================================

Release 1.2 lost image sums at two and three lanes, lost missed-job reports
behind pending results, and checked the top's equivalence with the pulse
guard off. Release 1.3 mends both faults in the slice's RTL and lays out
both levels once with the change (S17 and T15), from a new run rather than
an ECO of the 1.2 databases.

Image sums at two lanes
-----------------------

A resource block without data leaves the image key on the mirror of its
last data bin. On the next data block the key changes on the first bin,
whose mirror lies alone in the next resource block, and again on the second
bin, so one lane flushed its image set in two consecutive cycles. Each lane
had one landing register in each sums queue, and the second flush overwrote
the first whenever the queue was taking another lane's landing, was in its
add cycle or was full. With one empty resource block in every symbol the
slice bench's new ``image_keys`` test, on the 1.2 RTL at two lanes, read::

   user 13 beat A 340002a00429fe41, model 340002a0042cfe5c

and users 45 and 8 were wrong too. At one lane the same datasets passed.

Each lane now lands in the first free of two landing registers, and the
queue takes any valid one. The queue's path from the landing flags through
the take and the field adders to the entries grew by one level of
multiplexing.

The formal check of the sums queue (``make formal``) proves with k-induction,
for one to three lanes and for both queues, that no flush finds both of its
lane's registers full, given each lane's flush pattern (specification, Unit
boundaries). It also proves that the own queue never uses a lane's second
register. Its self-test lets a lane flush in three cycles in a row, or send
image pairs in consecutive resource blocks at three lanes, and both give an
overwrite, at step 3 and step 25.

Missed jobs
-----------

``job_miss`` waited while a missed report was queued, so a second passed job
stayed armed and the next ``JOB`` write replaced it. The new ``missed_queue``
test arms 65000 to 65004 behind a pending report; on the 1.2 RTL the job for
65001 stayed armed, the count stayed at 1 and only three reports came (slot
0, 65000 and 65004). A missed job is now always used up and counted, and its
slot waits in an eight-entry queue for its header-only report (Interface,
Jobs). The test also arms ten missed jobs behind a pending report and takes
exactly eight reports, in order, with a count of 15 over the test.

The tests
---------

.. list-table::
   :header-rows: 1

   * - Run
     - 1.2 RTL
     - 1.3 RTL
   * - slice bench ``image_keys``, two lanes (sign-off bench)
     - fails (``empty_rb``, ``dmrs_odd_symbol`` and ``hopping_users``)
     - passes
   * - ``make bench-lanes``, one lane
     - passes
     - passes
   * - ``make bench-lanes``, three lanes
     - fails (users 13 and 45)
     - passes
   * - slice bench ``missed_queue``
     - fails
     - passes

The analyses of the new datasets take 25,454 to 26,533 cycles at two lanes,
against 36,000. The sign-off command sets no parameter of the design in its
bench, so the bench passes ``LANES`` to the slice only when
``make bench-lanes`` builds it with a define.

The slice's mutants (sign-off's default draw) catch 30 of 30 and 16 of 20.
Survivor 100 holds the own queue's second landing register of lane 0 unused,
which the formal check proves never to be used. Survivors 104, 107 and 108 lie
outside the changed files. Two more draws were run for the changed files
alone: a survivor of seed 2 in the image queue's allocation, which needs four
full entries, is caught at three lanes by ``make bench-lanes``, and one of
seed 3 only delays a take by a few cycles, with the same reports and
analysis lengths.

The top's equivalence
---------------------

The top's job ran with ``control_rule: off``, with no written reason. On
T13's netlist with the guard on, the checker first refused free registers
beside two clocks. With ``crossings: best_effort`` it refused
``u_bridge.apb_error`` as having no partner of its own in the RTL. With the
registers paired it wanted the 156 spare flops paired too, and the kit's
scan flops' QN needed ``polarity: either`` with ``controls: plain``. It then
refused the first stage of ``u_sync_alive``, whose output also feeds the next
flop's SI, a reader that the RTL lacks, although ``scan_en`` is held low::

   control-hazard _1510_[0]:q has a reader that the golden lacks

The top's copy of the netlist now loses the spare cells and has its SI pins
tied low (tools notes, section Equivalence). On T13 it then passed in about
30 s, and it passes on T15. The AND-to-OR self-test still ends with exit 1.
A pass at the top says that the final netlist equals the RTL register by
register with no pulse that the RTL lacks, in ``func``; it is no check of the
crossings.

S17 and T15
-----------

The slice's synthesis gave 89,518 cells (85,792 in S16) and 12.1% SLVT
(8.2%), and its worst synthesized path ran from ``landing_valid[1]`` of the
own queue through the take to an entry's data. It closed in placement
(+12.8 ps against +8.7 ps on S16's RTL) and routed with the flow's settings
unchanged. At 62% starting utilization the slice grew to 256.122 x
197.640 um, and the block to 790.560 x 527.040 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - S16
     - S17
     - T13
     - T15
   * - Cells synthesized
     - 85,792
     - 89,518
     - 7,835
     - 7,859
   * - Die (um)
     - 253.476 x 196.020
     - 256.122 x 197.640
     - 782.622 x 522.180
     - 790.560 x 527.040
   * - Setup, ECO stage (ps)
     - +22.4
     - +21.0
     - +43.7
     - +33.1
   * - Global routing overflow at its end
     - 1
     - 36
     - 12
     - 4
   * - Router DRC
     - 0
     - 0
     - 0
     - 0
   * - Cell area, without taps, fill and decap (um2)
     - 14,674
     - 15,335
     - 2,653 of its own
     - 2,588 of its own
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, hold at FF, sign-off (ps)
     - +27.3, +12.0
     - +28.7, +11.5
     - +46.0, +14.0
     - +20.9, +13.7
   * - IR drop VDD, VSS
     - 0.23%, 0.17%
     - 0.40%, 0.37%
     - 0.83%, 0.68%
     - 0.75%, 0.81%
   * - Power on the workload (mW)
     - 58.7
     - 58.8
     - 361.7
     - 361.2
   * - Mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 27 of 30, 16 of 20

Flat timing passes at SS and FF. The slices' mean clock latency lies -1.5
to +6.1 ps from the top's at SS and +0.8 to +7.6 ps at FF, within the aim of
10 ps at both corners, by the same balance at SS as in T13::

   ff clock latency of clk at the registers (ps)
     group      registers      min     mean      max
     katla_ula       2092    424.3    438.8    454.4
     u_slice5       14146    435.7    446.4    460.3
     slice means against the top's mean: +0.8 to +7.6 ps

Both sign-off runs came from one ``make -j3 signoff SIGNOFF_FLAGS=--record``
on 7c50fe1 in the project's build. The top's bump feed points were regenerated from T15's
routed DEF before its command ran, since the larger die moved the M9 straps.
From the reports::

   SIGNOFF PASS ula_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS | 0.028671 ns (at least 0), g_lane[1].u_lane.own_weight[27]$_DFF_P_/QN to g_lane[1].u_lane.u_equalize.real_sum_held[18]$_DFF_P_/D
   ir drop/VDD | 0.398 % (at most 0.5), 2.79 mV at clkbuf_leaf_2_clk (143.424, 73.71)
   SIGNOFF PASS katla_ula: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS 0.020884 ns (at least 0), u_slice5/rpt_data[61] to u_collector.beat_data[61]$_DFF_P_/D
   PASS  drc          3 of 3 items passed, 7448 s
           note: the deck ran on 848 of the die's 4240 windows; --seed draws others

The top's setup margin fell from +46.0 to +20.9 ps, on the path from
``u_slice5``'s report data to the collector, timed with the slice's Liberty
view; it was not looked into further. The slice's IR drop rose to 0.40%
within its 0.5% share. The top's sign-off took about 2 h 8 min, its deck 2 h
4 min of it, on the larger die.

The top bench's mutants leave two survivors in the changed RTL, 0
(``missed_write[0]`` of ``u_slice1`` stuck at 0) and 8 (a landing user bit
inverted in the image queue's first-write test); the top bench runs no missed
job and no image key dataset, and no top test was added.

What failed or went unchecked
-----------------------------

- The formal check abstracts the clock gates to open ones and leaves the
  data out; the gates and the sums are checked by the equivalence check and
  the benches.
- ``make lockstep`` compares 1.0's RTL, which has both faults, with the
  current RTL. It passes in 15 runs and differs in three, where 1.0 has the
  faults: ``image_keys`` (``rpt_data`` at clk cycle 32,633,
  ``340002a0042cfe5c`` against 1.0's ``340002a00429fe41``), ``missed_queue``
  (``ctl_armed`` at cycle 32,882, 0 against 1) and ``ula_slice_random_2``
  (``rpt_data`` at cycle 79,261). It is no longer a pass criterion for the
  slice.
- CI's command ran on a clean clone of 7c50fe1 with an empty home folder
  and passed in 43 min 27 s, beside the sign-off run on the same machine
  (24 to 29 min alone in 1.2).
- The global router ended the slice with an overflow of 36 (1 in S16), which
  detailed routing cleared with no DRC.
