Interface specification
=======================

``orx_cal`` sits between one observation receiver (ORx) and the DPD learner.
It sends two tones into the calibration loopback, takes the ORx samples into
the DSP clock domain through an asynchronous FIFO, corrects every sample with
an inverse Volterra equalizer and passes the result to the learner. On request
it captures 4,096 raw samples and accumulates the least-squares normal
equations of a memory polynomial against a regenerated copy of the tones.
Firmware reads the sums over AHB-Lite, solves them and writes new equalizer
coefficients.

This document gives everything that can be seen at the ports and registers.
The build parameter ``TAPS`` (taps per order, 2 to 4) sets the size. The
block is built with ``TAPS`` = 2, and figures below are given by formula or
for each ``TAPS``. ``ID[7:0]`` tells firmware which size it talks to.

Ports
-----

Every output comes from a register. Bus bits are numbered from 0 at the LSB.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``dsp_clk``
     - in
     - 1
     -
     - 1.0 GHz DSP clock
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - DSP domain reset, active low
   * - ``orx_clk``
     - in
     - 1
     -
     - 491.52 MHz converter clock
   * - ``orx_rst_n``
     - in
     - 1
     - async
     - ORx domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - 250 MHz AHB clock
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz tester clock
   * - ``rx_valid``, ``rx_i``, ``rx_q``
     - in
     - 1, 16, 16
     - ``orx_clk``
     - ORx samples
   * - ``tone_valid``, ``tone_i``, ``tone_q``
     - out
     - 1, 16, 16
     - ``orx_clk``
     - two-tone stimulus to the loopback
   * - ``lrn_valid``, ``lrn_i``, ``lrn_q``
     - out
     - 1, 16, 16
     - ``dsp_clk``
     - corrected samples to the learner
   * - ``lrn_ready``
     - in
     - 1
     - ``dsp_clk``
     - learner accepts a sample
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset (HRESETn), active low, released on an ``hclk`` edge
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static / ``scan_clk``
     - test mode select and scan enable
   * - ``scan_pulses``
     - in
     - 4
     - static
     - capture pulse counts, [1:0] for ``dsp_clk``, [3:2] for ``orx_clk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - scan chains

In functional mode ``scan_mode``, ``scan_en``, ``scan_pulses`` and
``scan_in`` must be held at 0. ``scan_out`` is undefined in functional mode.

Number formats
--------------

All samples, tones, basis values and coefficients are complex, with a 16-bit
two's complement real part (I) and imaginary part (Q).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - ORx sample ``x``, tone, basis value, corrected sample ``y``
     - Q1.15
     - -1 to 1 - 2^-15
   * - equalizer coefficient ``c``
     - Q2.14
     - -2 to 2 - 2^-14
   * - tone amplitude ``AMP``
     - unsigned, gain ``AMP`` / 65536
     - 0 to 65535
   * - phase and frequency word
     - unsigned 32 bits, one turn is 2^32
     -
   * - accumulated sum, real and imaginary
     - 64-bit two's complement, wraps modulo 2^64
     -

``sat16(v)`` limits an integer to -32768 .. 32767. ``>>>`` is an arithmetic
shift right, so ``(v + 2^(k-1)) >>> k`` rounds half up. In the 32-bit word
that carries a complex value, I is in bits [15:0] and Q in bits [31:16].

Tone generator
--------------

Two numerically controlled oscillators (NCOs) run on ``orx_clk``. NCO ``k``
(0 or 1) has a phase word that advances by ``FREQk`` on every ``orx_clk``
edge and is loaded with ``PHASEk`` when a capture start is taken (see
Capture start). Tone sample ``n`` after a start is therefore computed from

``phase_k(n) = (PHASEk + n * FREQk) mod 2^32``

A quarter-wave table ``T[i]`` of 512 entries is shared by both NCOs:

``T[i] = floor(32767 * sin(pi/2 * (i + 0.5) / 512) + 0.5)``, for i = 0 .. 511.

For a phase word ``p`` with quadrant ``q = p[31:30]`` and index
``i = p[29:21]``, the sine is ``s = T[511 - i]`` if ``q[0]`` is 1, else
``T[i]``, negated if ``q[1]`` is 1. The cosine is the sine of
``p + 2^30``. Each NCO gives ``cos`` on I and ``sin`` on Q, so the tone turns
counter-clockwise for a small positive ``FREQk``.

The two tones are scaled and summed:

