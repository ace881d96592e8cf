katla-ula specification
=======================

katla-ula analyzes six captured NR uplink carriers at once for a base-station
conformance tester. Each carrier (51 resource blocks, 30 kHz spacing, 14-symbol
slot) has its own slice. A slice stores one slot of frequency-domain bins,
fits each user's timing, frequency, phase and IQ image over four passes, and
then measures the error vector of every data bin. The top loads allocation
maps, starts the slices, turns each user's error sums into an rms EVM figure
and streams the reports to the host.

The ports, registers and report formats are in katla-ula interface. The
floorplan and clocking are derived in Floorplan and clocking. This note gives the
slot handling, the arithmetic, the memory maps and the unit boundaries.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - SRAMs
   * - slice, hardened
     - ``ula_slice``
     - ``u_slice0`` to ``u_slice5``
     - 46,000
     - 13
   * - top
     - ``katla_ula``
     - 1
     - 28,000 of its own
     - none

``ula_slice`` has one parameter, ``LANES`` (correction lanes, 1 to 3, default
2). It is set by the module's default only, never at the instance.

Clocks
------

``clk`` runs at 1.10592 GHz (904.22 ps), 36 times the 30.72 Msps sample rate.
``pclk`` runs at 100 MHz and is asynchronous to ``clk``. Mode ``shift`` holds
``scan_en`` at 1 and runs both clocks at 100 MHz. Timing is closed at SS
0.63 V 100 C and FF with 27 ps of setup and 8 ps of hold uncertainty and 5%
OCV.

Clock gates
-----------

Every clock gate is an instance of ``clock_gate``, the wrapper around the
kit's latch-based gate (``ICGx1_ASAP7_75t_R`` before sizing). Its enable is
latched while ``clk`` is low, so a register behind it loads at an edge only
if the enable was high in the cycle before. Its test enable is ``scan_en``,
so every register shifts in mode ``shift``. Each gate takes ``clk`` directly,
and no gate feeds another. A gated register has no hold multiplexer. Gates
whose registers have a reset also open while the unit's reset is asserted.

SRAMs
~~~~~

Each of the slice's 13 SRAMs has a gate in its wrapper (``u_clock_gate``,
beside the macro's clock pin), opened by the macro's select (``ce``). The
macro's read power is charged on every clock edge, so an unselected SRAM
sees no edge. Its output then holds the last word read, where the ungated
macro would drive an undefined word. The units read an SRAM's output only
after a selected edge.

Correction lanes
~~~~~~~~~~~~~~~~

Per lane, under ``g_lane[i].u_lane``. "Running" means ``lane_done`` is low.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Opens
   * - ``u_lane_clock_gate``
     - the rest of the lane and its four complex multipliers (1,930 flops)
     - reset, ``pass_start``, or running (from the cycle after the pass start until four cycles after ``finish``)
   * - ``u_fetch_clock_gate``
     - ``fetch_block``, ``fetch_group``, ``fetch_entry``, ``fetch_symbol``, ``fetch_base`` (25)
     - reset, ``pass_start``, or a fetch step (fetch active, phase 10)
   * - ``u_map_request_clock_gate``
     - ``map_rd_addr``, ``map_request_mirror``, ``map_request_entry`` (11)
     - reset, or fetch active at phase 11 or 2
   * - ``u_corr_request_clock_gate``
     - ``corr_rd_addr``, ``corr_request_item`` (10)
     - reset, map data valid, or fetch active at phase 11 or 8
   * - ``u_own_entry_next_clock_gate``
     - ``own_entry_next`` (9)
     - reset, or an own map entry arrives
   * - ``u_mirror_entry_next_clock_gate``
     - ``mirror_entry_next`` (9)
     - reset, or a mirror map entry arrives
   * - ``u_mirror_weight_next_clock_gate``
     - ``mirror_weight_next`` (32)
     - a mirror equalizer word arrives
   * - ``u_rotation_next_clock_gate``
     - ``rotation_next``, ``rotation_symbol`` (52)
     - a rotation word arrives
   * - ``u_image_next_clock_gate``
     - ``image_next``, ``image_symbol`` (68)
     - an image word arrives
   * - ``u_own_weight_clock_gate``
     - ``own_weight`` (32)
     - an own equalizer word arrives
   * - ``u_own_entry_clock_gate``
     - ``own_entry`` (9)
     - reset, or running at phase 11
   * - ``u_mirror_entry_clock_gate``
     - ``mirror_entry`` (9)
     - reset, or running at phase 0
   * - ``u_rotation_clock_gate``
     - ``beta``, ``tau`` (32)
     - running at phase 10
   * - ``u_mirror_weight_clock_gate``
     - ``mirror_weight`` (32)
     - running at phase 0
   * - ``u_alpha_clock_gate``
     - ``alpha`` (16)
     - running at phase 1
   * - ``u_coefficient_clock_gate``
     - ``coefficient`` (32)
     - running at phase 4
   * - ``u_read_clock_gate``
     - ``read_word``, ``read_symbol`` (12)
     - reset, ``pass_start``, or a read step (read active, ``phase[1:0]`` = 0)
   * - ``u_bin_request_clock_gate``
     - ``bin_rd_symbol``, ``bin_rd_word`` (12)
     - reset, or a read step
   * - ``u_mirror_keep_clock_gate``
     - ``mirror_keep`` (32)
     - bin-store read data arrives
   * - ``u_accum.u_accum_clock_gate``
     - the accumulator's control: keys, hold and flush valid, set and user (30)
     - reset, own or wide valid, a set held, the hold word waiting, or a flush leaving
   * - ``u_accum.u_own_sums_clock_gate``
     - ``own_acc_sum``, ``own_acc_carry`` (408)
     - own valid
   * - ``u_accum.u_wide_sums_clock_gate``
     - ``wide_acc_sum``, ``wide_acc_carry`` (316)
     - wide valid
   * - ``u_accum.u_hold_clock_gate``
     - ``hold_data`` (158)
     - wide flush
   * - ``u_accum.u_flush_clock_gate``
     - ``flush_data`` (204)
     - own flush, or the hold word waiting

