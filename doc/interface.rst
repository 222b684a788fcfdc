Lovebird-TDOA interface
=======================

Lovebird-TDOA measures the uplink time difference of arrival of a sounding
signal at the four panels of a 5G radio unit, and calibrates the group delay of
each of the 16 receive chains. You give it one occasion descriptor at a time.
It captures the sounding elements of every panel, turns each panel's four
chains into a delay profile and returns one report per panel with the first
path's delay. A calibration occasion instead fits delay, curvature and phase to
the loopback response of every chain and keeps the result for later soundings.

This page gives everything that can be seen at the ports and in the registers.
Internal formats are given in the specification, section Arithmetic.

This page describes release 1.3. Release 1.3 is ECO 1 on release 1.2: it adds
the descriptor's ``floor`` field, the sounding report's ``weak`` flag and a new
``ID`` value, and changes nothing else that can be seen at the ports. The
sources in ``rtl/`` are those of release 1.2, which read the ``floor`` bits as
reserved, ignore them and always report ``weak`` as 0; the 1.3 sources are
the patches in ``eco/`` applied to a copy (section Releases of the
specification). A field marked "from 1.3" below is absent from a 1.2 part.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.0625 GHz (941.176 ps), from the radio unit PLL
   * - ``core_rst_n``
     - in
     - Active-low reset of the ``core_clk`` domain
   * - ``pnl_clk0`` to ``pnl_clk3``
     - in
     - 983.04 MHz (1017.252 ps) sample clock of panel n, asynchronous to every
       other clock. It must not be faster than ``core_clk``.
   * - ``pnl_rst_n0`` to ``pnl_rst_n3``
     - in
     - Active-low reset of panel n's domain
   * - ``ring_clk``
     - in
     - 100 MHz register ring clock, asynchronous to every other clock. At
       least 100 MHz, which the minimum reset length assumes.
   * - ``ring_rst_n``
     - in
     - Active-low reset of the ring domain

The 18,000-cycle bound (section Occasion timing) holds at the stated
frequencies.

Every reset may be asserted and released at any time, alone or with others.
Each reset is taken into every clock domain that it reaches through a
two-stage synchronizer in that domain, for assertion and for release alike, so
its effect starts two or three edges of the destination clock after the pin
falls and ends two or three edges after it rises. In this page a domain is
"in reset" from the moment its synchronizer output asserts until it releases.

A reset must be held low for at least 100 ns. That covers ten ``ring_clk``
cycles, the slowest clock that any reset reaches: two synchronizer edges, the
region-enable register, two edges of every gated region and the slowest
handshake between two domains.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``core_rst_n``
     - The sequencer and any occasion in progress (no report is sent for it),
       the kept calibration terms of all chains, the twiddle table (it is
       loaded again after release), the core side of every panel's FIFO and
       configuration handshake, and through them the write side and the armed
       state of every partition. ``desc_tready`` and ``rpt_tvalid`` are low.
     - The sample bus, which keeps passing ``bus_in`` to ``bus_out``. The panel
       streams, which stay ready and are discarded. The register ring, whose
       reads of core-domain registers return their reset values.
   * - ``pnl_rst_nN``
     - Panel n's picker, phase accumulators, rotators, FIFO (both sides),
       configuration handshake (both sides) and counters. ``pnlN_axis_tready``
       is low. Panel n's core-side region is held open, so that its read side
       is reset together with its write side.
     - Everything else. An occasion in progress completes, and panel n's
       report carries the reset flag.
   * - ``ring_rst_n``
     - Every ring node, the frame in flight and the ring side of the register
       handshakes. ``ring_tx_frame`` is low.
     - Everything else. Register values held in the core and panel domains
       (``CONTROL``, ``TIMEOUT``) keep their values.

