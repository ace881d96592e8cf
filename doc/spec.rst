katla-ula specification
=======================

katla-ula analyzes six captured NR uplink carriers at once for a base-station
conformance tester. Each carrier (51 resource blocks, 30 kHz spacing, 14-symbol
slot) has its own slice. A slice stores one slot of frequency-domain bins,
fits each user's timing, frequency, phase and IQ image over four passes, and
then measures the error vector of every data bin. The top loads allocation
maps, starts the slices, turns each user's error sums into an rms EVM figure
and streams the reports to the host.

The ports, registers and report formats are in doc/interface.rst. The
floorplan and clocking are derived in doc/floorplan.rst. This note gives the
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

Slot timing
-----------

A slot is 0.5 ms (552,960 cycles). Bins arrive two to a beat, 4,284 beats a
slot. Analysis of a held slot takes at most 36,000 cycles at two lanes, during
which ``bin_ready`` is low. The front end holds a symbol (about 40,000 cycles),
so nothing is lost at the planned rate.

Capture, analysis and results are tracked apart. Capture fills the bin store
whenever it is free. A complete slot is held until it is analyzed or released
by a job for a later slot (doc/interface.rst, Jobs). Analysis results stay in
the sums and corrections memories until the report has been collected, and
capture of the next slot runs meanwhile.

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
  is valid; the sums store's queue never refuses one.