Sums store
~~~~~~~~~~

Under ``u_sums_store``. The two queues are ``u_own_queue`` (204-bit entries)
and ``u_image_queue`` (158-bit entries).

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Opens
   * - ``u_unit_gate``
     - read pending and set, each queue's state, active, landing and entry control (162)
     - reset, a flush arriving or waiting, a valid entry, the merge engine not idle, ``pass_start``, a read request or a pending read
   * - ``u_read_gate``
     - ``read_data`` (204)
     - a read is pending
   * - ``u_*_queue.u_touched_gate``
     - ``touched`` (64 a queue)
     - reset, ``pass_start``, or the engine's write cycle
   * - ``u_*_queue.g_entry[0..3].u_data_gate``
     - one entry's ``data``
     - the engine's add cycle on that entry, a merge into it, or its allocation
   * - ``u_*_queue.g_landing[0..3].u_data_gate``
     - one landing register's ``data`` (two a lane)
     - that lane's flush into this set lands in it

Solver
~~~~~~

Under ``u_solver``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Opens
   * - ``u_unit_gate``
     - control, token chains, multiplier, scale and normalizer pipelines, memory requests, the divider's ``steps_left`` and ``done`` (620)
     - reset, ``start``, the solver not idle, or the cycle of ``done``
   * - ``u_remaining_gate``
     - ``remaining`` (64)
     - reset, a user issue, or a reload (start, or the reciprocal step finishing)
   * - ``u_own_gate``
     - ``own_n``, ``own_k``, ``own_s``, ``own_e``, ``wide_a``, ``wide_b`` (153)
     - the own sums word arrives
   * - ``u_mul_acc_gate``
     - ``mul_acc`` (54)
     - ``mul_valid``
   * - ``g_target[0..4].u_target_gate``
     - ``delta_f``, ``delta_t``, ``delta_p``, ``step_real``, ``step_imag`` (16 each)
     - the scale product for that destination is ready
   * - ``u_freq_time_gate``
     - ``recip_f``, ``exp_t`` (21)
     - the reciprocal word arrives, or the timing divide ends
   * - ``u_count_freq_gate``
     - ``recip_n``, ``exp_f`` (21)
     - the reciprocal word arrives, or the frequency divide ends
   * - ``u_recip_t_gate``
     - ``recip_t`` (15)
     - the reciprocal word arrives
   * - ``u_rotation_gate``
     - ``phi``, ``tau``, ``freq`` (48)
     - the rotation word arrives
   * - ``u_coef_gate``
     - ``coef_real``, ``coef_imag`` (32)
     - the image word arrives
   * - ``u_new_rotation_gate``
     - ``new_phi``, ``new_freq`` (32)
     - the stage before the rotation write
   * - ``u_new_coef_gate``
     - ``new_coef_real`` (16)
     - the real step is ready
   * - ``u_write_gate``
     - ``corr_wdata`` (64)
     - the stage before a rotation, image or reciprocal write
   * - ``u_divider.u_operand_gate``
     - ``divisor``, ``divisor_triple``, ``overflow`` (33)
     - a divide starts
   * - ``u_divider.u_step_gate``
     - ``partial_remainder``, ``low_bits`` (31)
     - a divide starts or steps
   * - ``u_divider.u_quotient_gate``
     - ``quotient_bits`` (16)
     - a divide steps and is not starting