After ``core_rst_n`` is released the block loads its twiddle table, which takes
less than 2,000 core cycles, and then raises ``desc_tready``. The first
descriptor beat can be accepted in the first cycle in which ``desc_tready`` is
high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Side
     - Description
   * - ``pnlN_axis_tdata[127:0]``
     - in
     - ``pnl_clkN``
     - south
     - Four elements, one per receive chain. Chain c occupies bits
       ``32c+31:32c``, with I in the low half and Q in the high half, each
       16-bit two's complement.
   * - ``pnlN_axis_tvalid``
     - in
     - ``pnl_clkN``
     - south
     - A beat is transferred when ``tvalid`` and ``tready`` are both high
   * - ``pnlN_axis_tready``
     - out
     - ``pnl_clkN``
     - south
     - High whenever panel n's domain is out of reset. The stream is never
       stalled.
   * - ``pnlN_axis_tlast``
     - in
     - ``pnl_clkN``
     - south
     - Marks the last beat of an OFDM symbol
   * - ``pnlN_axis_tuser[7:0]``
     - in
     - ``pnl_clkN``
     - south
     - Symbol number. It is read on the first beat of each symbol.
   * - ``desc_tdata[63:0]``, ``desc_tvalid``, ``desc_tready``, ``desc_tlast``
     - in, in, out, in
     - ``core_clk``
     - north
     - Occasion descriptors (AXI4-Stream, three beats)
   * - ``rpt_tdata[63:0]``, ``rpt_tvalid``, ``rpt_tready``, ``rpt_tlast``
     - out, out, in, out
     - ``core_clk``
     - north
     - Reports (AXI4-Stream, four beats for a sounding, 16 for a calibration)
   * - ``bus_in[511:0]``
     - in
     - ``core_clk``
     - west
     - Low-PHY sample bus, passed through
   * - ``bus_out[511:0]``
     - out
     - ``core_clk``
     - east
     - ``bus_in`` delayed by exactly two ``core_clk`` cycles, in every cycle,
       in reset too
   * - ``ring_rx_data[7:0]``, ``ring_rx_frame``
     - in
     - ``ring_clk``
     - north
     - Register ring input
   * - ``ring_tx_data[7:0]``, ``ring_tx_frame``
     - out
     - ``ring_clk``
     - north
     - Register ring output, six ``ring_clk`` cycles after the input
   * - ``scan_en``
     - in
     - none
     - north
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in[25:0]``, ``scan_out[25:0]``
     - in, out
     - chain's clock
     - north
     - Scan chains, listed below. ``scan_out`` is low until the chains are
       stitched.

Each clock's flops are split into chains of at most 2,600 flops, and the
chains of one clock within one level differ by at most one flop. Shift every
chain at 10 ns with ``scan_en`` at 1. The longest chain sets the load time of
a pattern.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 4
     - ``core_clk``
     - the top's own ``core_clk`` flops, bus stages included, about 2,160
       in each
   * - 5
     - ``ring_clk``
     - the top's ring node
   * - 6 + 5n to 8 + 5n
     - ``pnl_clkN``
     - partition n's panel domain, about 2,106 in each
   * - 9 + 5n
     - ``core_clk``
     - partition n's read side and holding registers
   * - 10 + 5n
     - ``ring_clk``
     - partition n's ring node

Every AXI4-Stream port follows the usual rules. A source holds ``tdata``,
``tlast`` and ``tvalid`` stable from the cycle it raises ``tvalid`` until the
beat is taken, and ``tready`` may be high before ``tvalid``. No port accepts or
offers a beat while its domain is in reset: ``tready`` and ``tvalid`` outputs
are forced low by the same registered reset that clears the logic behind
them, so the port and the logic always agree on whether a beat was taken.

Occasion descriptor
-------------------

A descriptor is three 64-bit beats with ``desc_tlast`` on the third.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``kind``
     - 0 sounding, 1 calibration; 2 and 3 are refused
   * - 9:2
     - ``symbol``
     - Symbol number to capture, compared with ``tuser``
   * - 19:10
     - ``start``
     - First kept element, 0 to 1,023, counted from the symbol's first beat
   * - 21:20
     - ``comb``
     - Comb spacing minus 1 (spacing 1 to 4)
   * - 29:22
     - ``threshold``
     - First-path threshold as a fraction of the profile's peak, in 1/256
   * - 31:30
     - reserved
     - Write 0
   * - 47:32
     - ``tag``
     - Returned in every report of the occasion
   * - 63:48
     - ``floor``
     - From 1.3 (ECO 1): weak-report floor, unsigned, compared with each
       sounding report's ``peak`` field. Release 1.2 reads these bits as
       reserved (write 0) and ignores them.