``tone_i = sat16((cos_0 * AMP0 + cos_1 * AMP1 + 2^15) >>> 16)``

and ``tone_q`` alike with the sines. ``tone_valid`` is 1 while ``TONE_EN`` is
set and the ORx domain is out of reset. While ``tone_valid`` is 0,
``tone_i`` and ``tone_q`` are 0.

If the start is taken at ``orx_clk`` edge ``k`` (the edge at which the marked
sample is written into the FIFO), tone sample ``n`` is on ``tone_i`` and
``tone_q`` from edge ``k + n + 5`` until edge ``k + n + 6``. Between starts
the NCOs run on freely. A change of ``FREQk``, ``AMP`` or ``TONE_EN`` takes
effect within three ``orx_clk`` cycles of the register write.

ORx input
---------

``rx_valid``, ``rx_i`` and ``rx_q`` are registered at the pins. A sample on
the pins at ``orx_clk`` edge ``p`` is written into the FIFO at edge ``p + 1``.
A sample with ``rx_valid`` high is accepted when ``RX_EN`` is set and written into the
sample FIFO (16 entries). If the FIFO is full, or its write side is held in
reset by a DSP reset, the sample is dropped and counted in
``RX_DROP_COUNT``, and the sticky bit ``ORX_IRQ.RX_DROP`` is set. Samples are
ignored, and not counted, while ``RX_EN`` is clear.

Equalizer
---------

Every sample that leaves the FIFO is corrected. Let ``x(n)`` be the n-th
sample read from the FIFO since the DSP domain left reset (samples before
that read as 0). The basis has ``2*TAPS`` functions, numbered ``j``:

- ``j < TAPS``: ``b_j(n) = x(n - j)``;
- ``j >= TAPS``: ``b_j(n) = b3(x(n - j + TAPS))``.

The third-order basis value of a sample ``x = (I, Q)`` is

- ``P = I*I + Q*Q`` (unsigned, at most 2^31),
- ``P16 = (P + 2^14) >> 15``,
- ``b3 = (sat16((I * P16 + 2^14) >>> 15), sat16((Q * P16 + 2^14) >>> 15))``.

With the active coefficients ``c_j = (cr_j, ci_j)``:

``acc_r = sum over j of (br_j * cr_j - bi_j * ci_j)``

``acc_i = sum over j of (br_j * ci_j + bi_j * cr_j)``

``y(n) = (sat16((acc_r + 2^13) >>> 14), sat16((acc_i + 2^13) >>> 14))``

After reset ``c_0`` = 1.0 (0x0000_4000) and every other coefficient is 0, so
the equalizer passes samples through unchanged.

The equalizer takes at most one sample every second ``dsp_clk`` cycle, a
capacity of 500 MSps against the ORx rate of 491.52 MSps, and never stalls.
Its latency is 13 ``dsp_clk`` cycles from the FIFO read register to the
output register (the limit is 15), fixed, so that the learner can align its
feedback. From the rx pins to ``lrn_valid`` the latency is one ``orx_clk``
cycle at the pins, the FIFO crossing, then the 13 cycles. In simulation at
the nominal clocks it is 18.0 to 20.0 ns at ``TAPS`` = 2 and 4.

Learner link
------------

``lrn_valid``, ``lrn_i`` and ``lrn_q`` come from the head of a 12-entry
output queue. A sample is taken on a ``dsp_clk`` edge at which ``lrn_valid``
and ``lrn_ready`` are both high. Once ``lrn_valid`` is high it stays high,
and ``lrn_i`` and ``lrn_q`` stay unchanged, until the sample is taken.
Samples leave in the order they were read from the FIFO.

A sample enters the equalizer's output path only if a queue slot can be
reserved for it when it is read from the FIFO. Otherwise its output is
discarded, ``EQ_DROP_COUNT`` is incremented and ``DSP_IRQ.EQ_DROP`` is set.
A discarded sample still enters the basis delay lines, so the samples after
it are corrected with the right memory taps. The learner can therefore stall
for any time without affecting capture or calibration.

The queue is sized from the latency limit. A slot is held from the sample's
FIFO read until the learner's ready is seen in a register, which is the
latency plus three cycles (the read, the head and the registered ready). At
one sample every two cycles the queue needs ``(15 + 3) / 2 + 1 = 10``
entries to run at full rate with the full latency budget. We use 12.

Capture start
-------------