Capture, bin store and slice control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Opens
   * - ``u_capture.u_control_gate``
     - pointers, fill, capture state, expected symbol and beat, event pulses, ``wr_en`` (27)
     - reset, a beat lands or leaves the buffer, an event pulse must clear, or the store is closed
   * - ``u_capture.g_entry[0..3].u_entry_gate``
     - one buffer entry (77 each)
     - a beat lands and the write pointer selects the entry
   * - ``u_capture.u_low_gate``
     - ``low_bins`` (64)
     - a captured slot starts, or an even beat is taken
   * - ``u_capture.u_high_gate``
     - ``high_bins``, ``wr_symbol``, ``wr_word`` (76)
     - an odd beat is taken
   * - ``u_bin_store.u_write_select_gate``
     - ``write_ce`` (9)
     - reset, a write request, or the write cycle after it
   * - ``u_bin_store.u_write_gate``
     - ``write_address``, ``write_data`` (200)
     - a write request
   * - ``u_bin_store.u_route_gate``
     - the read routing selects (8)
     - a lane's read request
   * - ``u_bin_store.u_read_data_gate``
     - ``rd_data_word``, ``rd_data_mirror`` (256)
     - read data is due
   * - ``u_alloc.u_lane_data_gate``
     - ``rd_data`` (32)
     - a lane read's data is due
   * - ``u_alloc.u_cfg_data_gate``
     - ``cfg_rdata`` (32)
     - a window read's data is due
   * - ``u_corr_store.u_read_data_gate``
     - ``read_data`` (64)
     - a read's data is due
   * - ``u_ctrl.u_slot_count_gate``
     - ``slot_count`` (16)
     - reset, or a slot start
   * - ``u_ctrl.u_capture_slot_gate``
     - ``capture_slot`` (16)
     - reset, or a captured slot start
   * - ``u_ctrl.u_held_slot_gate``
     - ``held_slot`` (16)
     - reset, or a capture completing into the held state
   * - ``u_ctrl.u_analyzed_slot_gate``
     - ``analyzed_slot`` (16)
     - reset, or a job start
   * - ``u_ctrl.u_job_slot_gate``
     - ``job_slot`` (16)
     - reset, or an arm request
   * - ``u_ctrl.u_missed_slot_gate``
     - ``missed_slots`` (8 x 16)
     - reset, or a missed job taken into the queue
   * - ``u_ctrl.u_missed_queue_gate``
     - ``missed_write``, ``missed_read``, ``missed_waiting`` (10)
     - reset, a missed job taken into the queue, or a missed report beginning
   * - ``u_ctrl.u_drops_gate``, ``u_releases_gate``, ``u_tag_errors_gate``, ``u_missed_gate``
     - ``drops``, ``releases``, ``tag_errors``, ``missed`` (16 each)
     - reset, or each counter's own event
   * - ``u_ctrl.u_since_report_gate``
     - ``drops_since_report``, ``tag_error_since_report`` (17)
     - reset, a report beginning, a drop or a tag error
   * - ``u_ctrl.u_sequence_gate``
     - run state, pass number, guard, ``pass_start``, ``evm_pass``, ``solver_start``, ``recip_step`` (11)
     - reset, a job start, or analysis running
   * - ``u_ctrl.u_window_gate``
     - window stage, refusal, configuration enables, ``cfg_done``, ``cfg_error`` (8)
     - reset, or a window request until the cycle after its answer
   * - ``u_ctrl.u_window_data_gate``
     - ``cfg_rdata`` (64)
     - reset, or the window answering a request
   * - ``u_report.u_builder_gate``
     - the report builder's state, beat staging and port registers (201)
     - reset, the builder not idle, a report requested, a beat staged or on the port, or ``end_results`` to clear
   * - ``u_report.u_words_gate``
     - ``rotation``, ``bin_count``, ``error_power``, ``reference_power`` (161)
     - fetch step 2
   * - ``u_report.u_coefficient_gate``
     - ``coefficient`` (32)
     - fetch step 3
   * - ``u_report.u_next_data_gate``
     - ``next_data`` (64)
     - the next beat loading, outside reset

