katla-ula interface
===================

katla-ula takes six bin streams from the FFT front ends on its west edge and
returns one report packet per analyzed slot on an AXI4-Stream port on its east
edge. The host configures it and reads its status over APB4. This note gives
everything that can be seen at the ports of ``katla_ula`` and of the hardened
``ula_slice``, fully enough to verify from. The arithmetic behind the report
fields is in the specification (katla-ula specification, sections Arithmetic and Solver).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.10592 GHz (904.22 ps) in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released on ``clk``
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released on ``pclk``

Each reset is synchronized in its own domain (two flops, asserted at once and
released two clock edges after the pin rises). A reset of one domain alone
leaves the other domain running:

- ``rst_n`` low clears the slices, the job sequencer, the collector and the
  divider. ``bin_ready`` and ``res_tvalid`` are low from the first ``clk`` edge
  of the reset until two edges after its release. A report packet in progress
  is cut short without ``res_tlast``, and the next report's header carries
  ``res_tuser``. The memories keep their contents. The allocation map and
  the equalizer words stay as the host wrote them, but the bin store holds
  no complete slot, and the rotation, image and reciprocal words of a slice
  that was analyzing are undefined until the host writes the starting
  corrections again. A window write that the reset cuts may be lost. Slot
  and error counters restart at zero. APB accesses that need the core complete with
  ``PSLVERR`` while the core is in reset. ``ID``, ``CORE``, half 0 window
  writes and half 1 window reads are answered in the APB block, also while
  the core is in reset.
- ``presetn`` low clears the APB block and the holding registers. ``apb_pready``
  is low from the first ``pclk`` edge of the reset until its release. A bridge
  request in flight completes in the core (a write takes effect at most once)
  and its answer is discarded. The core keeps capturing, analyzing and
  reporting.

The first APB access after ``presetn`` is released and the first bin beat after
``rst_n`` is released are served normally.

Bin streams (west)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bin_valid[n]``
     - in
     - Beat valid, slice ``n`` (0 to 5)
   * - ``bin_ready[n]``
     - out
     - Beat accepted when ``bin_valid[n]`` and ``bin_ready[n]`` are high at a rising edge of ``clk``
   * - ``bin_data[64n+63:64n]``
     - in
     - Two bins: bits 31:0 bin ``2b``, bits 63:32 bin ``2b+1``; each bin holds I in bits 15:0 and Q in bits 31:16, signed
   * - ``bin_tag[16n+15:16n]``
     - in
     - Bits 8:0 beat ``b`` (0 to 305), bits 12:9 symbol (0 to 13), bits 15:13 ignored

A slot is 14 symbols of 306 beats, sent in order from symbol 0, beat 0 to
symbol 13, beat 305. Bin ``i`` (0 to 611) lies at ``(i - 306) * 30 kHz`` from
the carrier centre. The stream follows the usual valid/ready rules: data and
tag hold while valid is high and ready low. ``bin_ready`` may fall while valid
is low, and beats already in the skid buffers are still taken.

Capture rules, per slice:

- A slot starts at a beat with symbol 0, beat 0. Every such beat that is
  accepted counts as a new slot, whether it is captured or dropped, and the
  slot number (16 bits, wrapping) is the count of slot starts since reset,
  from 0.
- When the bin store is free, the slice starts to capture at a slot start.
  Each following beat must carry the expected next tag (beat ``b + 1``, or
  beat 0 of the next symbol after beat 305). A beat with another tag is a tag
  error: it is discarded, the tag error count rises, the slot is abandoned and
  capture waits for the next slot start. A slot start during a capture is a
  tag error of that slot and starts the capture of the new one. The next
  report header carries the tag error flag.
- A slot whose 4,284 beats all arrive in order is complete and held.
- While a slot is held or analyzed, a slot start is dropped: it and its beats
  are discarded up to the next slot start, and the drop count rises. A slot
  start taken within three cycles after a slot's last beat meets that slot
  still held and is dropped, even when an armed job releases it.
  ``bin_ready`` stays high while a slot is held and no analysis runs.
- ``bin_ready`` is low while the slice analyzes (at most 36,000 cycles), while
  the core is in reset, and while the slice's capture buffer has two or fewer
  free entries.
- At the top, each stream passes a two-entry skid buffer that registers the
  west ports, so ``bin_ready[n]`` falls once that buffer is full. Up to two
  beats are taken after the slice stops taking beats, and they wait in the
  skid buffer until the slice takes them again, in order and unchanged.

Results (east), AXI4-Stream
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_tvalid``
     - out
     - Beat valid
   * - ``res_tready``
     - in
     - Beat taken when ``res_tvalid`` and ``res_tready`` are high
   * - ``res_tdata[63:0]``
     - out
     - Report beat
   * - ``res_tlast``
     - out
     - Last beat of a slice report
   * - ``res_tuser``
     - out
     - Header beat: high on the first beat of every report, low on user beats