A capture is prepared in the DSP domain and started in the ORx domain.

1. Firmware programs ``LOOP_DELAY``, the reference tone registers and the
   coefficients it wants, then writes ``CAP_CTRL.ARM``.
2. It polls ``CAP_STATUS`` until ``ARMED`` is 1. An arm written while a
   capture is armed or running, or while the accumulator is busy, is held
   pending (``ARM_PENDING``) and taken when both are idle.
3. It writes ``CAP_START`` in the ORx registers. The start is pending until
   the first ``orx_clk`` cycle in which a sample is accepted into the FIFO.
   That sample carries the start mark, and both NCOs are loaded with their
   ``PHASEk`` at the edge that writes it (edge ``k`` above).

From the mark on, the ORx side watches the next 4,095 cycles. A cycle in
which no sample is written into the FIFO (``rx_valid`` low, ``RX_EN`` clear
or the FIFO full) is a lost sample. The next sample written into the FIFO
then carries a loss flag. A new mark starts a new window, and a loss before
it is not flagged.

Capture
-------

The capture buffer holds 4,096 samples in 16 single-port banks of 256 words.
Sample ``s`` is stored in bank ``s[11:8]`` at row ``s[7:0]``.

When armed, the DSP side waits for a marked sample from the FIFO. The marked
sample is stored as sample 0 and the next 4,095 samples read from the FIFO
follow it. The capture then ends with ``CAP_STATUS.DONE`` set and
``DSP_IRQ.CAP_DONE`` set. If ``DSP_CTRL.ACC_EN`` is set, the accumulator
then processes the capture.

A capture ends early with ``CAP_STATUS.ERROR`` set, ``DSP_IRQ.CAP_ERROR``
set and the cause in ``CAP_STATUS.CAUSE`` when:

.. list-table::
   :header-rows: 1

   * - Cause
     - Event
   * - 1, lost sample
     - a sample with the loss flag, or a second marked sample, arrives while
       capturing
   * - 2, ORx reset
     - the ORx domain is reset while the capture is armed or running
   * - 3, abort
     - firmware writes ``CAP_CTRL.ABORT`` while the capture is armed or
       running. ABORT leaves an accumulation running.

A capture that ends with an error is never accumulated. Samples that it
wrote stay in the buffer, and the sample that carries a loss flag or a
second mark is not stored, so ``CAP_STATUS`` counts only the samples before the gap. A marked
sample that arrives while no capture is armed (an arm still pending, say)
is ignored. ``CAP_CTRL.ABORT`` also cancels a pending arm.

Accumulation
------------

The accumulator computes, for every sample ``n`` from ``D + TAPS - 1`` to
4,095 of the capture, where ``D`` is ``LOOP_DELAY``:

- the basis ``b_j(n)`` of the captured samples, with ``x(m)`` now the
  captured sample ``m`` (same definition as the equalizer);
- the reference ``d(n)``, which is tone sample ``n - D`` computed from
  ``REF_FREQk``, ``REF_PHASEk`` and ``REF_AMPk`` exactly as the tone
  generator does.

It adds to ``SUMS = BASIS * (BASIS + 1) / 2 + BASIS`` complex sums, where
``BASIS = 2 * TAPS`` (14 sums at ``TAPS`` = 2, 27 at 3):

- entry ``k`` for ``0 <= a <= b < BASIS``, numbered row by row
  (``k = a*BASIS - a*(a-1)/2 + (b - a)``), sums ``conj(b_a(n)) * b_b(n)``;
- entry ``BASIS*(BASIS+1)/2 + a`` sums ``conj(b_a(n)) * d(n)``.

For ``u = (ur, ui)`` and ``v = (vr, vi)``, ``conj(u) * v`` is
``(ur*vr + ui*vi, ur*vi - ui*vr)``. Each part is added to its 64-bit sum
modulo 2^64.

The sums live in two buffers, each a pair of 64-word memories (real and
imaginary). The accumulator works on the active buffer, and AHB reads the
inactive one. A buffer is fresh after reset, after a swap makes it active and
after a clear. The first capture accumulated into a fresh buffer writes its
first sample's products instead of adding them, and the buffer is no longer
fresh after it. ``ACC_COUNT`` counts the captures accumulated since the
active buffer was last fresh.