The slice keeps 187 flops on ``clk``: the input registers of ``bin_*``,
``cfg_*`` and ``ctl_arm`` (168), whose ports arrive too late in the cycle for
a gate enable, ``bin_ready``, the registered reset, and 16 single-bit state
flags.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Opens
   * - ``u_collector.u_evm.u_unit_gate``
     - state, done, zero reference, step (8)
     - reset, ``start``, busy, or done high
   * - ``u_collector.u_evm.u_divisor_gate``
     - ``divisor`` (48)
     - ``start`` while idle
   * - ``u_collector.u_evm.u_triple_gate``
     - ``divisor_triple`` (50)
     - state PREPARE
   * - ``u_collector.u_evm.u_remainder_gate``
     - ``remainder`` (48)
     - ``start`` while idle, or state DIVIDE
   * - ``u_collector.u_evm.u_iteration_gate``
     - ``quotient``, ``root_remainder`` (50)
     - state DIVIDE or ROOT
   * - ``u_collector.u_evm.u_result_gate``
     - ``evm`` (16)
     - busy
   * - ``u_sequencer.u_sequence_gate``
     - state, done, per-slice ``cfg_valid``, ``ctl_arm`` and target (21)
     - reset, a request, not idle, or done high
   * - ``u_sequencer.u_answer_gate``
     - ``rdata``, ``error`` (65)
     - reset, a write request in IDLE, or state WINDOW or REPLY
   * - ``u_sequencer.u_status_gate``
     - ``status`` (117)
     - state GATHER
   * - ``u_collector.u_input_gate``
     - ``beat_data`` (64)
     - any ``rpt_ready`` bit high
   * - ``u_collector.u_beat_a_gate``
     - ``beat_a`` (64)
     - the first beat of a user
   * - ``u_collector.u_beat_b_gate``
     - ``beat_b`` (48)
     - the second beat of a user
   * - ``u_collector.u_error_gate``
     - ``error_power`` (48)
     - the third beat of a user
   * - ``u_collector.u_sequence_gate``
     - ``later``, ``count`` (8)
     - reset, or the collector not idle
   * - ``u_collector.u_skid_gate``
     - the output skid entry (66)
     - reset, or a push
   * - ``u_skid0`` to ``u_skid5``, ``u_skid_gate``
     - ``skid_data``, ``skid_tag`` (80 each)
     - a word is taken (``in_valid`` and ``in_ready``)

The top keeps 583 flops on ``clk``: the collector's sequence registers and
the slices' and host's port registers, whose load conditions come from
``rpt_valid``, ``bin_ready`` or ``res_tready`` too late in the cycle for a gate
enable, and the skid buffers' valid flags.

Slot timing
-----------

A slot is 0.5 ms (552,960 cycles). Bins arrive two to a beat, 4,284 beats a
slot. Analysis of a held slot takes at most 36,000 cycles at two lanes, during
which ``bin_ready`` is low. The front end holds a symbol (about 40,000 cycles),
so nothing is lost at the planned rate.

Capture, analysis and results are tracked apart. Capture fills the bin store
whenever it is free. A complete slot is held until it is analyzed or released
by a job for a later slot, and analysis results stay in the sums and
corrections memories while they are pending (katla-ula interface, section
Jobs). Capture of the next slot runs meanwhile.

Bin store layout
----------------

Nine 256x128 banks hold one slot. A 128-bit word holds four bins: bits
``32j+31:32j`` hold bin ``4w+j`` of word ``w``, I in the low half. Beats
``2w`` and ``2w+1`` of a symbol form word ``w`` (0 to 152), since the SRAM has
no write mask.

The words of a symbol split into a lower group (words 0 to 76) and an upper
group (words 77 to 152). With ``L = 77s + w`` for a lower word and
``U = 76s + (w - 77)`` for an upper word:

.. list-table::
   :header-rows: 1

   * - Word
     - Bank
     - Address
   * - lower, ``L < 54`` (symbol 0, words 0 to 53)
     - 8
     - ``L``
   * - lower, ``L >= 54``
     - ``(L - 54) div 256`` (0 to 3)
     - ``(L - 54) mod 256``
   * - upper, ``U < 1024``
     - ``4 + U div 256`` (4 to 7)
     - ``U mod 256``
   * - upper, ``U >= 1024`` (symbol 13, words 113 to 152)
     - 8
     - ``54 + U - 1024``

Bin ``i`` has its image at ``612 - i``. Bin 306 is its own image and bin 0 has
none. The images of word ``w`` lie in words ``152 - w`` (bins 1 to 3 of ``w``)
and ``153 - w`` (bin 0 of ``w``). A lane walking word ``w`` reads ``w`` and
``152 - w`` together, one from each group, and keeps ``153 - w`` from its
previous step. Word 76 is its own partner and is read once. Bank 8 holds lower
words of symbol 0 and upper words of symbol 13 only, so a pair never falls in
one bank.

Passes
------

Lane ``i`` takes symbols ``i``, ``i + LANES`` and so on, and walks each symbol's
bins 0 to 611 in order, one bin a cycle. A pass is ``ceil(14 / LANES) * 612``
cycles plus the pipeline's fill and flush drain. An analysis is five passes:
four fit passes, each followed by a solve, and an EVM pass. After pass 1 the
solver first inverts the allocation's denominators.

A slice cycle counter ``t`` runs from 0 at the start of each pass. Lane ``i``
may read the bin store only when ``t mod 4 = i``, and the allocation map and
the corrections memory only when ``t mod 3 = i`` (``t mod 12`` is kept, and
``t mod 3`` taken from it). No two lanes meet on a memory at any ``LANES``.

Arithmetic
----------

All values are two's complement integers. ``x >>> n`` is an arithmetic shift
right, so it rounds toward minus infinity. ``sat16(x)`` limits ``x`` to -32,768
to 32,767. Angles are 16-bit binary angles (2^16 to a turn) and wrap.

Per bin ``m`` (0 to 611) of symbol ``s`` (0 to 13) a lane forms:

- ``kc = m - 306``, the subcarrier index from the centre.
- ``r = m div 12``, the bin's resource block, and ``r' = (612 - m) div 12``,
  the mirror's (for ``m >= 1``).
- Own entry ``(user B, kind)`` from the map at ``(s, r)``, mirror entry
  ``(user A, kind')`` at ``(s, r')``.
- An image exists when ``m >= 1`` and ``kind'`` is 1 to 5, so a DMRS element
  (kind 5) is an image source like a data element. Otherwise ``t`` and ``q``
  below are zero.

Steps, each on the previous results:

1. Equalize the bin and its mirror with their own resource blocks'
   coefficients ``W[r]`` and ``W[r']`` (Q2.14)::

      zr  = sat16((yr*Wr - yi*Wi) >>> 14)      zi  = sat16((yr*Wi + yi*Wr) >>> 14)
      z'r = sat16((y'r*W'r - y'i*W'i) >>> 14)  z'i = sat16((y'r*W'i + y'i*W'r) >>> 14)

2. Angles, from B's rotation word ``(phi_B, tau_B, f_B)`` and the copy of
   ``(phi_A, f_A)`` in A's image word::

      theta = phi_B + kc*tau_B + s*f_B          (mod 2^16)
      psi   = 2*(phi_A + s*f_A) - theta         (mod 2^16)

   The table gives ``C(a) = floor(16384*cos(2*pi*a/1024) + 0.5)`` and
   ``S(a) = floor(16384*sin(2*pi*a/1024) + 0.5)`` for ``a`` = bits 15:6 of the
   angle.

3. Rotate the bin back by ``theta`` and form the image basis from the
   conjugate mirror::

      vr0 = sat16((zr*C(theta) + zi*S(theta)) >>> 14)
      vi0 = sat16((zi*C(theta) - zr*S(theta)) >>> 14)
      tr  = sat16((z'r*C(psi) + z'i*S(psi)) >>> 14)
      ti  = sat16((z'r*S(psi) - z'i*C(psi)) >>> 14)

4. Image term with A's coefficient ``c`` (Q1.15) and removal::

      qr = sat16((cr*tr - ci*ti) >>> 15)        qi = sat16((cr*ti + ci*tr) >>> 15)
      vr = sat16(vr0 - qr)                      vi = sat16(vi0 - qi)

5. Slice to the kind's grid. Kind ``k`` of 1 to 4 (QPSK, 16QAM, 64QAM,
   256QAM) has ``k`` bits an axis and points at odd multiples of
   ``2^(14-k)``::

      ia = min(max(vr >>> (15-k), -2^(k-1)), 2^(k-1) - 1)      (ib alike from vi)
      a  = 2*ia + 1            b  = 2*ib + 1
      dr = a << (14-k)         di = b << (14-k)
      er = vr - dr             ei = vi - di        (17 bits, not saturated)

