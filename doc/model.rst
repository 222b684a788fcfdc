Reference model
===============

The reference model in ``model/`` reproduces the Lovebird-TDOA arithmetic bit
for bit, as given in the specification (section Arithmetic), and the
occasion-level behaviour seen at the descriptor and report ports, as given in
the interface guide (sections Occasion descriptor and Reports). It is plain
Python 3.11 on integers, with ``fractions`` for the fit constants. NumPy is used
by the self-test only. The testbench's case generator and the unit benches
import it, and you can call it from a shell in the repository root::

    python3 -c "from model import rotate; print(rotate(32767, 32767, 1 << 14))"

The model has no notion of time. It does not model the register ring, the
``TIMEOUT`` count, ``LAST_CYCLES``, resets in mid-transfer or the FIFO fill
level. The effects of a panel reset, a time-out and a FIFO overflow are given
to it as flags.

Units
-----

Every function below is in ``model.tdoa_model`` and is also exported by the
``model`` package. Elements and bins are ``(re, im)`` tuples of signed
integers, and angles and terms are unsigned words unless the table says
otherwise.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``phase_accumulator(P, S, D, count=256)``
     - The rotation angles ``phi(k)`` in 2\ :sup:`-32` turn
   * - ``rotator_angle(phi, stages=12)``
     - ``theta``, the W-bit rotator angle of ``phi``
   * - ``rotate(i, q, theta, stages=12)``
     - ``(I', Q')``, the element turned by minus ``theta``
   * - ``rotate_element(i, q, phi, stages=12)``
     - ``rotate`` of ``rotator_angle(phi)``
   * - ``rotator_atan(stages)``, ``rotator_gain(stages)``
     - The table ``a(i)`` and the gain constant ``K``
   * - ``twiddle_table()``, ``twiddle_entry(t)``, ``twiddle(t)``
     - The 64 loaded words, the ``(C, S)`` of entry t, and the ``(c, s)``
       that the engine uses for t from 0 to 127
   * - ``ifft_stage(points, stage)``, ``ifft_positions(points)``
     - One butterfly stage, and all eight stages in position order
   * - ``ifft(points)``
     - 256 bins in natural order (bin n at index n)
   * - ``profile(lanes)``, ``profile_words(bins)``
     - ``(bins, peak)`` from four lanes of bins, and the 64 profile memory
       words of one panel
   * - ``search(bins, threshold)``
     - ``(delay, peak >> 16)`` as reported
   * - ``first_path(bins, threshold)``
     - The search's intermediate values (window position, bin, ``frac``)
   * - ``vector_angle(i, q)``
     - The 16-bit angle in 2\ :sup:`-16` turn
   * - ``unwrap(angles)``, ``moments(u)``, ``fit(angles)``, ``fit_moments(m0, m1, m2)``
     - ``u(k)``, ``(M0, M1, M2)`` and ``(alpha, beta, gamma)``
   * - ``fit_constants()``
     - ``g(r, c)``, computed exactly
   * - ``refer(alpha, beta, gamma, s, m)``
     - ``(a, b, c)`` referred to subcarrier 0
   * - ``report_terms(a, b, c)``
     - The calibration report's phase, delay and curvature fields
   * - ``convert(a, b, c, s, m, seq_phase, seq_step, seq_second)``
     - ``(P, S, D)`` at arm
   * - ``span_inside(s, m, kept_s, kept_m)``
     - True when the sounding's span lies within the kept span
   * - ``pick(beats, symbol, start, comb, armed_at=0)``
     - ``(elements, flags, count)`` of one panel's capture

A panel stream is a list of beats ``(tdata, tlast, tuser)``. ``pack_lanes`` and
``unpack_lanes`` convert between ``tdata`` and four ``(I, Q)`` elements.
A symbol begins at the first beat and at every beat after one with ``tlast``.
``armed_at`` is the index of the first beat that the armed picker sees. The
capture answers late when the last symbol that began before that beat carries
the armed symbol number. Otherwise it takes the first symbol with that number
that begins at or after ``armed_at``. ``flags["ended"]`` is false when the
beats run out before the capture ends, which the occasion reports as a
time-out.

Occasions
---------

``TdoaModel(rotator_stages=12)`` holds the kept calibration terms of the 16
chains and the ``OCCASIONS`` counts. Its ``occasion`` method takes one
descriptor and the four panel streams and returns the report beats as
``(tdata, tlast)`` tuples::

    from model import TdoaModel, encode_descriptor, decode_report

    block = TdoaModel()
    descriptor = encode_descriptor(kind=0, symbol=7, start=5, comb=1,
                                   threshold=96, tag=0x1234)
    beats = block.occasion(descriptor, streams, armed_at=(0, 0, 0, 0),
                           panel_flags=[{}, {"reset": True}, {}, {}])
    reports = [decode_report(word) for word, last in beats]