A capture takes about ``4096 * SUMS`` ``dsp_clk`` cycles to accumulate, since
the accumulator does one complex product a cycle: 0.11 ms at ``TAPS`` = 3,
0.06 ms at 2 and 0.18 ms at 4. If ``D + TAPS - 1 > 4095`` no sample is
processed, the accumulation completes at once, no sum changes and a fresh
buffer stays fresh. It still counts in ``ACC_COUNT``.

``ACC_CTRL.SWAP`` exchanges the active and inactive buffers and makes the new
active buffer fresh. ``ACC_CTRL.CLEAR`` makes the active buffer fresh. Both
are held pending while the accumulator is busy and take effect when it is
next idle, so a sum is never split between buffers. Pending requests of one
kind merge, so two SWAP writes in one accumulation swap once.

Clocks, modes and resets
------------------------

The three functional clocks are asynchronous to each other. The sample FIFO
(ORx to DSP) and the two register bridge legs (AHB to DSP, AHB to ORx) are
the only crossings. The test modes and the clock controllers are described
in the section Clock controller.

Each domain has its own reset. ``dsp_rst_n`` and ``orx_rst_n`` are
asynchronous at the pin and are synchronized in their own domain.
``ahb_hresetn`` is used directly by the AHB side. A crossing element (the
FIFO, each bridge leg) is cleared as a whole when either of its domains is
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it leaves
   * - ``dsp_rst_n``
     - 20 ns
     - equalizer pipeline and queue (``lrn_valid`` low), DSP registers to
       their reset values, coefficients to pass-through, capture and
       accumulator state (both buffers fresh, buffer 0 active), the FIFO,
       the DSP bridge leg
     - memory contents, the ORx and AHB domains
   * - ``orx_rst_n``
     - 20 ns
     - NCOs, tone outputs (``tone_valid`` low), ORx registers, a pending
       start, the FIFO, the ORx bridge leg. An armed or running capture ends
       with cause 2.
     - the DSP and AHB domains
   * - ``ahb_hresetn``
     - 3 ``hclk`` cycles
     - the AHB slave, ``SCRATCH``, both bridge legs, ``irq``
     - the DSP and ORx registers

A reset reaches the far side of each element it shares through a two-flop
synchronizer. For a bridge leg that far side is in the ``hclk`` domain, and
its timing is as follows, with ``hclk`` edges counted from the fall or rise
of ``dsp_rst_n`` or ``orx_rst_n``:

- The leg goes into reset at edge 2, or at edge 3 when edge 1 comes so close
  to the fall that its flop settles at the old level. From then on
  ``HW_STATUS`` shows the leg in reset and a new access to it gets ERROR.
- At the next edge the leg clears its AHB side and ends a waiting access
  with ERROR.
- An access that the leg has answered by the edge at which it goes into
  reset still ends with OKAY. The leg registers the answer and the slave
  then registers ``ahb_hreadyout``, so the data phase ends two edges after
  the answer. The last OKAY therefore ends by edge 4 (edge 5 with a late
  synchronizer), and an access in progress at the fall that ends later ends
  with ERROR.
- The leg leaves reset at edge 2 or 3 after the pin rises.

The minimum lengths cover these far copies. The pin is held low until the
leg has gone into reset and cleared, which takes three edges and one more,
so ``dsp_rst_n`` and ``orx_rst_n`` need 4 ``hclk`` cycles (16 ns) for their
bridge legs and we ask for 20 ns. The copies in the ``dsp_clk`` and
``orx_clk`` domains are faster.

While the logic behind a port is in reset, the port accepts nothing. The rx
port drops and counts samples, ``lrn_valid`` stays low and ``tone_valid``
stays low. An AHB access to a bridge leg whose far side is in reset, or whose
far side is reset while the access waits, ends with an ERROR response. An AHB
access in the first ``hclk`` cycle after ``ahb_hresetn`` rises is served.
Note that a bridge leg leaves reset a few ``hclk`` cycles after ``dsp_rst_n``
or ``orx_rst_n`` rises, as given above, and accesses before then get ERROR.
``HW_STATUS`` shows when each leg is ready.

AHB-Lite slave
--------------

