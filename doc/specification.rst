Lovebird-TDOA specification
===========================

Lovebird-TDOA is the uplink time-difference-of-arrival unit of a four-panel 5G
radio unit, built in ASAP7 at a 1.0625 GHz core clock. It has two levels: four
copies of the panel partition ``tdoa_panel`` (``u_panel0`` to ``u_panel3``),
each on its panel's sample clock, and the top ``tdoa_top`` on ``core_clk``.
What is seen at the ports and registers is given in the interface guide. This
page gives the data flow, the arithmetic that the reference model in
``model/`` reproduces bit for bit, and the partition boundary.

Data flow
---------

Partition
~~~~~~~~~

The partition registers its panel's stream, counts the beats of each symbol
and keeps 256 elements of the armed symbol, from element ``start`` at spacing
``comb``. Each kept element of each of the four chains is rotated by minus the
output of a second-order phase accumulator in a pipelined CORDIC rotator. The
rotated elements, their index (0 to 255) and the flags ``last``, ``short``,
``late`` and ``overflow`` go through an 8-entry asynchronous FIFO with Gray
pointers to ``core_clk``. The read side pops the FIFO into its own output
register whenever that register is free, and the top takes every entry in the
cycle in which it is offered, so no boundary register lies in the pop loop.

The top writes the occasion's terms into holding registers on ``core_clk``
and commits them. A request and acknowledge handshake moves the whole set to
``pnl_clk`` registers, and its arrival arms or disarms the picker.

Top
~~~

The sequencer accepts a descriptor, converts each chain's kept terms to the
occasion's start and comb, adds the sequence terms, writes and commits the
partitions, and opens the regions that each step needs one cycle ahead. The
four capture writers write the FIFO entries into the capture memories at
their index. In a sounding the IFFT engine then processes panel 0 to panel 3:
it loads the four chains of the panel into its four banks, runs eight radix-2
stages and hands the bins to the profile writer, which sums the four chains'
squared magnitudes into the delay profile and tracks its peak. The path search
of one panel runs while the engine works on the next. In a calibration the fit
unit takes the angle of every captured element, unwraps it, fits phase, delay
and curvature per chain, refers them to subcarrier 0 and keeps them.

Sizes and cycle budget
----------------------

The first synthesis set the sizes below. The top's own logic is 2.8 times
the plan's first estimate, mostly in the fit unit (a 16-stage CORDIC, 1,536
flops of kept terms and the conversion at arm), the IFFT engine (12 products
a cycle for four lanes) and the search. Every unit serves the function, so
the planned size is corrected here rather than cut. The floorplan follows
from these figures (see the floorplan guide).

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned from the first synthesis
   * - ``tdoa_panel``, each of four
     - 26,000 cells
     - 27,700 cells with 12 rotator stages
   * - ``tdoa_top``, own logic
     - 18,000 cells
     - 50,400 cells
   * - Whole block
     - about 122,000 placed cells
     - about 161,000 cells after synthesis

An occasion must finish within 18,000 core cycles. The budget below counts
from the armed symbol's first element with the worst legal descriptor
(start 1,023, comb 4) and every panel stream valid in every cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Capture: 2,044 panel cycles to the last kept element, the rotator,
       the FIFO and the capture writer
     - about 2,250
   * - IFFT of four panels, 1,472 each (load 256, eight stages of 128 with a
       7-cycle stall, read-out fused with the last stage)
     - 5,888
   * - Search of the last panel (20 to 540 cycles) and four report beats
     - at most 550
   * - Sounding occasion
     - at most about 8,700
   * - Calibration occasion: capture, then 16 chains of 283 cycles with the
       solve of each chain behind the next chain's angles, and 16 reports
     - about 7,000

The testbench measures every occasion, and its largest sounding without a
fault took 8,214 core cycles.

Arithmetic
----------

Every value below is an integer. ``>>`` is an arithmetic shift right (a floor
division by a power of two). ``rsh(x, n)`` is ``(x + 2^(n-1)) >> n``, a
rounding shift. ``rdiv(x, d)`` is ``floor((2x + d) / (2d))``, a rounding
division. ``sat(x, n)`` clamps x to the n-bit signed range. ``mod`` gives a
value from 0 to the modulus minus 1.

Phase accumulator
~~~~~~~~~~~~~~~~~