Here ``streams`` holds the four panel streams, each a list of beats as
described above.

``panel_flags`` can set ``reset``, ``timeout`` and ``overflow`` for a panel.
A sounding returns four beats and a calibration 16, with the last one marked.
A refused descriptor returns the single error beat and leaves the kept terms
alone. After a calibration only the panels with no flag take the new terms. A
``reset`` flag given to the model stands for a reset before the fit.
``reset()`` does what ``core_rst_n`` does to the model's state.
``calibrated()``, ``status()`` and ``occasions_register()`` give the
``STATUS`` bits 7:4, ``STATUS`` with the twiddles loaded and no occasion in
progress, and ``OCCASIONS``.

Where a report has ``error`` set, its delay and peak (or its fit fields) are
not defined. The model writes zeros there, and ``defined_mask(word)`` gives the
bits that you must compare. The last occasion's intermediate values (terms,
picked and rotated elements, bins and search) are kept in ``block.trace``.

``encode_descriptor``, ``decode_descriptor``, ``encode_sounding_report``,
``encode_calibration_report``, ``encode_error_report`` and ``decode_report``
pack and unpack the beats of the interface guide.

Constants
---------

``python3 model/constants.py`` prints the rotator atan tables for W = 15 to 19,
the 20-bit table ``A(i)``, ``K`` for 12 to 16 stages, ``G`` for 16 iterations
with the twiddle start value ``round(2^17 / G)``, the 64 twiddle words and
``g(r, c)`` with their signed widths. The floating-point constants are checked
to lie at least 10\ :sup:`-6` away from a rounding tie, so another language
rounds them the same way.

Self-test
---------

Run ``python3 -m model`` (or ``python3 model/selftest.py``) from the repository
root. It prints every check as it runs, ends with ``SELFTEST PASS`` or
``SELFTEST FAIL`` and exits with 1 on a failure. ``--seed N`` changes the
random cases, and ``--corrupt`` adds one LSB to the first expected delay, so
that you can see the test fail. It takes about three seconds.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
   * - Rotator against a floating-point rotation by minus ``theta`` divided by
       sqrt(2), 4,000 elements per stage count, full scale included
     - 40, 16, 8, 4 and 4 LSB for 12 to 16 stages
   * - Vectoring CORDIC against ``atan2``, magnitude 8,192 or more
     - 6 LSB of 2\ :sup:`-16` turn
   * - IFFT against ``numpy.fft.ifft``, 20 blocks of up to full scale
     - 4 LSB
   * - Twiddle entries against ``8192 cos`` and ``8192 sin``
     - 1 LSB
   * - Phase accumulator against ``P + kS + D k(k-1)/2``
     - exact
   * - Sounding with a path at 37 and -20 bins
     - exact (4,736 and -2,560)
   * - Sounding with a path at 37.5 and -31.5 bins
     - 2 LSB of 1/128 bin
   * - Calibration, then a sounding at start 300 and comb 2 after a
       calibration at start 0 and comb 4, at start 1,023 and comb 4 after
       start 0 and comb 1, and the reverse (design review R3)
     - fitted slope within 2 LSB of the report field, residual phase flat
       within 0.005 turn, delay 0, ``span`` set only outside the kept span
   * - Every chain at (32767, 32767), turned by -45 degrees and with a path at
       40 bins (design review R5)
     - element within 2 LSB of (32767, 0), peak at least 99% of
       4 x 32767\ :sup:`2`, delay 0 and 5,120
   * - A 1,272-element symbol at start 1,023 and comb 4 (design review R4), a
       late arm, a missing symbol, reset and overflow flags, refused
       descriptors (kind 2, ``tlast`` early or missing)
     - flags, counts and error beats as in the interface guide
   * - A second calibration with one panel short
     - that panel keeps its earlier terms and span
   * - Report encoding and decoding
     - exact

Note that a full-scale path saturates the profile bin. The rotator's output
for (32767, 32767) reaches a magnitude of about 32,769.6 (for example
(23171, 23172) after the IFFT), and four such lanes sum to 4,295,347,300, which
is clamped to 2\ :sup:`32` - 1. The peak field then reads 0xFFFF, and the
delay is unaffected.