.. list-table:: Beats 1 and 2
   :header-rows: 1

   * - Beat and bits
     - Field
     - Description
   * - 1, 31:0
     - ``seq_phase``
     - Sounding sequence phase at the first kept element, in 2\ :sup:`-32` turn
   * - 1, 63:32
     - ``seq_step``
     - Sequence phase step from the first to the second kept element
   * - 2, 31:0
     - ``seq_second``
     - Growth of the step from one kept element to the next
   * - 2, 63:32
     - reserved
     - Write 0

The block keeps 256 elements of symbol ``symbol`` on every panel: element
``start + comb * k`` for k = 0 to 255, where element 0 is the symbol's first
beat. The sequence terms describe the phase of the sounding sequence itself at
the kept elements (phase ``seq_phase + k * seq_step + seq_second * k(k-1)/2``),
and are removed together with each chain's calibrated terms.

``threshold``, ``tag`` and ``floor`` are taken with the descriptor and hold for
the whole occasion. ``floor`` is used only by a sounding: a calibration ignores
it. A ``floor`` of 0 marks no report as weak, so software that writes 0 to the
reserved bits, as this interface asks, never sees ``weak``, and no other report
bit changes for it.

A descriptor must be fully accepted at least 256 core cycles (the lead time)
before the first beat of the armed symbol reaches any panel. A panel on which
the armed symbol has already begun when the arm reaches it answers late at
once.

A descriptor of kind 2 or 3, or one whose ``tlast`` is not on its third beat,
starts no occasion. A descriptor runs to its ``desc_tlast`` beat, so one of
more or fewer than three beats is refused as a whole. It is answered by a
single report beat with the descriptor's tag, the error flag set, every other
flag clear (``weak`` too, whatever its ``floor``) and ``rpt_tlast`` high. Its
bits 18:16 and 63:20 are 0. Until that beat is taken, ``desc_tready`` stays
low.

``desc_tready`` is high only when the twiddle table is loaded,
``CONTROL.enable`` is 1 or a descriptor's first beat has been taken, no
occasion is in progress and the core domain is out of reset. A
descriptor that arrives during an occasion waits at the port until the
occasion's last report beat has been taken.

Reports
-------

.. list-table:: Sounding report beat (one per panel, panels 0 to 3 in order)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``tag``
     - The descriptor's tag
   * - 17:16
     - ``panel``
     - Panel number
   * - 18
     - ``calibration``
     - 0
   * - 19
     - ``error``
     - OR of bits 24:20
   * - 20
     - ``late``
     - The armed symbol had begun when the arm reached the panel
   * - 21
     - ``short``
     - ``tlast`` came before the 256th kept element
   * - 22
     - ``reset``
     - Panel n's domain was in reset at some time between the acceptance of
       the descriptor and the forming of this beat, one cycle before it is
       offered
   * - 23
     - ``timeout``
     - The panel had not ended its capture within ``TIMEOUT`` cycles
   * - 24
     - ``overflow``
     - The panel's FIFO dropped an element during this capture, or the last
       kept element of the panel's previous capture
   * - 25
     - ``span``
     - The panel has no calibration, or the sounding's elements lie outside
       its calibrated span. The delay is still reported.
   * - 26
     - ``weak``
     - From 1.3 (ECO 1): ``error`` is clear and ``peak`` is below the
       descriptor's ``floor``. 0 in release 1.2.
   * - 31:27
     - reserved
     - 0
   * - 47:32
     - ``delay``
     - First-path delay, signed, in 1/128 profile bin, from -32.5 bins to
       +223.5 bins
   * - 63:48
     - ``peak``
     - Bits 31:16 of the delay profile's peak

One profile bin is 1 / (256 x comb x subcarrier spacing) of delay. Where
``error`` is set, ``delay`` and ``peak`` are not defined.

``weak`` is 1 when the panel's report has ``error`` clear and its ``peak``
field is below ``floor`` (unsigned, ``peak < floor``), and 0 otherwise: a
report with ``error`` set is never weak, and ``peak`` equal to ``floor`` is not
weak. ``weak`` does not set ``error``, which stays the OR of bits 24:20,
``span`` does not clear it, and ``delay`` and ``peak`` are reported as without
it. A weak report is not counted as an error in ``OCCASIONS``, and
``OCCASIONS`` and ``LAST_CYCLES`` count as before.

