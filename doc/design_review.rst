Design review
=============

Each finding below was raised against the plan with a concrete failing case.
O1 to B5 were settled before the RTL was written, S1 and S2 came from a
second reading of the plan, and S3 to S5 were settled after the RTL freeze,
with this table as the reason for the change. The last column names the
bench run or layout run that covers the finding (bench runs are the
``+test=`` names of the two testbenches, layout runs those of runs/).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Image taken at ``611 - i``. Every bin met its image's neighbour, the image fit averaged to zero and a -26 dBc image left 5% EVM.
     - serious
     - Image at ``612 - i``. A lane reads words ``w`` and ``152 - w`` and keeps ``153 - w`` from its previous step. Bin 0 has none.
     - model test of the image index at ``611 - i``; slice bench ``images`` (dataset ``image_one_user``)
   * - O2
     - Image removed after rotation against an unrotated mirror. With 65 ns of timing error one coefficient cancels about 2% of the image power.
     - serious
     - The image is removed with the source owner's coefficient and angle ``2(phi_A + s f_A)`` before the bin's own rotation.
     - slice bench ``images`` (dataset ``image_timing_frequency``)
   * - O3
     - Image coefficient keyed to the bin's own user. Users A and C imaging onto an ideal user B left B at 5% EVM.
     - serious
     - The mirror's owner is looked up, its coefficient applied, and the image products credited to its own accumulator set and sums word.
     - slice bench ``images`` (dataset ``image_three_users``)
   * - O4
     - Window writes during a report overwrote fitted corrections before the last slice's report was read.
     - moderate
     - Capture, analysis and results tracked apart. Window accesses that reach the slice are refused with PSLVERR while it analyzes or has results pending.
     - slice bench ``jobs``; top bench ``workload`` (window accesses during analysis and with results pending)
   * - O5
     - Two beats in flight when ready falls landed on symbol 0 of the slot under analysis.
     - moderate
     - Four-beat capture buffer, ready falls at two free entries, store written only when free.
     - slice bench ``faults`` (a slot offered while ``bin_ready`` is low is captured whole); top bench ``workload``
   * - L1
     - ``res_tready`` low for 0.51 ms. Slot N+2 overwrote the held slot N+1 without notice.
     - serious
     - A slot arriving while one is held is dropped to the next slot start and counted.
     - slice bench ``backpressure``
   * - L2
     - Window writes accepted after analysis replaced fitted values before the collector read them.
     - serious
     - As O4. ``cfg_`` and ``rpt_`` never meet on the corrections memory.
     - as O4
   * - L3
     - One lost, doubled or swapped beat shifted every later word, and a count-based check then shifted all later slots.
     - serious
     - Words addressed from the tag. A tag error abandons the slot and capture resynchronizes at the next slot start.
     - slice bench ``faults``
   * - L4
     - A slice with no users sent no beat to carry ``tlast``, and a reset mid-report merged two packets.
     - moderate
     - A header beat on every report. A core reset cuts the packet; the header's user count does not always expose the cut (S3), so ``res_tuser`` marks every header.
     - slice bench ``special`` (empty map) and ``reset`` (reset mid-report); top bench ``workload``
   * - L5
     - A user with one data symbol gave a zero denominator and a full-scale frequency step. Unused users fed stale sums to the divider.
     - moderate
     - Minimum denominators hold the parameter and flag it. Only touched users are solved and reported. ``REF = 0`` gives a defined code.
     - slice bench ``special`` (random memory start)
   * - B1
     - One-stage complex multiply: 943 ps estimated against 877 ps available in LVT.
     - serious
     - Each complex multiply in two stages, tree then adder. Latency stays 13.
     - runs S1 to S3 (placed slow-corner timing of the slice)
   * - B2
     - West-fed clock trunk put the west skid registers 235 ps from the others, against 45 ps.
     - serious
     - Clock root at the band's centre, balanced branches, every top register at one latency matching the slices' insertion delay.
     - top clock tree, run T2; port skew at SS and FF in the top's whole sign-off
   * - B3
     - East macro column 177.6 um tall against 172.8 um, covering the pin edge.
     - moderate
     - 256x32 beside the 256x64, column top about 145 um from the far edge.
     - floorplan check (east column top 136.0 um from the far edge, pin sides)
   * - B4
     - 5,976 flops at 0.364 um2 left no room at 62%.
     - moderate
     - Cells sized at about 8,800 um2 a slice, outline from the first synthesis.
     - floorplan check (starting utilization 62.36%, run S3)
   * - B5
     - Top IR share of 1.7% too small for one feed point a bump.
     - moderate
     - Limits split 0.5% slice and 2.0% top; bumps fed as the strap segments under 16 um pads.
     - ``signoff`` ir at both levels (slice: 0.82% in S5, grid made denser for S6)
   * - S1
     - Image removal ignored the channel. A on RBs 49 and 50, B on RBs 0 and 1, channel 1 and j: the needed coefficient flips sign between RBs, the fit averages to zero and B keeps 5% EVM.
     - serious
     - Bin and mirror are equalized with their own resource blocks' coefficients first, then the image is removed and the bin rotated. A fourth corrections read a resource block.
     - slice bench ``images`` (dataset ``channel_image``)
   * - S2
     - A job armed after an idle period analyzed slot 0's bins with slot 1000's map, and the report looked plausible.
     - serious
     - Every slot start is numbered. A job names its slot, an older held slot is released, and a job whose slot has passed is reported as missed.
     - slice bench ``jobs`` (release, missed jobs, the wrap at 32,768)
   * - S3
     - A core reset after the header and 19 user beats of a report of 20 users (41 beats), then a report of 10 users (21 beats). Counted from the first header, the host read one packet of 41 beats whose ``res_tlast`` fell where the count expected it, and took the second report's header and users as the first report's last 21 beats. Header bits 63:56 (``0xA5``) cannot mark a header, because a user's beat B can carry the same value in ``tau``.
     - serious
     - A new output ``res_tuser`` is high on every header beat and low on user beats. A beat with ``res_tuser`` high always starts a new report, and the host discards a report that it interrupts.
     - top bench ``workload`` (slice 1 ``twenty_users`` cut after 20 beats by a core reset, then slice 0 ``workload``); ``res_tuser`` checked on every beat of both top bench runs
   * - S4
     - A job is armed for slot N and beat 100 of symbol 5 of that slot is lost, so beat 101 follows beat 99. Slot N is abandoned and never held, and the interface did not say what became of the job or of slot N + 1.
     - moderate
     - The interface now states the outcome, which the design already gave: slot N + 1 is captured and held, and once it is complete the job for N is missed, with a header-only report for slot N that carries the missed and tag error flags. Slot N + 1 stays held, so a job for N + 1 analyzes it and a job for N + 2 releases it.
     - slice bench ``tag_job``
   * - S5
     - DMRS was mapped as kind 0, like an unallocated element. User A's DMRS on RB 50 in symbol 4, with an image coefficient of 0.05, left its image in user B's data on RB 0: B measured 1.61% rms EVM in the model against 1.00% with the image removed.
     - moderate
     - Kind 5 is DMRS with a valid user. As a mirror it is an image source, removed with its owner's coefficient, and it adds nothing to its own user's sums. Kind 0 means unallocated only.
     - model test with the DMRS mapped as kind 0; slice bench ``images`` (dataset ``dmrs_image``)