Each chain has three 32-bit terms in 2\ :sup:`-32` turn: phase ``P``, step
``S`` and second difference ``D``. For kept element k the rotation angle is
``phi(k)``, with ``phi(0) = P``, ``step(0) = S`` and, modulo 2\ :sup:`32`::

    phi(k+1)  = phi(k) + step(k)
    step(k+1) = step(k) + D

The rotator takes ``W = ROTATOR_STAGES + 3`` bits of angle:
``theta = rsh(phi, 32 - W) mod 2^W``.

CORDIC rotator
~~~~~~~~~~~~~~

With ``N = ROTATOR_STAGES`` the rotator turns element ``(I, Q)`` by minus
``theta`` turns. ``ROTATOR_STAGES`` is 12, so ``W`` is 15 bits (1/32768 turn).
The plan allows 12 to 16 stages, and 12 brings the partition nearest its planned
26,000 cells (27,660 cells at 12 against 31,555 at 14 in the first synthesis).
The rotator's error then stays within 40 LSB of an exact rotation (25 LSB seen
in the model's self-test), against 8 LSB at 14 stages.

1. ``z = (-theta) mod 2^W``. Quadrant ``q = ((z + 2^(W-3)) >> (W-2)) mod 4``;
   residual ``r = z - q * 2^(W-2)`` taken as a W-bit signed value
   (from -2\ :sup:`W-3` to 2\ :sup:`W-3` - 1).
2. ``x = I * 4``, ``y = Q * 4`` (20-bit signed, two guard bits), then turned by
   q quarter turns counterclockwise: q = 1 gives ``(-y, x)``, q = 2
   ``(-x, -y)``, q = 3 ``(y, -x)``.
3. For i = 0 to N - 1, with ``a(i) = round(atan(2^-i) / (2 pi) * 2^W)`` and
   ``d = +1`` when ``r >= 0``, else -1::

       x' = x - d * (y >> i)
       y' = y + d * (x >> i)
       r' = r - d * a(i)

4. Gain correction, with
   ``K = round(2^16 / sqrt(2) / prod(sqrt(1 + 2^-2i), i < N))``::

       I' = sat(rsh(x * K, 18), 16)
       Q' = sat(rsh(y * K, 18), 16)

``K`` folds in 1/sqrt(2), so a full-scale element exceeds 16 bits by at most
two LSB, at a few angles, where ``sat`` clamps it, and every later sum fits its
word.

Twiddle table
~~~~~~~~~~~~~

After ``core_clk`` reset the twiddle loader fills 64 words of 28 bits, cosine
in bits 13:0 and sine in bits 27:14, with the fit unit's CORDIC in rotation
mode. For entry t (0 to 63), with ``A(i) = round(atan(2^-i) / (2 pi) * 2^20)``
and ``G = prod(sqrt(1 + 2^-2i), i < 16)``::

    x = round(2^17 / G), y = 0, z = t * 2^12
    for i = 0 to 15:  d = +1 if z >= 0 else -1
                      x' = x - d * (y >> i);  y' = y + d * (x >> i);  z' = z - d * A(i)
    C(t) = clamp(rsh(x, 4), 0, 16383);  S(t) = clamp(rsh(y, 4), 0, 16383)

``z`` is signed. The table holds cos and sin of ``2 pi t / 256`` in units of
2\ :sup:`-13`. For t from 64 to 127 the engine uses ``(-S(t-64), C(t-64))``.

IFFT
~~~~

Each chain's 256 captured elements ``x(k)`` go through an inverse radix-2 FFT
with decimation in frequency: natural order in, bit-reversed order out. Stage
s (0 to 7) has span ``h = 128 >> s``. For every pair ``(a, b) = (x(j), x(j+h))``
with ``j mod 2h < h``, the twiddle index is ``t = (j mod h) << s`` and::

    a' = sat(rsh(a + b, 1), 16)                     (each of re and im)
    e  = a - b                                       (17-bit)
    b'.re = sat(rsh(e.re * c - e.im * s, 14), 16)
    b'.im = sat(rsh(e.re * s + e.im * c, 14), 16)

with ``(c, s)`` the twiddle of t. After stage 7, position p holds bin
``bitrev8(p)``. The stages scale by 1/2 each, so the bins are the inverse DFT
``sum x(k) exp(+j 2 pi k n / 256)`` divided by 256.

Delay profile
~~~~~~~~~~~~~

Bin n of a panel's profile is ``sum over chains (re^2 + im^2)``, unsigned and
saturated to 32 bits. The peak is the largest bin. The profile memory holds
panel p's bins ``4w`` to ``4w+3`` in word ``64p + w``, bin ``4w+l`` in bits
``32l+31:32l``.