.. list-table:: Calibration report beat (one per chain, panel-major)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``tag``
     - The descriptor's tag
   * - 17:16
     - ``panel``
     - Panel number
   * - 18
     - ``calibration``
     - 1
   * - 19
     - ``error``
     - OR of bits 24:20
   * - 24:20
     - flags
     - ``late``, ``short``, ``reset``, ``timeout``, ``overflow``, as above
   * - 26:25
     - ``chain``
     - Chain number within the panel (unchanged in 1.3: a calibration has no
       ``weak`` flag)
   * - 27
     - reserved
     - 0
   * - 39:28
     - ``phase``
     - Fitted phase at subcarrier 0, in 2\ :sup:`-12` turn
   * - 55:40
     - ``delay``
     - Fitted phase slope, signed, in 2\ :sup:`-20` turn per subcarrier
       (saturated)
   * - 63:56
     - ``curvature``
     - Fitted phase curvature, signed, in 2\ :sup:`-28` turn per subcarrier
       squared (saturated)

The 16 beats come in the order panel 0 chain 0, panel 0 chain 1, up to panel 3
chain 3, with ``rpt_tlast`` on the last. A chain whose panel had an error when
the fit started keeps its earlier terms, and its report's fit fields are not
defined.

The sounding report of a panel describes the first path: the first bin, in the
delay window from bin -32 to bin +223, whose profile value reaches
``threshold / 256`` of the panel's peak, moved forward to the first local
maximum and interpolated from its two neighbours. Delays below 0 arrive when
the first path lies ahead of the window's zero.

A report waits at the port while ``rpt_tready`` is low. The occasion ends, and
the next descriptor can be accepted, in the cycle after its last beat is taken.

Occasion timing
---------------

An occasion is counted from the first element of its armed symbol on the
earliest panel to the acceptance of its last report beat. With every panel
stream valid in every cycle and ``rpt_tready`` high, any legal descriptor
finishes within 18,000 core cycles. The capture of a panel ends when its 256th
element, its ``tlast`` (short) or its late answer arrives, when ``TIMEOUT``
core cycles have passed since the partitions were armed, or when
``pnl_rst_nN`` puts panel n in reset, which ends its capture at once. A panel
that ends by time-out is disarmed before the occasion ends, so elements of the
abandoned symbol never reach a later occasion.

Register ring
-------------

The ring carries frames of bytes on ``ring_rx_data`` with ``ring_rx_frame``
high for each byte of the frame. A frame has exactly six bytes and must be
followed by at least one cycle with ``ring_rx_frame`` low. Every node delays
the ring by one ``ring_clk`` cycle: the top's node, then partitions 0 to 3, then
the top's last register, so a frame leaves on ``ring_tx_*`` six cycles after it
enters.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Description
   * - 0
     - 7
     - 1 write, 0 read
   * - 0
     - 6:4
     - Node: 0 the top, 1 to 4 partitions 0 to 3; 5 to 7 reach no node
   * - 0
     - 3
     - Answer: set by the addressed node, write 0
   * - 0
     - 2:0
     - Reserved, passed unchanged
   * - 1
     - 7:0
     - Register number
   * - 2 to 5
     - 7:0
     - 32-bit data, least significant byte first. A read returns the
       register's value in these bytes. A write passes them unchanged.

A write takes effect within eight ``ring_clk`` cycles of the frame's last
byte. A write cut by a reset takes effect whole or not at all; a core reset
leaves a core-domain register at its reset value. A read returns a copy of the
register that is at most eight ``ring_clk`` cycles old. A node delays the ring
by one cycle only, so it answers a read before it knows the frame's length: a
read frame of another length still gets the answer bit and the register's value
in its bytes 2 to 5, while a write frame of another length does nothing. A
register number that a node does not have reads as 0, and a write to it does
nothing, but the answer bit is still set.

