Slice routing and first sign-off, runs S4 to S6
===============================================

S4 was the first detailed route of the slice. Global routing ended with no
overflow (18.7% of the tracks used), and the router stopped with 82
violations that no longer fell:

::

   74  Min Area       M4  x 247.33, y 95 to 125 (the map's pins)
    5  Metal Spacing  M4  x 41.5, 81.95, 122.4, 162.8, full bank height
    3  end-of-line    M5  near the map

The map's pins faced the corrections memory at 0.1 um, so the router could
reach them only with stubs too short for M4's minimum area, and the banks
placed back to back put their M4 supply bars 96 nm apart. For S5 the
corrections memory was mirrored to share a pin channel with the map, and
back-to-back banks got 0.54 um between them. S5 routed with no violation
in about a minute.

The first whole sign-off ran on S5 (43 minutes). Lock, design, bench,
coverage, mutants, gate simulation, size, equivalence, RTL, crossings,
placement, macros, grid, routing, power, electrical, parasitics, corners,
SDC, constraints, exceptions, DRC and LVS passed. It failed on:

::

   fail unread_input: bin_tag[13], bin_tag[14], bin_tag[15]
   fail drop/VDD: 0.81614 % (at most 0.5), 5.71 mV at clkbuf_leaf_433_clk
   fail drop/VSS: 0.97571 % (at most 0.5), 6.83 mV at clkbuf_leaf_433_clk
   fail hold/func/FF: -0.013245 ns, u_bin_store.write_ce[1] to u_bank1/we_in; 68 of 27975 endpoints
   fail slew/func/TT: 115.01 ps (at most 60), u_solver.mul_carry_q[32]/CLK; 264 of 13158 pins

The causes and the fixes that went into S6:

- The tag bits 15:13 are ignored by the interface, so they are listed as
  allowed unread inputs.
- The flow repaired hold at SS alone, and the SRAMs need their hold at FF.
  From the clock tree on, the flow now loads both corners. It also leaves
  the scan enable free in its own mode, because with the enable held low
  the repair did not see the shift paths.
- Each SRAM clock pin had joined a leaf net of the register tree directly,
  and its pin loaded the leaf enough to slow the edge at the leaf's 24 flops
  (13 leaves, 264 pins). Each SRAM now hangs on its leaf through a buffer.
- The grid used the kit's pitch of 5.4 um on M5 and M6 and 10.8 um on M7.
  The slice's share of the drop is 0.5%, so those pitches were halved.
- The ECO stage now mends the last setup and hold misses on the extracted
  wires, with 10 ps of margin each.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5
     - S6
   * - Setup WNS at SS, routed check
     - not read
     - +3.8 ps
   * - Hold WNS at SS, routed check
     - not read
     - +24.3 ps
   * - Hold WNS at FF, sign-off
     - -13.2 ps
     - in the second sign-off run
   * - Router violations
     - 0
     - 0

The second whole sign-off ran on S6 and passed every check but two, each
missed by a few picoseconds:

::

   fail slew/func/SS: 1 pins over; worst hold19934/A 0.3222 ns (at most 0.32)
   fail setup/func/SS: -0.00366 ns, cfg_valid to u_ctrl.cfg_request_addr[3]/D; 10 of 27975 endpoints

IR drop, clock slew, FF hold, DRC, LVS and gate simulation passed. For S7
the ECO stage repairs slew and capacitance with 10% margin and aims 20 ps
above setup at a higher area price. The slew miss went away; the router's
repair could not move the ``cfg_valid`` port paths (the port drives the
enable of the window request registers within the slice's 197 ps share of
the period), and its own timer read them 4 ps short as sign-off does.
Registering ``cfg_valid`` at the edge first fixed the path in isolation,
but the resynthesized slice placed 34 ps worse in the lanes (a different
netlist from the same aim), so the change was taken back and the miss is
listed in signoff/pending with its figure.

For S8 the slice's input budget went from 680 ps to 640 ps, because the
routed top keeps at least 130 ps of slack on every band path into a slice,
and the ECO now takes hold buffers off paths that miss setup after routing
(none were left to take on S8). Only the slack check of the sign-off ran on
S8; the other checks have not been run on this layout.

::

   PASS setup/func/SS: 0.01756 ns (at least 0), rpt_ready to u_report.end_results$_SDFF_PP0_/D
   PASS setup/func/TT: 0.081729 ns (at least 0), cfg_valid to u_ctrl.cfg_request_wdata[41]$_DFFE_PP_/D
   hold: 0.029161 ns at SS, 0.012142 ns at FF

.. list-table::
   :header-rows: 1

   * - Item
     - S7
     - S8
   * - Setup WNS at SS, sign-off
     - -3.7 ps
     - +17.6 ps
   * - Failing setup endpoints at SS
     - 10
     - 0
   * - Hold WNS at FF, sign-off
     - passed
     - +12.1 ps

S9 is the layout of S8 rebuilt from a clean build folder at commit 634d13f
(the same slack to the picosecond), and the first whole sign-off of the
slice that passes. Its figures are in runs/signoff.csv.

::

   SIGNOFF PASS ula_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS drop/VDD: 0.247 % (at most 0.5), 1.73 mV at clock_macro_6 (102.087, 85.05)
   PASS drop/VSS: 0.25986 % (at most 0.5), 1.82 mV at clock_macro_4 (61.101, 84.78)
   PASS all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   PASS control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS slew/func/TT: 35.014 ps (at most 60), u_sums_store.read_data[36]$_DFFE_PP_/CLK
   PASS deck: ran 258 rules (0 violations; 72638 markers in 13 rules that stock blocks break too)

The deck ran on 104 of the die's 520 windows, as the command samples a die
of this size. The power of the SRAMs is the specification's estimate, so
power (106.3 mW) and IR drop are estimates. Three control mutants survive
(two lane flags in rtl/corr_lane.sv and one queue allocate in
rtl/sums_queue.sv); the bar allows them.

.. list-table::
   :header-rows: 1

   * - Item
     - S7
     - S9
   * - Verdict
     - failed slack
     - PASS
   * - Setup WNS at SS, sign-off
     - -3.7 ps
     - +17.6 ps
   * - Hold WNS at FF, sign-off
     - passed
     - +12.1 ps
   * - Power
     - 107.4 mW
     - 106.3 mW
   * - Die area
     - 51,036 um2
     - 50,919 um2