First-path search
~~~~~~~~~~~~~~~~~

The threshold is ``T = (peak * threshold) >> 8``. The window position w (0 to
255) is bin ``n(w) = (w + 224) mod 256``. The search takes the smallest w with
``P(n(w)) >= T``, then moves w forward while ``w < 255`` and
``P(n(w+1)) > P(n(w))``. With ``pm``, ``p0`` and ``pp`` the bins ``n(w)-1``,
``n(w)`` and ``n(w)+1`` modulo 256::

    num = pp - pm
    den = 2 * p0 - pm - pp
    frac = 0 if den <= 0, else clamp(trunc(64 * num / den), -64, 64)
    delay = (w - 32) * 128 + frac

``trunc`` rounds toward zero.

Weak report
~~~~~~~~~~~

From release 1.3 (ECO 1), the sequencer takes the descriptor's ``floor``
(beat 0, bits 63:48) with ``threshold`` and ``tag`` in its idle state and holds
it for the occasion. For a sounding report of panel p::

    peak_field = peak(p) >> 16                 bits 63:48 of the report
    weak = 1 if error(p) == 0 and peak_field < floor, else 0
    error(p) = late | short | reset | timeout | overflow

``weak`` is bit 26 of the report. It changes no other field, and ``error``
does not include it. A calibration report and the single report of a refused
descriptor have no ``weak``: their bit 26 is as in release 1.2 (the chain
number's high bit, and 0). Release 1.2 reads ``floor`` as reserved and
reports bit 26 as 0.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

In a calibration the fit unit takes the angle of every captured element
``(I, Q)``. With ``A(i)`` as for the twiddles::

    if I < 0:  x = -I, y = -Q, z = 2^19   else: x = I, y = Q, z = 0
    for i = 0 to 15:  if y >= 0: x' = x + (y >> i); y' = y - (x >> i); z' = z + A(i)
                      else:      x' = x - (y >> i); y' = y + (x >> i); z' = z - A(i)
    angle = rsh(z, 4) mod 2^16

``z`` is taken modulo 2\ :sup:`20`. The angle is in 2\ :sup:`-16` turn.

Least-squares fit
~~~~~~~~~~~~~~~~~

For chain angles ``angle(k)``, k = 0 to 255, the unwrapped phase ``u(k)`` is
signed, in 2\ :sup:`-16` turn::

    u(0) = angle(0) taken as 16-bit signed
    u(k) = u(k-1) + ((angle(k) - angle(k-1)) mod 2^16, taken as 16-bit signed)

The moments are ``M0 = sum u(k)``, ``M1 = sum k u(k)``, ``M2 = sum k^2 u(k)``.
With G the inverse of the 3 x 3 matrix ``N(i, j) = sum k^(i+j)`` over k = 0
to 255, the constants are ``g(r, c) = round(G(r, c) * 2^F(r))`` with
``F = (40, 48, 60)``, and::

    alpha = rsh(g(0,0) M0 + g(0,1) M1 + g(0,2) M2, 24)    2^-32 turn
    beta  = rsh(g(1,0) M0 + g(1,1) M1 + g(1,2) M2, 32)    2^-32 turn per element
    gamma = rsh(g(2,0) M0 + g(2,1) M1 + g(2,2) M2, 32)    2^-44 turn per element squared

The fit is referred to subcarrier 0 and unit spacing with the calibration's
start ``s`` and comb ``m``, where the phase at subcarrier ``n = s + m k`` is
``a + b n + c n^2``::

    c = sat(rdiv(gamma, m^2), 32)                          2^-44 turn per subcarrier squared
    b = sat(rdiv(beta, m) - rsh(2 c s, 12), 32)            2^-32 turn per subcarrier
    a = (alpha - b s - rsh(c s^2, 12)) mod 2^32            2^-32 turn

A panel's four chains keep ``a``, ``b``, ``c``, ``s`` and ``m`` only when the
panel has no flag when the fit starts, which is after every panel's capture has
ended. A later ``pnl_rst_nN`` sets ``reset`` on the panel's later report beats
and keeps the new terms. The report fields are
``a >> 20``, ``sat(b >> 12, 16)`` and ``sat(c >> 16, 8)``.

Conversion at arm
~~~~~~~~~~~~~~~~~

For a sounding with start ``s`` and comb ``m``, each chain's terms are, modulo
2\ :sup:`32`::

    P = a + b s + rsh(c s^2, 12)                + seq_phase
    S = m b + rsh(2 c s m, 12) + rsh(c m^2, 12)  + seq_step
    D = rsh(2 c m^2, 12)                         + seq_second

In a calibration, and for a chain with no kept terms, ``a``, ``b`` and ``c``
are 0. The sounding's span (subcarriers ``s`` to ``s + 255 m``) must lie within
the kept span (``s_cal`` to ``s_cal + 255 m_cal``), or the panel's reports
carry the ``span`` flag.

Partition boundary
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``axis_tdata[127:0]``, ``axis_tvalid``, ``axis_tready``, ``axis_tlast``, ``axis_tuser[7:0]``
     - in, in, out, in, in
     - ``pnl_clk``
     - The panel stream (south edge)
   * - ``pnl_clk``, ``pnl_rst_n``
     - in
     -
     - Panel clock and reset (south edge)
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     -
     - The top's clocks and raw resets
   * - ``panel_index[1:0]``
     - in
     - static
     - Tied at the top. The ring node answers to node ``panel_index + 1``.
   * - ``region_en``
     - in
     - ``core_clk``
     - Region enable request from the sequencer. The partition registers it
       in its enable register beside its clock gate, so the region opens two
       cycles after the request. The enable register is forced to 1 while
       ``core_clk``'s or the panel's reset is asserted.
   * - ``cfg_we``, ``cfg_addr[3:0]``, ``cfg_wdata[31:0]``
     - in
     - ``core_clk``
     - Holding register write: addresses 0 to 3 ``P`` of chains 0 to 3, 4 to 7
       ``S``, 8 to 11 ``D``, 12 the control word
   * - ``cfg_commit``
     - in
     - ``core_clk``
     - One-cycle pulse: move the held set to ``pnl_clk``
   * - ``cfg_busy``
     - out
     - ``core_clk``
     - High from the commit until the panel domain has taken the set
   * - ``rd_valid``, ``rd_data[127:0]``, ``rd_index[7:0]``, ``rd_tag[1:0]``, ``rd_last``, ``rd_short``, ``rd_late``, ``rd_overflow``
     - out
     - ``core_clk``
     - Read side output register. The top takes every entry in the cycle
       that ``rd_valid`` is high.
   * - ``pnl_reset``
     - out
     - ``core_clk``
     - The panel's reset, synchronized to ``core_clk``
   * - ``ring_rx_data[7:0]``, ``ring_rx_frame``, ``ring_tx_data[7:0]``, ``ring_tx_frame``
     - in, in, out, out
     - ``ring_clk``
     - Ring through the partition's node
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, out
     - chain's clock
     - Chains 0 to 2 ``pnl_clk``, 3 ``core_clk``, 4 ``ring_clk``

Control word (address 12): bit 0 ``arm``, bits 2:1 ``tag``, bits 15:8
``symbol``, bits 25:16 ``start``, bits 27:26 ``comb - 1``. A commit with
``arm`` 1 arms the picker for the symbol; one with ``arm`` 0 disarms it and
ends any capture in progress without an entry. Every FIFO entry carries the
tag of the arm that produced it, and the capture writer drops entries whose
tag is not the current occasion's, so entries of an abandoned capture never
reach a later occasion.

A kept element produces one entry with its index, ``last`` set on index 255.
When ``tlast`` comes before the 256th kept element, one more entry follows
with ``short`` and ``last`` set and no element. When the armed symbol has
already begun at the arm, a single entry with ``late`` and ``last`` set and no
element is produced. ``overflow`` is set on the first entry written after a
push found the FIFO full. A commit, arm or disarm, drops every entry still in
the rotators, late and short entries included, so a capture that the
sequencer cuts short pushes nothing after its disarm, and a re-arm within the
rotator's latency of a late answer loses that answer's entry (it is still
counted in ``PANEL_COUNTS``).

Releases
--------

Release 1.2 is frozen: its RTL in ``rtl/``, the constraints and the layout
scripts rebuild it exactly, with views equal to its hand-off manifest. Later
changes to the function are made as ECOs on the routed 1.2 database. ECO 1
(release 1.3) adds the ``floor`` field and the ``weak`` flag (section Weak
report) and sets the top's ``ID`` to 0x7D0A0101; the partition is unchanged.
Its RTL, reference model, testbench and case changes are patches in ``eco/``,
which the build applies to a copy of the sources, never to the checkout. Both
the frozen 1.2 sources and the patched copy build and pass their own benches.