The slave decodes a 64 KiB window (``ahb_haddr[15:0]``). A transfer starts in
an address phase with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` all
high. Every beat is taken as a single transfer, so bursts work as sequences
of singles. Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses
are supported.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Data phase
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - zero wait states, OKAY
   * - local register (0x0000 to 0x00FF)
     - zero wait states, OKAY
   * - bridged register or memory
     - wait states until the far side answers, then OKAY; the register is
       written in its domain when the leg answers, before the OKAY
   * - ``ahb_hsize`` not 2, ``ahb_haddr[1:0]`` not 0, unmapped address,
       write to a read-only window, or the far side in reset
     - ERROR: one cycle with ``ahb_hresp`` high and ``ahb_hreadyout`` low,
       then one with both high

Registers read as 0 in unused bits and ignore writes to them. A write to a
read-only register is ignored with OKAY, except in the accumulation window.
``ahb_hrdata`` is 0 except in the last cycle of an OKAY read. Accesses are
served one at a time in order, so a read after a write to the same address
returns the written value.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Range
     - Content
     - Path
   * - 0x0000 to 0x00FF
     - local registers
     - AHB side, no wait states
   * - 0x0100 to 0x01FF
     - ORx registers
     - ORx bridge leg
   * - 0x0200 to 0x03FF
     - DSP registers and coefficients
     - DSP bridge leg
   * - 0x4000 to 0x7FFF
     - capture buffer, sample ``s`` at ``0x4000 + 4*s``, read and write
     - DSP bridge leg
   * - 0x8000 to 0x83FF
     - inactive accumulation buffer, entries 0 to 63, read only
     - DSP bridge leg

Addresses not listed in the tables below get ERROR. In the accumulation
window entry ``k`` (0 to 63) sits at ``0x8000 + 16*k``: real [31:0] at +0,
real [63:32] at +4, imaginary [31:0] at +8 and imaginary [63:32] at +12.
Entries from ``SUMS`` to 63 are never written by the accumulator, so they
read back whatever their memory words hold.

Nothing from 0x8400 to 0xBFFF is mapped, so addresses beyond entry 63 never
alias an entry. A read or a write there ends with ERROR, as does every write
from 0x8000 to 0x83FF. None of these accesses reaches the DSP bridge leg,
and entries 0 to 63 keep their contents.

Local registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F52_58nn
     - [7:0] ``TAPS``, [31:8] 0x4F5258
   * - 0x0004
     - ``HW_STATUS``
     - RO
     - 0x0000_0003 while both legs are in reset
     - [0] DSP leg in reset, [1] ORx leg in reset, [2] DSP interrupt level,
       [3] ORx interrupt level
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     - [31:0]

``irq`` is bit 2 OR bit 3 of ``HW_STATUS``, registered in the AHB domain.

ORx registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100
     - ``ORX_CTRL``
     - RW
     - 0
     - [0] ``TONE_EN``, [1] ``RX_EN``
   * - 0x0104
     - ``CAP_START``
     - WO, reads 0
     -
     - [0] write 1 to start (see Capture start)
   * - 0x0108
     - ``FREQ0``
     - RW
     - 0
     - NCO 0 frequency word
   * - 0x010C
     - ``PHASE0``
     - RW
     - 0
     - NCO 0 start phase
   * - 0x0110
     - ``FREQ1``
     - RW
     - 0
     - NCO 1 frequency word
   * - 0x0114
     - ``PHASE1``
     - RW
     - 0
     - NCO 1 start phase
   * - 0x0118
     - ``AMP``
     - RW
     - 0
     - [15:0] ``AMP0``, [31:16] ``AMP1``
   * - 0x011C
     - ``ORX_STATUS``
     - RO
     - 0
     - [0] start pending, [1] capture window running
   * - 0x0120
     - ``RX_DROP_COUNT``
     - RO, write clears
     - 0
     - [31:0] dropped samples, wraps
   * - 0x0124
     - ``ORX_IRQ``
     - RW1C
     - 0
     - [0] ``RX_DROP``
   * - 0x0128
     - ``ORX_IRQ_EN``
     - RW
     - 0
     - [0] enables ``RX_DROP``

DSP registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0200
     - ``DSP_CTRL``
     - RW
     - 0
     - [0] ``ACC_EN``: accumulate every capture that ends without error;
       read when a capture ends; clearing it does not stop an accumulation
   * - 0x0204
     - ``CAP_CTRL``
     - WO, reads 0
     -
     - [0] ``ARM``, [1] ``ABORT``
   * - 0x0208
     - ``CAP_STATUS``
     - RO
     - 0
     - [0] ``ARM_PENDING``, [1] ``ARMED``, [2] ``CAPTURING``,
       [3] ``ACCUMULATING``, [4] ``DONE``, [5] ``ERROR``, [7:6] ``CAUSE``,
       [20:8] samples written by the current or last capture
   * - 0x020C
     - ``LOOP_DELAY``
     - RW
     - 0
     - [11:0] ``D``
   * - 0x0210
     - ``REF_FREQ0``
     - RW
     - 0
     - reference NCO 0 frequency word
   * - 0x0214
     - ``REF_PHASE0``
     - RW
     - 0
     - reference NCO 0 start phase
   * - 0x0218
     - ``REF_FREQ1``
     - RW
     - 0
     - reference NCO 1 frequency word
   * - 0x021C
     - ``REF_PHASE1``
     - RW
     - 0
     - reference NCO 1 start phase
   * - 0x0220
     - ``REF_AMP``
     - RW
     - 0
     - [15:0] ``REF_AMP0``, [31:16] ``REF_AMP1``
   * - 0x0224
     - ``ACC_CTRL``
     - W, reads status
     - 0x0000_0004
     - write: [0] ``SWAP``, [1] ``CLEAR``; read: [0] active buffer,
       [1] swap or clear pending, [2] active buffer fresh
   * - 0x0228
     - ``ACC_COUNT``
     - RO
     - 0
     - [15:0] captures accumulated since the active buffer was fresh
   * - 0x022C
     - ``COEF_COMMIT``
     - W, reads status
     - 0
     - write: [0] commit the shadow coefficients; read: [0] commit pending
   * - 0x0230
     - ``EQ_DROP_COUNT``
     - RO, write clears
     - 0
     - [31:0] discarded equalizer outputs, wraps
   * - 0x0234
     - ``DSP_IRQ``
     - RW1C
     - 0
     - [0] ``EQ_DROP``, [1] ``CAP_DONE``, [2] ``CAP_ERROR``, [3] ``ACC_DONE``
   * - 0x0238
     - ``DSP_IRQ_EN``
     - RW
     - 0
     - enables for the bits of ``DSP_IRQ``
   * - 0x0240 + 4j
     - ``COEF_SHADOW[j]``
     - RW
     - ``j`` = 0: 0x0000_4000, else 0
     - coefficient ``c_j``, [15:0] real, [31:16] imaginary, ``j`` below
       ``2*TAPS``
   * - 0x0280 + 4j
     - ``COEF_ACTIVE[j]``
     - RO
     - as ``COEF_SHADOW``
     - the coefficient in use

Interrupt bits are set by their event and cleared by writing 1. The DSP
interrupt level is ``|(DSP_IRQ & DSP_IRQ_EN)`` and the ORx level
``|(ORX_IRQ & ORX_IRQ_EN)``. ``ARMED`` falls when the marked sample is
stored, as ``CAPTURING`` rises. ``DONE``, ``ERROR`` and ``CAUSE`` describe
the last capture that ended and are cleared when the next arm is taken, as
``ARMED`` rises. For a capture that is accumulated, ``ACCUMULATING`` is set
from the cycle in which ``DONE`` is set until the accumulation ends.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - capture write and AHB access to the capture buffer
     - Capture writes use the even cycle of each two-cycle slot and reads
       the odd one, so they never collide. AHB reads during a capture return
       the sample as last written. The order of an AHB write and a capture
       write to the same sample is free.
   * - accumulator and AHB read of the capture buffer
     - The accumulator reads first. An AHB access waits at most one slot.
   * - AHB and the accumulation buffers
     - AHB reads only the inactive buffer, which the accumulator never
       touches, so reads are never delayed by the accumulator.
   * - arm while a capture is armed, running or accumulated
     - held pending (see Capture start), never overwriting a buffer that the
       accumulator still reads
   * - swap or clear while accumulating
     - held pending until the accumulator is idle
   * - coefficient commit
     - The shadow set is copied into the active set between two samples.
       Every output sample is computed with one coefficient set. Outputs
       switch from the old set to the new one at one sample boundary, within
       8 samples read from the FIFO after the commit write completes on AHB;
       outputs already computed keep the old set. The copy needs a
       sample to pass, so with no ORx traffic the commit stays pending.
   * - shadow write while a commit is pending
     - The commit copies the shadow as it is when the copy happens.
   * - ``CAP_START`` while a start is pending
     - no effect
   * - write to ``LOOP_DELAY``, a ``REF_`` register or the capture buffer
       while ``ACCUMULATING`` is 1
     - the sums of that accumulation are undefined

.. include:: clock_controller.rst
