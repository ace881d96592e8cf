Release 1.2: the slice's margin
===============================

Release 1.1 signed the slice off with +6.5 ps of setup at SS and +7.7 ps of
hold at FF (S13), against +22.1 and +12.1 ps in 1.0. Release 1.2 aims at
+20 ps and +10 ps at sign-off, with the spare cells in (Release 1.2: spare cells).

The scan input's path
---------------------

S13's worst setup path at SS was ``scan_in[3]`` through three hold buffers
to ``u_alloc.cfg_rdata[7]``, the first flop of chain 3, at +6.5 ps. It was
timed at the functional period because the slice's constraints gave the scan
ports the band's 640 ps in ``func``, and because the SDFHx1's setup check at
SI has no condition on SE, so holding ``scan_en`` low by case analysis does
not remove it. In ``func`` SI is never selected, and that path carries no
data.

The scan ports are now constrained from what ``scan_en`` holds in each mode
(katla-ula timing constraints, section Scan ports): outside ``shift`` the setup from
``scan_in`` and to ``scan_out`` is cut at both levels, hold stays timed, and
the equivalence check with ``scan_en`` held low proves that no register and
no functional output depends on ``scan_in`` there.

The functional paths
--------------------

With the scan cut in, S13's final netlist was timed again at SS in ``func``
(OpenSTA on the flow's own extraction, which read 10 ps below sign-off on
these paths). The worst endpoints of each group:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints under 40 ps
     - Worst (ps)
   * - ``cfg_valid`` to ``u_ctrl.cfg_request_wdata``, ``_addr``, ``_write``, ``_space``
     - 68
     - +5.2 (sign-off +15.0)
   * - lane registers to lane registers
     - 108
     - +26.4
   * - ``rpt_ready`` to ``u_report.rpt_results``
     - 1
     - +29.3
   * - ``u_solver`` multiply-accumulate
     - 8
     - +35.5

The ``cfg_valid`` path at SS (S13, sign-off)::

                              0.6400    0.9468 ^ input external delay
     1   11.3518    0.0172    0.0187    0.9710 ^ input8139/Y (BUFx12f_ASAP7_75t_SL)
     1   10.2529    0.0199    0.0151    0.9860 v rebuffer5865/Y (INVx8_ASAP7_75t_SL)
     5   12.6506    0.0244    0.0185    1.0046 ^ rebuffer8981/Y (INVx8_ASAP7_75t_SL)
     1    2.4060    0.0157    0.0109    1.0155 v rebuffer853/Y (INVx2_ASAP7_75t_SL)
    29   19.0824    0.0207    0.0231    1.0386 v rebuffer856/Y (BUFx12f_ASAP7_75t_SL)
     1    0.6451    0.0160    0.0331    1.0717 v _100786_/Y (AO32x1_ASAP7_75t_SL)
     1    0.5274    0.0149    0.0409    1.1126 v hold12851/Y (BUFx4_ASAP7_75t_R)
                    0.0149    0.0000    1.1127 v u_ctrl.cfg_request_wdata[41]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
    ...
                    0.0259    0.0001    1.1730 ^ u_ctrl.cfg_request_wdata[41]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                                        0.0150   slack (MET)

``cfg_valid`` enables every window request register, so its fanout tree
is four stages deep, and a hold buffer (41 ps at SS) sits after the enable
mux. Two things cost the time, and both came from the clock tree:

- The input budget counts from the mean register clock (0.3068 ns at SS, a
  gated lane register), and the capture register is clocked at 0.2688 ns,
  38 ps earlier.
- At FF the same register is clocked 28 ps after the mean, so the paths from
  ``cfg_wdata`` (20 ps of minimum input delay) into the same enable mux were
  short of hold, and hold repair put its buffer after the mux, on the
  ``cfg_valid`` path as well.

The tree builder's default skew limit is a tenth of the period (90 ps). With
the clock gates of 1.1 it left the free port registers early at SS and late
at FF against the gated majority. The slice's tree is now built with
``-max_skew 25``, as the top's has been since T11.

The repair that spent the margin
--------------------------------

With the spares in and the bounded tree, the flow's own timer read +22.4 ps
of setup on the extracted wires before the ECO, and +1.5 ps after it (S15,
first ECO, not committed). The ECO's hold repair had added 1,761 buffers
with no setup margin to keep, several of them where a port's hold-short
input joins a setup-critical one, as above. Given ``-setup_margin 25`` it
pads the same endpoints on their short branches and keeps +22.4 ps.