6. Phase error in binary angle units, with ``n = a*a + b*b`` and the table
   ``R(n) = floor(2^22 / (2*pi*n) + 0.5)``::

      p   = vi*a - vr*b
      eps = sat16((p * R(n)) >>> (20 - k))

Bins of kind 0 (unallocated), kind 5 (DMRS) and kinds 6 and 7 are processed
but add nothing to any sums. A DMRS element still has its user, whose
coefficient removes its image from the mirror bin. The equalizer places each modulation on its grid, so the
host writes ``W[r]`` for the resource block's modulation.

Sums
----

Each lane keeps two accumulator sets in carry-save form, one keyed by the own
user ``B`` and one by the image owner ``A``. The recurrence
``acc = (user_change ? 0 : acc) + x`` takes one cycle. A bin that contributes
nothing leaves the key unchanged. When the key changes, and at the end of the
pass, the old sums are resolved and flushed into the sums memory.

Own sums, for a bin of kind 1 to 4, in a fit pass:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Type
     - Adds
   * - ``N``
     - 13:0
     - unsigned
     - 1
   * - ``K``
     - 36:14
     - signed
     - ``kc``
   * - ``S``
     - 53:37
     - unsigned
     - ``s``
   * - ``KK``
     - 83:54
     - unsigned
     - ``kc*kc``
   * - ``SS``
     - 104:84
     - unsigned
     - ``s*s``
   * - ``E``
     - 133:105
     - signed
     - ``eps``
   * - ``EK``
     - 171:134
     - signed
     - ``kc*eps``
   * - ``ES``
     - 203:172
     - signed
     - ``s*eps``

Own sums in the EVM pass: ``N`` (13:0), ``ERR`` (61:14, unsigned,
``er*er + ei*ei``) and ``REF`` (109:62, unsigned, ``dr*dr + di*di``).

Image sums, credited to ``A`` for a bin of kind 1 to 4 that has an image, in a
fit pass only: ``NI`` (13:0), ``CR`` (61:14, signed, ``er*tr + ei*ti``), ``CI``
(109:62, signed, ``ei*tr - er*ti``) and ``P`` (157:110, unsigned,
``tr*tr + ti*ti``).

Unlisted bits are zero. Each field adds in its own width and never overflows
in a slot. The first flush of a user in a pass writes the word and later ones
add to it; a 64-bit touched vector for each set, cleared at the start of each
pass, records which users were written.

Solver
------

After pass 1, for each user whose own set is touched, the solver forms
``D_f = N*SS - S*S``, ``D_t = N*KK - K*K`` and ``D_N = N``. For each ``D > 0``,
with ``e = bitlength(D) - 15`` and ``mant = D`` shifted right by ``e`` (left by
``-e`` when negative), so that ``2^14 <= mant < 2^15``::

   recip = floor((2^29 - 1) / mant)          (2^14 to 2^15 - 1)

``D = 0`` gives ``recip = 0`` and ``e = 0``. The three pairs go into the
user's reciprocal word.

After each fit pass, for each user whose own set is touched, from its own sums
and its words::

   Df  = (recip_f == 0) ? 0 : sat16(((N*ES - S*E) * recip_f) >>> (29 + e_f))
   Dt  = (recip_t == 0) ? 0 : sat16(((N*EK - K*E) * recip_t) >>> (29 + e_t))
   Dp  = sat16(((E - Df*S - Dt*K) * recip_N) >>> (29 + e_N))
   phi = phi + Dp        tau = tau + Dt        f = f + Df        (mod 2^16)

When the user's image set is touched and ``P > 0``, the solver forms
``recip_P`` and ``e_P`` from ``P`` the same way and updates the coefficient,
saturating::

   cr = sat16(cr + sat16((CR * recip_P) >>> (14 + e_P)))
   ci = sat16(ci + sat16((CI * recip_P) >>> (14 + e_P)))

