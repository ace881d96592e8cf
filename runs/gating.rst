Release 1.1: clock gating
=========================

Release 1.0 clocked every flop and every SRAM on every cycle. The slice's
sign-off power was 107.8 mW on the workload, of which 40.8 mW was the SRAMs'
Liberty power (charged on every clock edge, selected or not), 21.3 mW the
flops and 7.3 mW the clock tree. Release 1.1 puts the SRAM clocks, the units
and the register groups behind latch-based clock gates (doc/spec.rst, Clock
gates): 129 gates in the slice and 21 in the top's own logic. The RTL of
both levels passed the locked benches unchanged after each unit was gated,
with the same analysis cycles (22,419 slice, 23,188 top).

S12: gated RTL on the 1.0 flow
------------------------------

Synthesis dropped the hold multiplexers of the gated registers: 85,792 cells
against 94,727, the same 13,158 flops. The core is sized from the
synthesized area at the fixed 62% start, so it shrank by 2.8% (48,720 um2
against 50,110), while the clock tree grew from 593 to 916 nets. Global
routing's first pass overflowed on 44,387 tracks against 24,383.

The run failed at the ECO stage with -122.9 ps (flow's report, SS). Two
repairs had undone the routing:

- At global route, 2,213 hold buffers went in after setup repair and the
  incremental route left an overflow of 3,199, so every net was routed anew
  (-160 ps).
- In the ECO, 2,645 hold buffers and 4,847 setup buffers took 3,991 nets off
  their wires. The new routes detoured, for example an SRAM output to
  ``u_bin_store.rd_data_word[105]`` through an inverter driving 69 fF at
  284 ps of slew (-114.5 ps).

Hold repair was adding delay to endpoints that already met its margin. The
gated branches run through LVT gates among RVT buffers, so they drift
between SS and FF, and a register behind a gate can be 44 ps early at SS and
37 ps late at FF.

S13: hold repair only at misses
-------------------------------

Hold repair now runs only on endpoints that miss its margin, ahead of setup
repair at global route, and the ECO's setup repair touches only cells of
failing paths. Hold buffers fell from 3,186 to 1,552 after the tree and from
2,213 to about 800 at global route, the incremental route held, and the ECO
ended at +11.95 ps setup and +11.95 ps hold in the flow's report. Sign-off
passed on this layout with +6.5 ps of setup at SS (``scan_in[3]`` through
three hold buffers to ``u_alloc.cfg_rdata[7]``) and +7.7 ps of hold at FF.

Three other changes were tried and dropped:

.. list-table::
   :header-rows: 1

   * - Change
     - Flow's ECO result (setup / hold, ps)
     - Why dropped
   * - placement density 0.66 against 0.72
     - -1.4 / +10.1
     - better global-route estimate, worse routed slack
   * - each scan chain starting at its end nearer ``scan_in``
     - -38.7 / +12.0 (+22.4 before the ECO)
     - the ECO's slew repair put a BUFx2 on a bank read net
   * - clock gates sized within RVT only
     - -18.9 / +11.9
     - no fewer hold buffers (3,858 against 3,694 over the stages), worse setup

The slice's setup margin is below 1.0's (+22.1 ps). The limiting path is the
scan input's, and the chain order is the next thing to try.

T10: the top's clock aimed at the slices' registers
---------------------------------------------------

In 1.0 the top balanced the slice clock pins among themselves, and the
slices' registers ended 26 to 37 ps after the top's at SS. The slice flow
now writes the mean latency of its registers at SS, and the top's tree is
built for its own registers only, with a branch from the root to each slice
pin. After routing, the route stage extracts the wires, times the whole chip
at SS with each slice's netlist and parasitics, and adds or removes delay
buffers on the slice branches or in front of the top's tree until every
slice is within 7 ps (doc/floorplan.rst, Clocking).

A first top run (T9, on S12's slice) reached -3.2 to +6.8 ps, but failed
sign-off's port skew at SS (69.7 ps against 45.2 ps) and TT, because the
tree builder's default skew limit is a tenth of the period: the top's
registers spread from 610 to 739 ps. The tree is now built with a 20 ps
limit. A second run stopped in its route stage: a delay buffer that the
balance removed was still on its list of held cells. After that fix a third
round of buffer steps moved slice 2 from +4.2 to +24.8 ps, so the rounds now
stop once every slice is within 7 ps.

T10 ended with the slices' registers -3.0 to +5.2 ps from the top's at SS in
flat timing (make flat-timing-ss), which passed at SS (+14.3 ps setup,
+12.5 ps hold) and FF (+186.1 ps, +12.0 ps). Sign-off passed 28 checks and
failed one::

   FAIL  clocks       14 of 16 items passed
         fail port_skew/func/SS/clk: 0.072218 ns (at most 0.045211), u_skid0.out_tag[9]$_DFFE_PP_/CLK at 0.6393, mean 0.7115; 808 of 1050 port registers over
         fail port_skew/func/TT/clk: 0.050679 ns (at most 0.045211), u_skid4.out_tag[3]$_DFFE_PP_/CLK at 0.4558, mean 0.5065; 349 of 1050 port registers over

The skid buffers' output registers stay on the ungated clock and arrive
about 70 ps before the mean of the top's port registers. The 20 ps skew
limit of the tree did not bound this, since the delay buffers in front of
the top's tree and the gated branches are added or moved after the tree is
built. The top's branches must be balanced again after those steps. The item
is listed in signoff/pending.

The new outline also moved the monitor keep-out against the row grid. The
row above it starts 1 nm above its edge, and the rails of that row's cells
reach 9 nm below their outline, so 25 M1 shapes of decap and tap cells enter
the keep-out by 8 nm (``scripts/check_gds.py`` in ``make views-check``), and
the abstract's spacing halo closes 0.6 um2 of it on M1. The floorplan check
reads cell outlines and did not see it. Both are listed in signoff/pending
(``gds_top``, ``views_top``), and the fix is to snap the keep-out to the row
grid or cut the row beside it.

T11: one tree through the gates, and the keep-out's rows
--------------------------------------------------------

We read the clock arrival of every top register at SS after the tree stage
of T10's flow, grouped by the gate in front of it (a scratch timing script
on placement estimates, not kept). The free registers sat at 854 ps, the
gated ones at 925 to 1,033 ps: each gate's CLK pin was a leaf of the main
tree, and the gate (about 30 ps) and its own tree (84 to 146 ps) came on
top. The tree builder had been given each gate's output net in its list,
and it builds such nets as separate trees without balancing them against
the rest. The skid buffers' output registers are free, so they fell early.

The top's tree is now built with the clock defined at the root buffer's
output for the tree builder alone, so it traces one tree through the gates
and balances them, and the SDC is read again after it (flow/top/cts.tcl).
At the tree stage the top's registers then spread over 922 to 944 ps, every
gate's group within 13 ps of the free ones. The rest of the flow is as in
T10. On the routed top, sign-off's timing and clock groups (``signoff run
--only clocks,timing``, project build) gave::

   port_skew/func/SS/clk: 0.016844 ns (at most 0.045211), u_skid3.out_data[3]$_DFFE_PP_/CLK at 0.6618, mean 0.6786; 0 of 1050 port registers over
   port_skew/func/TT/clk: 0.0099138 ns (at most 0.045211), u_skid3.out_data[3]$_DFFE_PP_/CLK at 0.4794, mean 0.4893; 0 of 1050 port registers over
   port_skew/func/FF/clk: 0.0085223 ns (at most 0.045211), u_skid2.in_ready$_DFF_P_/CLK at 0.3902, mean 0.3816; 0 of 1050 port registers over
   figures: period_ns=0.90422 setup_slack_ns=0.040514 hold_slack_ns=0.0116