Each report is one packet: a header beat, then two beats for each reported
user in ascending user order. ``res_tlast`` marks the last beat, which is the
header itself when no user is reported. ``res_tvalid`` stays high until the
beat is taken, with the data unchanged. The collector sends the reports of
waiting slices in round-robin order, starting after the slice it served last
(slice 0 first after reset). Packets never interleave.

The host finds each report by ``res_tuser``, not by counting beats. A core
reset cuts a packet short without ``res_tlast``, and the next report's beats
would otherwise be read as the rest of the cut one. A beat with ``res_tuser``
high always starts a new report, so a packet that it interrupts is known to be
cut short and is discarded. Bits 63:56 of a header (``0xA5``) cannot serve as
the mark, because a user's beat B can carry the same value in ``tau``.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - ``0xA5``
   * - 55:53
     - Slice number
   * - 52
     - Tag error: a tag error occurred since the previous report of this slice
   * - 51
     - Missed job: the job's slot had already passed; no user follows
   * - 50:48
     - Zero
   * - 47:32
     - Slot number (the analyzed slot, or the job's slot when missed)
   * - 31:24
     - User count ``U`` (0 to 64); the packet has ``1 + 2U`` beats
   * - 23:16
     - Zero
   * - 15:0
     - Slots dropped since the previous report of this slice (saturating)

Bits 52 and 15:0 are counted up to the cycle in which the slice begins this
report. An event in that cycle counts for the next report.

User beat A:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - User
   * - 57:56
     - Zero
   * - 55:52
     - Zero
   * - 51
     - Zero reference power: rms EVM is ``0xFFFF``
   * - 50
     - Image coefficient held in the last solve (no image bins)
   * - 49
     - Timing held (data bins on one subcarrier only)
   * - 48
     - Frequency held (data bins in one symbol only)
   * - 47:34
     - Data bins of the user in the slot (``N``)
   * - 33:32
     - Zero
   * - 31:16
     - Image coefficient, imaginary part (Q1.15)
   * - 15:0
     - Image coefficient, real part (Q1.15)

User beat B:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - Timing slope ``tau`` (binary angle per subcarrier, 2^16 to a turn)
   * - 47:32
     - Frequency ``f`` (binary angle per symbol)
   * - 31:16
     - Phase ``phi`` (binary angle)
   * - 15:0
     - rms EVM, unsigned fraction (``0xFFFF`` is 1.0 or more)

APB4 (east, ``pclk``)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB4 control
   * - ``apb_paddr[15:0]``
     - in
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - Write data and byte strobes
   * - ``apb_pprot[2:0]``
     - in
     - Ignored
   * - ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pslverr``
     - out
     - APB4 response

Every access takes at least one wait state. An access completes with
``PSLVERR`` and changes nothing when its address is unmapped, when it writes a
read-only register, when a write has ``apb_pstrb`` other than ``4'b1111``, when
it needs the core while the core is in reset, or when it reaches a slice window
while that slice analyzes or has results pending. Read data is zero with
``PSLVERR``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4B554C41``
   * - ``0x0004``
     - ``CORE``
     - RO
     - Bit 0: core out of reset (synchronized to ``pclk``)
   * - ``0x0100 + 0x20n``
     - ``STATUS``
     - RO
     - Slice ``n``: bit 0 capturing (from a captured slot start until the slot completes or is abandoned), bit 1 slot held (from completion until analysis starts or the slot is released), bit 2 analyzing, bit 3 results pending, bit 4 job armed, bits 31:16 held slot number
   * - ``0x0104 + 0x20n``
     - ``SLOT``
     - RO
     - Bits 15:0 number of the latest slot start (``0xFFFF`` before the first), bits 31:16 slot of the armed or last job
   * - ``0x0108 + 0x20n``
     - ``DROPS``
     - RO
     - Bits 15:0 dropped slots, bits 31:16 released slots, since core reset, saturating
   * - ``0x010C + 0x20n``
     - ``ERRORS``
     - RO
     - Bits 15:0 tag errors, bits 31:16 missed jobs, since core reset, saturating
   * - ``0x0110 + 0x20n``
     - ``JOB``
     - RW
     - Write: bits 15:0 name the slot to analyze and arm the job, replacing an armed one, and bits 31:16 are ignored. Read: bit 16 armed, bits 15:0 job slot
   * - ``0x8000 + 0x1000n + 0x800s + 8a + 4h``
     - window
     - RW
     - Slice ``n``, space ``s`` (0 allocation map, 1 corrections), word ``a`` (0 to 255), half ``h``

Registers at ``0x0100`` and above reach the core through the clock-domain
bridge, except half 0 window writes and half 1 window reads, which the APB
block answers like ``ID`` and ``CORE``. Register bits not listed read as zero.
Slices 6 and 7 are unmapped.

Window accesses move 64-bit words in two halves:

- A write of half 0 stores the low 32 bits in the APB block's write holding
  register; it never reaches the slice and never fails for the slice's state.
- A write of half 1 writes ``{pwdata, holding register}`` to the word. The
  allocation map keeps bits 31:0 and reads zero in bits 63:32.
- A read of half 0 reads the word, returns bits 31:0 and keeps bits 63:32 in
  the read holding register. A read of half 1 returns that register, never
  reaches the slice and never fails for the slice's state.

The host writes the allocation map, the per-RB equalizer and the starting
corrections through the window (layouts in katla-ula specification, section
Memory maps), then arms a job. Window accesses that reach the slice are refused with
``PSLVERR`` while the slice analyzes or has results pending, so the host never
meets the analysis or the report on a memory. The order of window accesses and
``JOB`` writes is the order of their APB transfers.

Jobs
----

A job names the slot to analyze. Analysis starts when a complete slot is held,
a job is armed, no results are pending, and the held slot is the job's slot.

- If the held slot is older than the job's (``(job - held) mod 2^16`` in 1 to
  32,767), the held slot is released without analysis, the release count
  rises, and capture resumes at the next slot start.