Otherwise the coefficient is kept. The solver writes the rotation word and
the image word (with the new ``phi`` and ``f`` copied in) of every solved
user. The flags written with the rotation word
are: bit 0 ``recip_f = 0`` (frequency held), bit 1 ``recip_t = 0`` (timing
held), bit 2 coefficient kept in this solve. A user with fewer than two data
symbols, or data on one subcarrier only, keeps that parameter at its start
value. Users whose own set is untouched are not solved and not reported.

Rms EVM
-------

The top's shared divider turns each reported user's ``ERR`` and ``REF`` into
``EVM = floor(sqrt(min(floor(ERR * 2^32 / REF), 2^32 - 1)))``, a 16-bit
fraction. ``REF = 0`` gives ``0xFFFF`` and sets the zero-reference flag.

Memory maps
-----------

Allocation map (``fakeram7_256x32``), one word per three resource blocks of a
symbol, at ``17s + r div 3``. Entry ``r mod 3`` sits in bits ``10j+9:10j`` of
the word (``j = r mod 3``): bits 5:0 user, bits 8:6 kind, bit 9 zero. Kind 0
is unallocated, 1 to 4 are data (QPSK to 256QAM), 5 is DMRS and 6 and 7 are
unused. Bits 31:30 are zero. Words 238 to 255 are unused.

Corrections (``fakeram_256x64``):

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - ``u`` (0 to 63)
     - Rotation word of user ``u``: bits 15:0 ``phi``, 31:16 ``tau``, 47:32 ``f``, 53:48 solver flags, 63:54 zero
   * - ``64 + u``
     - Image word: bits 15:0 ``cr``, 31:16 ``ci``, 47:32 ``phi``, 63:48 ``f``
   * - ``128 + r`` (``r`` 0 to 50)
     - Equalizer ``W[r]``: bits 15:0 real, 31:16 imaginary (Q2.14), 63:32 zero
   * - 179 to 191
     - Unused
   * - ``192 + u``
     - Reciprocal word: 14:0 ``recip_f``, 20:15 ``e_f``, 35:21 ``recip_t``, 41:36 ``e_t``, 56:42 ``recip_N``, 62:57 ``e_N`` (each ``e`` 6-bit signed), 63 zero

The image word carries a copy of the user's ``phi`` and ``f``, so that a lane
needs four corrections reads a resource block (own rotation word, own
equalizer, image owner's image word, mirror equalizer). The host writes the
same values in both words; the solver writes both.

Sums (two ``fakeram7_64x256``): word ``u`` of the first holds user ``u``'s own
sums, word ``u`` of the second its image sums.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - address to SRAM output, registered at the group multiplexer
     - 2
   * - bus register at the lane (the angle theta formed in parallel)
     - 1
   * - equalization of bin and mirror; psi and both table reads in the second cycle
     - 2
   * - rotation and image basis
     - 2
   * - image term, then removal with its saturation
     - 2
   * - slicing, error vector and the phase-error table read
     - 1
   * - sum products
     - 2
   * - accumulator update, with the products by ``kc`` and ``s``
     - 1
   * - total, bin-store read to accumulator update (limit 15)
     - 13

Each complex multiply takes two stages: the radix-4 Booth partial products
reduced to carry-save form in the first, the carry-propagate adds in the
second. The allocation lookup and the corrections reads run ahead of the bin
read.

Unit boundaries
---------------

Timing contracts between the slice's units, in cycles of ``clk``. A request
is a registered output of its unit in cycle ``c``.

- Bin store: a lane's pair request (``symbol``, ``w``) in cycle ``c`` gives
  ``word_w`` and ``word_mirror`` (word ``152 - w``; word 76 twice) at the bin
  store's registered outputs in cycle ``c + 2``, which the lane registers
  again.
- Allocation map and corrections memory: a request in cycle ``c`` gives the
  word at the unit's registered output in cycle ``c + 2``.
- Capture writes: the bin store forms a write's bank controls from the
  capture's request and registers them, so the word is written a cycle
  after the request.
- Flushes: a lane's flush (set, user, 256-bit sums) is taken in the cycle it
  is valid; the sums store's queue never refuses one. The own key changes
  only on the first bin of a resource block and the image key only on that
  bin or the next, so in any resource block's twelve cycles a lane flushes
  its own set at most once and its image set at most twice, in consecutive
  cycles. Two image flushes need a resource block without data just before.
  Each lane has two landing registers in each queue.