Setup at SS rose from +11.1 to +40.5 ps, since the gate enables no longer
see gates clocked after their registers' tree. Flat timing (``make
flat-timing``) passed at SS (+21.6 ps setup and hold) and FF (+207.8 ps,
+12.0 ps), with the slices' registers -3.1 to +9.5 ps from the top's at SS
and +6.8 to +13.4 ps at FF.

The rows beside the monitor keep-out are now cut at the keep-out grown by
two sites (flow/top/floorplan.tcl), and the floorplan check holds rows and
cell outlines 27 nm clear of it. That check fails T10's floorplan (95 cells
and 94 rows too close) and a self-test case with one tap cell 1 nm above the
keep-out. ``make views-check`` then passed ``views_top`` and ``gds_top``,
and signoff/pending is empty.

A clean clone of commit 34246a0 with an empty build folder rebuilt both
levels to the same routed DEFs and netlists as the project's build, and
``signoff run ... --record`` on each level gave (the slice's figures equal
S13's)::

   SIGNOFF PASS ula_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       16 of 16 items passed, 525 s
   PASS  drc          3 of 3 items passed, 6363 s
           note: the deck ran on 838 of the die's 4187 windows; --seed draws others
   PASS  mutants      3 of 3 items passed, 2944 s
   figures: ... cell_area_um2=2308.6 wire_length_um=7.1179e+05 power_mw=353.74 period_ns=0.90422 setup_slack_ns=0.040514 hold_slack_ns=0.0116 ...
   SIGNOFF PASS katla_ula: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

That clone stood where the specification's locked limits were out of
reach, so neither run compared them (lock: N/A). The release bars below were
run from a clone where they are compared.

The release bars were run from a clean clone made at 34246a0, where every
prerequisite of ``make signoff`` passed, fast-forwarded by commits of
documents and records to the release commit 570eab0 (README, section
Sign-off). The slice ran on 18bc8d6 and again on 570eab0, the top on
570eab0::

   SIGNOFF PASS ula_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2596 s
           note: the deck ran on 838 of the die's 4187 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS katla_ula: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before and after
----------------

Sign-off figures (S11 and T8 for 1.0; S13, T10 and T11 for 1.1), typical corner
for power, with the SRAMs' fixed estimates (18.1 mW a slice) included.

.. list-table:: ``ula_slice``
   :header-rows: 1

   * - Figure
     - 1.0 (S11)
     - 1.1 (S13)
   * - power on the workload
     - 107.8 mW
     - 57.7 mW
   * - SRAMs (Liberty, and fixed estimates)
     - 40.8 + 18.1 mW
     - 6.9 + 18.1 mW
   * - sequential cells
     - 21.3 mW
     - 9.9 mW
   * - clock tree
     - 7.3 mW
     - 4.0 mW
   * - combinational
     - 20.3 mW
     - 18.9 mW
   * - leakage (inside the rows above)
     - 1.9 mW
     - 1.8 mW
   * - capture at the carriers' rate, without the fixed estimates
     - 66.5 mW
     - 3.3 mW
   * - slot average, with and without the fixed estimates
     - 85.7 and 67.6 mW
     - 23.2 and 5.1 mW
   * - setup at SS, hold at FF
     - +22.1, +12.1 ps
     - +6.5, +7.7 ps
   * - synthesized cells
     - 94,727
     - 85,792
   * - die
     - 51,090 um2
     - 49,686 um2
   * - cell area
     - 15,470 um2
     - 14,368 um2
   * - static IR drop
     - 0.26%
     - 0.19%
   * - mutants
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

.. list-table:: ``katla_ula``
   :header-rows: 1

   * - Figure
     - 1.0 (T8)
     - 1.1 (T10)
     - 1.1 (T11)
   * - power on the workload, six slices included
     - 656.4 mW
     - 354.9 mW
     - 353.7 mW
   * - the top's own logic (Liberty)
     - 9.8 mW
     - 8.7 mW
     - 7.5 mW
   * - setup at SS, hold at FF
     - +35.9, +12.6 ps
     - +11.1, +11.8 ps
     - +40.5, +11.6 ps
   * - slices' registers against the top's at SS
     - +26 to +37 ps
     - -3.0 to +5.2 ps
     - -3.1 to +9.5 ps
   * - port-register skew at SS (limit 45.2 ps)
     - passed
     - 72.2 ps, failed
     - 16.8 ps
   * - synthesized cells of its own
     - 8,530
     - 7,614
     - 7,614
   * - die
     - 419,907 um2
     - 408,670 um2
     - 408,670 um2
   * - static IR drop at the bump feeds
     - 1.32%
     - 0.81%
     - 0.81%
   * - mutants
     - 28 of 30, 14 of 20
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20

The capture-rate and slot figures come from ``make power-capture``
(doc/power.rst) on each release's routed slice. Sign-off's own table does
not split the flops' internal power by pin.

By unit in the slice (mW, ``make power-breakdown`` on S11 and S13; the
clock tree column is the tree's power shared among the units by the clock
pins it reaches, and in 1.1 the gates are a column of their own):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops 1.0
     - Flops 1.1
     - Clock tree 1.0
     - Clock tree and gates 1.1
     - SRAMs 1.0
     - SRAMs 1.1
   * - lanes
     - 9.75
     - 7.19
     - 2.77
     - 0.30
     -
     -
   * - accumulators
     - 3.40
     - 1.71
     - 1.18
     - 0.11
     -
     -
   * - sums store
     - 3.45
     - 0.07
     - 1.44
     - 0.14
     - 6.24
     - 0.40
   * - solver
     - 1.75
     - 0.05
     - 0.69
     - 0.16
     -
     -
   * - bin store control
     - 0.75
     - 0.30
     - 0.40
     - 0.13
     - 28.28
     - 3.91
   * - capture
     - 0.86
     - 0.31
     - 0.29
     - 0.14
     -
     -
   * - report
     - 0.61
     - 0.01
     - 0.24
     - 0.03
     -
     -
   * - slice control
     - 0.50
     - 0.15
     - 0.20
     - 0.26
     -
     -
   * - allocation map
     - 0.08
     - 0.02
     - 0.05
     - 0.03
     - 3.13
     - 0.91
   * - corrections store
     - 0.10
     - 0.07
     - 0.05
     - 0.03
     - 3.14
     - 1.69

The trace of the tree in ``make power-breakdown`` stops at the gates, so in
1.1 the buffers below a gate fall under combinational cells there (21.5 mW
against sign-off's 18.9 mW) and its clock tree reads 1.1 mW against
sign-off's 4.0 mW. The parts table above uses sign-off's own groups.

The top's own logic draws 7.5 mW of Liberty power in T11 (8.7 mW in T10,
9.8 mW in 1.0), and the block 353.7 mW with each slice at its own run's
57.7 mW. T11 differs from T10 only in the top's rows beside the keep-out
and in its clock tree.

What failed or went unchecked
-----------------------------

- The gated registers hold their values while idle, where 1.0 let some
  pipelines run on. The locked benches and, outside the repository, a
  lockstep run of the 1.0 and 1.1 units under all slice bench runs found no
  port difference, but no formal proof against 1.0 was made.
- Surviving mutants, not argued one by one this time: in the slice, three
  control mutants (102: the divider's quotient gate open on a start, 105:
  the solver's write gate always open at one stage, 106: lane 0's
  ``bin_symbol`` bit 0 at bin start, as 110 of 1.0); at the top, four of the
  30 (0: ``recip_step`` at the last pass, as 2 of 1.0; 2: a reset value of
  ``mirror_entry_next``; 13: ``u_skid1.skid_data[35]`` stuck at 1; 17:
  ``u_slice2.u_bin_store.write_data[83]`` stuck at 0) and five of the 20
  (91, 92, 97, 101 and 102 in T11). The top's 101 makes the change of the
  slice's 106 in another slice, and 92 (the corrections store's
  ``!lane_active`` term stuck at 1) was not examined. The top's 91 and 97 and the slice's 102 and 105 only open a gate in more
  cycles, which changes no output; the top is too large for the sign-off
  command's proof of that. The top's 102 inverts the sums queue's choice of
  a free entry, which traffic that never fills more than two entries does
  not show (as 104 and 106 of 1.0). Mutants 13 and 17 change a captured bit
  that the top bench's checks do not resolve: a weakness of the locked top
  bench, which stays as it is.
- The clock gate wrapper is simulated as written in the mutant runs
  (``[[mutants.keep]]``): its only own pin is the test enable, which the
  scan-shift simulation covers. Without that, an SE stuck at 0 survived at
  the top, and the top caught 25 of 30.
- The capture-rate stimulus assumes evenly spaced beats. A front end that
  delivers symbols in bursts would change capture power slightly.
- SRAM paths, power and IR drop rest on the SRAMs' typical-only models and
  are estimates.