- If the held slot is newer than the job's, the job is missed: it is used up,
  the missed-job count rises, and a header-only report with the missed flag is
  sent (after any pending results). The held slot stays held. Up to eight
  missed reports wait in order behind pending results; a job missed while
  eight wait is counted but gets no report.
- Analysis uses the job up. Results are pending from the end of analysis until
  the collector has taken the slice's last report beat. The next analysis of
  that slice waits for that.

A tag error in the job's own slot ``N`` abandons that slot, so it is never
held. Capture starts again at slot ``N + 1``, and once that slot is complete
and held it is newer than the job: the job for ``N`` is missed, and its
header-only report (slot ``N``, missed flag) also carries the tag error flag.
Slot ``N + 1`` stays held, so a job for ``N + 1`` then analyzes it, and a job
for ``N + 2`` releases it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable, held at 1 in mode ``shift`` and at 0 in mode ``func``
   * - ``scan_in[27:0]``
     - in
     - Chain inputs: ``4n`` to ``4n+3`` for slice ``n``, 24 to 26 the top's ``clk`` chains, 27 the ``pclk`` chain
   * - ``scan_out[27:0]``
     - out
     - Chain outputs, numbered as the inputs

Slice ports
-----------

``ula_slice`` has its ports on its band-facing edge. Every input is registered
at the slice's edge and every output comes from a register, except
``rpt_ready``, which enables the report's output registers directly so that a
beat stays on ``rpt_data`` until it is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock and synchronized reset (synchronous, active low). ``rst_n`` is registered at the slice's edge like every input, so each of its edges acts one ``clk`` cycle later than at the pin
   * - ``bin_valid``, ``bin_data[63:0]``, ``bin_tag[15:0]``, ``bin_ready``
     - in, in, in, out
     - Bin stream as at the top; ``bin_ready`` falls when two or fewer of the four capture buffer entries are free
   * - ``cfg_valid``
     - in
     - One-cycle request; one outstanding at a time
   * - ``cfg_write``, ``cfg_space``, ``cfg_addr[7:0]``, ``cfg_wdata[63:0]``
     - in
     - Request: write, space (0 map, 1 corrections), word, data
   * - ``cfg_done``, ``cfg_error``, ``cfg_rdata[63:0]``
     - out
     - One-cycle answer; ``cfg_error`` when the slice analyzes or has results pending
   * - ``ctl_arm``, ``ctl_job_slot[15:0]``
     - in
     - One-cycle job arm with its slot
   * - ``ctl_capturing``, ``ctl_held``, ``ctl_analyzing``, ``ctl_pending``, ``ctl_armed``
     - out
     - State, as in ``STATUS``
   * - ``ctl_held_slot[15:0]``, ``ctl_last_slot[15:0]``, ``ctl_job_slot_out[15:0]``
     - out
     - Slot numbers, as in ``STATUS`` and ``SLOT``
   * - ``ctl_drops[15:0]``, ``ctl_releases[15:0]``, ``ctl_tag_errors[15:0]``, ``ctl_missed[15:0]``
     - out
     - Counts, as in ``DROPS`` and ``ERRORS``
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``, ``rpt_last``
     - out, in, out, out
     - Slice report, valid/ready
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan, stitched after placement

The slice report has a header beat (as at the top, with slice number zero and
no zero-reference flag) and four beats for each user: beat A as at the top,
beat B with bits 15:0 zero, then the error power ``ERR`` and the reference
power ``REF``, each in bits 47:0 of its own beat. ``rpt_last`` marks the last
beat.