.. list-table:: Top registers (node 0)
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``ID``
     - read
     - 0x7D0A0101
     - Block identifier and version: bits 31:16 the block (0x7D0A), bits
       15:8 the kind of register node (0x01 the top, 0x02 a partition, not
       the ring's node number), bits 7:0 the version of the function: 0x01
       from release 1.3 (ECO 1), which applies ``floor``; 0x00 in releases
       1.0 to 1.2, which ignore it
   * - 1
     - ``CONTROL``
     - read, write
     - 0x1
     - Bit 0 ``enable``: descriptors are accepted. Clearing it during an
       occasion lets the occasion complete.
   * - 2
     - ``STATUS``
     - read
     - 0
     - Bit 0 twiddles loaded. Bit 1 busy: from a descriptor's first beat
       until its last report beat is taken, a refused descriptor included.
       Bits 7:4 panels with kept calibration terms, set when a
       calibration's fit ends, before its reports go out.
   * - 3
     - ``TIMEOUT``
     - read, write
     - 0x10000
     - Bits 19:0: capture time-out in core cycles. It is read when an
       occasion is armed.
   * - 4
     - ``OCCASIONS``
     - read
     - 0
     - Bits 15:0 occasions completed, bits 31:16 report beats sent with the
       error flag (a calibration panel in error counts four). Both wrap.
   * - 5
     - ``LAST_CYCLES``
     - read
     - 0
     - Bits 19:0: core cycles from the taking of the descriptor's last beat
       to the taking of the occasion's last report beat, saturating at
       0xFFFFF. A refused descriptor leaves it unchanged.

.. list-table:: Partition registers (nodes 1 to 4)
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``ID``
     - read
     - 0x7D0A0200
     - Partition identifier and version
   * - 1
     - ``PANEL_CTRL``
     - read, write
     - 0
     - Bit 0 ``clear``: writing 1 clears ``PANEL_COUNTS``. Reads as 0.
   * - 2
     - ``PANEL_COUNTS``
     - read
     - 0
     - Bits 7:0 late answers, bits 15:8 short captures, bits 31:16 elements
       dropped by FIFO overflow. Each saturates.
   * - 3
     - ``PANEL_SYMBOL``
     - read
     - 0
     - Bits 7:0 ``tuser`` of the last symbol that began. Bit 8 armed: set
       from the arm until the panel's capture ends (256th kept element,
       ``tlast``, disarm or reset); a late answer leaves it clear.

Bits that a register does not list read as 0, and writes to them are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A descriptor arrives during an occasion
     - It waits with ``desc_tready`` low until the occasion ends
   * - A ring write to ``CONTROL`` or ``TIMEOUT`` during an occasion
     - Takes effect at once. ``TIMEOUT`` counts from the next arm and
       ``enable`` from the next descriptor.
   * - A ring write to ``PANEL_CTRL.clear`` while the panel counts an event
     - Either order may win: the event is counted either before or after the
       clear
   * - A ring read during an occasion
     - Returns a copy at most eight ``ring_clk`` cycles old
   * - ``pnl_rst_nN`` during a capture
     - Panel n's report has the ``reset`` flag, and from 1.3 ``weak`` clear.
       The others are not affected.
   * - ``core_rst_n`` during an occasion
     - The occasion is abandoned with no report. Beats taken before the
       synchronized reset asserted stay taken. No beat is taken or offered
       from then until the twiddle table is loaded again.
   * - A panel FIFO is full
     - Only with ``pnl_clkN`` faster than ``core_clk``, outside its range.
       The element is dropped and counted, and ``overflow`` goes with the
       panel's next FIFO entry. When the dropped element is the capture's
       last kept one, that capture ends by time-out and the flag is reported
       with the panel's next capture.
   * - A panel FIFO is empty
     - The read side waits; the capture of that panel waits for it or for the
       time-out
   * - ``rpt_tready`` low
     - The report waits. The occasion ends only after its last beat is taken.
   * - A sounding panel's report has ``late``, ``short``, ``reset``,
       ``timeout`` or ``overflow`` (from 1.3)
     - ``error`` is set and ``weak`` is clear, whatever the ``floor``
   * - A descriptor with a nonzero ``floor`` is refused (kind 2 or 3, or
       ``tlast`` not on its third beat) (from 1.3)
     - The single report beat has ``error`` set and ``weak`` clear
   * - A calibration descriptor with a nonzero ``floor`` (from 1.3)
     - ``floor`` is ignored; the calibration reports are those of a
       ``floor`` of 0
   * - ``core_rst_n`` during an occasion with a nonzero ``floor`` (from 1.3)
     - The occasion is abandoned with no report, as above. The next
       descriptor brings its own ``floor``: one with ``floor`` 0 has no weak
       report
   * - A panel answers late, short or by time-out in a calibration
     - That panel's four chains keep their earlier terms and span
   * - ``pnl_rst_nN`` during a calibration
     - Before the fit starts, which waits for every panel's capture, the
       panel keeps its earlier terms; from then on the new terms are kept.
       The reports carry ``reset`` either way.