S15's sign-off timing read +27.2 ps of setup at SS and +9.5 ps of hold at
FF, short of the hold aim on QN-to-SI shift paths that the ECO had left at
12 ps by its own timer::

   u_sums_store.u_image_queue.g_entry[1].data[59]$_DFF_P_/QN
     -> g_lane[1].u_lane.u_equalize_mirror.imag_sum_held[27]$_DFF_P_/SI    +9.5 ps (FF)

The ECO's hold margin went from 12 to 15 ps (S16): 3,255 hold buffers
against 1,762, all behind the same 25 ps of setup, and +22.4 / +14.6 ps in
the flow's report.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S13 (1.1)
     - S15
     - S16
   * - Setup at SS, sign-off (ps)
     - +6.5 (scan input); +15.0 functional
     - +27.2 (timing groups only)
     - +27.3
   * - Hold at FF, sign-off (ps)
     - +7.7
     - +9.5 (timing groups only)
     - +12.0
   * - Flow's ECO stage, setup / hold (ps)
     - +11.95 / +11.95
     - +22.4 / +11.9
     - +22.4 / +14.6
   * - ECO hold buffers
     - 1,322
     - 1,762
     - 3,255
   * - Cells, final netlist
     - 96,330
     - 97,749
     - 99,242
   * - Spares, groups and cells (area)
     - none
     - 43, 688 (87.8 um2)
     - 43, 688 (87.8 um2)
   * - Placed utilization without spares
     - 64.36% (final)
     - 63.35%
     - 64.81% (final)
   * - Power on the workload (mW)
     - 57.7
     - not run
     - 58.7
   * - Static IR drop, VDD / VSS
     - 0.17% / 0.19%
     - not run
     - 0.23% / 0.17%

One latency at both corners
---------------------------

Flat timing of T13 passes at SS and FF, and at SS the slices' registers run
-4.0 to +5.8 ps from the top's. At FF they run -2.9 to +17.1 ps, and
``u_slice5`` misses the 10 ps aim by 7.1 ps. The top's clock balance
(Floorplan and clocking, section Clocking) times the chip flat at SS alone,
and its fine trim turns branch buffers from RVT to LVT, which gains more at
SS than at FF. The wires, with one set of extraction rules, keep their delay
at FF while the cells speed up. A branch balanced at SS therefore drifts at
FF by its own mix of wire, LVT and RVT cells.

Two more balances were tried in a scratch copy of the project, on T13's
routed top before its balance, and neither was committed:

.. list-table::
   :header-rows: 1

   * - Run
     - Balance
     - Slices against the top, SS (ps)
     - Slices against the top, FF (ps)
   * - T13
     - SS alone, flat
     - -4.0 to +5.8
     - -2.9 to +17.1
   * - T14
     - mean of the flat SS and FF offsets, steps estimated at SS
     - -8.9 to +24.5
     - +4.6 to +27.3 (stopped: mean +25.9 ps)
   * - T14b
     - mean of the flat SS and FF offsets, steps estimated on both corners
     - -13.1 to +0.2
     - -2.8 to +19.7 (after the first round)

In T14 the trims moved the slices 3 times as far at SS as at FF, so the
estimates went wrong. In T14b every slice's mean came within 3.3 ps, but
``u_slice5`` then lay at -13.1 ps at SS and +19.7 ps at FF: its branch
differs by 33 ps between the corners against the top's tree, and no
balance of one offset can put both corners within 10 ps. The branches would
have to be built like the top's tree (the same cells, no LVT trim, like
wire), which is left open with the best figure, T13's +17.1 ps at FF.

The slice's own latency file still reads 17.8 to 18.7 ps short of flat
timing at SS on T13 (its clock port is timed with an ideal edge). The balance
corrects for it from the flat timing, so it decides no offset.

What failed or went unchecked
-----------------------------

- S14 (spares in the SRAM pin channels, the default skew limit and the free
  hold repair) ended at -27.7 ps in the flow's report, on the bank read path
  to ``u_bin_store.rd_data_word[12]``, whose repeaters the channel spares
  had pushed apart (Release 1.2: spare cells).
- The same placement built without the skew bound (a scratch copy of the
  project) gave -63.0 ps at global route and -115.9 ps after the ECO, against
  +4.3 and +1.5 ps with it. It was not committed.
- The thread count does not change the layout: S15 built with seven threads
  and again with eight gave the same ECO DEF, byte for byte.
