Clock controller
================

Each fast clock has an on-chip clock controller (``occ``) at its root:
``u_occ_dsp`` on ``dsp_clk`` (1.0 GHz) and ``u_occ_orx`` on ``orx_clk``
(491.52 MHz). The controller passes the functional clock in ``func``, the
tester's ``scan_clk`` (100 MHz) in ``shift``, and in ``capture`` it gives a
burst of 0, 1 or 2 functional pulses after ``scan_en`` falls. The AHB domain
needs no burst, because it captures on ``scan_clk``, so its root has a plain
glitch-free selector (``u_hclk_mux``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``fast_clk``
     - in
     - 1
     - functional clock, free-running in every mode
   * - ``scan_clk``
     - in
     - 1
     - tester clock
   * - ``scan_mode``
     - in
     - 1
     - 0 for ``func``, 1 for the test modes
   * - ``scan_en``
     - in
     - 1
     - 1 for ``shift``, 0 for ``capture`` (ignored in ``func``)
   * - ``scan_pulses``
     - in
     - 2
     - burst length: 0, 1 or 2 pulses, and 3 gives 2
   * - ``clk_out``
     - out
     - 1
     - root of the domain's clock tree

``hclk_mux`` has the ports ``hclk``, ``scan_clk``, ``scan_mode`` and
``clk_out``. It passes ``hclk`` while ``scan_mode`` is 0 and ``scan_clk``
while it is 1.

Structure
---------

The controller has two branches, each gated by its own latch-based clock
gate (the kit's ICG cell), and ORs them into ``clk_out``. The latch of a gate
is open only while its clock is low, so a new enable takes effect at the next
rising edge and a branch can only ever pass whole pulses. The fast branch
enable comes from flops on the raw ``fast_clk``, and the scan branch enable is
``scan_mode`` and ``scan_en`` straight from the pins. The pins need no
synchronizer on that side, because the tester changes them only while
``scan_clk`` is low.

On the fast side a two-flop synchronizer brings ``scan_mode`` and ``scan_en``
into the domain, and a three-bit step counter runs the burst. The counter is
parked at its last step while ``scan_mode`` is 0, goes to step 0 (armed)
while ``scan_en`` is 1, and counts one step a cycle from the fall of
``scan_en`` until it reaches the last step again. The fast gate is enabled
while ``scan_mode`` is 0, in step 2 for a burst of one or two pulses and in
step 3 for a burst of two.

Synthesized with Yosys on LVT cells, ``occ`` takes 24 cells (7 flops, 2 clock
gates and 15 gates) and ``hclk_mux`` 6 cells (2 flops, 2 clock gates, an
inverter and an OR). In ``func`` the clock passes one clock gate and one OR2,
about 40 ps at SS with a 2 fF load by OpenSTA on that netlist, inside the
50 ps planned for the controller. This figure has no layout behind it.

The controller's flops run on the raw fast clock in every mode and are left
out of the scan chains. Their clock gates have the test enable tied to 0,
since nothing in the controller needs to shift.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``occ`` output
     - ``hclk_mux`` output
   * - ``func``
     - 0
     - any
     - ``fast_clk``
     - ``hclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - a burst of ``fast_clk`` pulses, then nothing
     - ``scan_clk``

In the tables below T is the period of the clock being switched: 1.0 ns for
``dsp_clk``, 2.0345 ns for ``orx_clk`` and 4.0 ns for ``hclk``. We count
rising edges of that clock after the pin change, so edge 1 is at most T after
it. A first synchronizer stage that goes metastable may settle to the old
value, and the change is then taken one edge later. Every figure below
allows for that extra edge.

The capture burst
~~~~~~~~~~~~~~~~~

The fall of ``scan_en`` is the trigger. It reaches the second synchronizer
stage on edge 2, the counter leaves step 0 on edge 3 and reaches step 2 on
edge 4, so the first pulse of the burst is edge 5 and the second is edge 6.
Edge 7 is blocked and the gate stays closed until ``scan_en`` rises again.
The pulses are consecutive cycles of ``fast_clk``, so the domain captures at
its functional period. For example, with ``scan_pulses`` at 2 and ``dsp_clk``
edge 1 at 0.3 ns after the fall, the burst pulses rise at 4.3 ns and 5.3 ns.

Edge 5 comes at least 4T after the fall of ``scan_en``, which is the time the
``scan_en`` pin has to settle at every scan flop of the domain before the
first capture pulse (4.0 ns on ``dsp_clk``, 8.1 ns on ``orx_clk``).

A burst needs a fall of ``scan_en`` after ``scan_mode`` has risen, because
only ``shift`` arms the counter. A direct switch from ``func`` to ``capture``
(``scan_mode`` rising while ``scan_en`` is 0) closes the fast branch and
gives no burst. A test therefore always enters through ``shift``.

Break-before-make
~~~~~~~~~~~~~~~~~

A mode change closes one branch before the other opens. The scan branch
follows the pins at once, but ``scan_clk`` is held low around every change,
so it passes nothing until the tester raises ``scan_clk`` again. The fast
branch follows after the synchronizer. When ``scan_mode`` rises, the last
fast pulse is the one on edge 2, which ends by 3.5T. When ``scan_mode``
falls, the first fast pulse is edge 3, no sooner than 2T and no later than
4T. The tester's hold-off of ``scan_clk`` covers both with margin, so the two
branches never pass pulses at the same time and no change of ``scan_mode`` or
``scan_en`` can shorten or merge a pulse. ``hclk_mux`` works the same way
with ``scan_mode`` alone.

Start-up without reset
~~~~~~~~~~~~~~~~~~~~~~

The controllers have no reset pin and need none. Their state follows from
``scan_mode`` and ``scan_en`` within three fast cycles. In ``func`` the
synchronizer settles on edge 2 and the counter is parked on edge 3, and in
``shift`` the counter is armed on edge 3. The first two or three pulses of a
functional clock after power-up may be missing, but every pulse that passes
is whole, so the domain resets must be held through that time. A counter
that powers up in a test mode is cleared by the first ``shift``.

Tester protocol
---------------

The tester must follow these rules around every mode change. Both
controllers and the AHB selector rely on them, and the controller testbench
applies them at their minimum values.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - ``scan_mode`` and ``scan_en`` change only while ``scan_clk`` is low,
       and no sooner than this after its last rising edge
     - 6 ns
   * - After any change of ``scan_mode`` or ``scan_en``, ``scan_clk`` stays
       low and neither pin changes again for (the hold-off)
     - 30 ns
   * - After ``scan_en`` falls, ``scan_clk`` stays low for (the burst window)
     - 30 ns
   * - ``scan_pulses`` is stable from 30 ns before the fall of ``scan_en``
       until the burst window ends
     -

``scan_mode`` and ``scan_en`` may change together, for example both rising
from ``func`` to ``shift`` or both falling back. After ``scan_mode`` falls,
the functional clocks reach their trees within the hold-off, so functional
work starts after it. The block's state is undefined after a test mode, so
every domain is reset before functional work. ``scan_clk`` pulses in ``capture`` after the burst
window capture the AHB domain and are blocked by both controllers.

The values come from the worst cases below, with the late synchronizer edge
included.

.. list-table::
   :header-rows: 1

   * - Event after the pin change
     - Edges
     - ``dsp_clk``
     - ``orx_clk``
     - ``hclk``
   * - fast branch closed (``scan_mode`` rises)
     - 3.5T
     - 3.5 ns
     - 7.1 ns
     - 14.0 ns
   * - fast branch running (``scan_mode`` falls)
     - 4T
     - 4.0 ns
     - 8.1 ns
     - 16.0 ns
   * - burst finished (``scan_en`` falls)
     - 7.5T
     - 7.5 ns
     - 15.3 ns
     -
   * - counter armed (``scan_en`` rises)
     - 4T
     - 4.0 ns
     - 8.1 ns
     -

The 30 ns hold-off is nearly twice the longest of these (16.0 ns for
``hclk``), and the 30 ns burst window is nearly twice the ``orx_clk`` burst
(15.3 ns). The margin covers the clock gate and tree delays, which are below
0.4 ns. The
6 ns after a ``scan_clk`` rise puts every change 1 ns into the low phase,
past the ``scan_clk`` insertion delay (about 0.35 ns), so the last shift edge
still sees the old ``scan_en`` at every flop and the scan gate's latch is
already open.

Synchronizer and reset wrappers
-------------------------------

``sync_2ff`` is two plain flops per bit with no reset, named ``stage1_q`` and
``stage2_q``, so that the first stage feeds only the second. ``reset_sync``
makes a domain's active-high synchronous reset from its active-low pin.
Outside the test modes it samples the pin with ``sync_2ff``, so a reset is asserted within
two or three clock edges and released two edges after the pin rises. In the
test modes it is bypassed and the pin drives the domain reset directly, so
the tester controls it.

Verification
------------

The controller testbench runs both ``occ`` copies and ``hclk_mux`` with the
real clock periods through every switch: ``func`` to ``shift``, ``shift`` to
``capture``, ``capture`` to ``shift``, ``capture`` to ``func``, ``func`` to
``capture`` (no burst) and ``shift`` to ``func``. Each pass uses one value of
``scan_pulses`` on ``dsp_clk`` (0 to 3) and the opposite on ``orx_clk``, and
the pin changes are placed at 24 phases of each functional clock in turn,
288 passes in all. It uses only the controllers' ports, so the same
testbench runs on a synthesized netlist with the kit's cell models.

Every pulse on ``clk_out`` must be a whole pulse of ``fast_clk`` or
``scan_clk`` (both edges coincide with that clock's) with a low phase of at
least half the fast period. In steady ``func`` and ``shift`` every pulse of
the selected clock must pass and nothing else. A closing fast branch must
stop at its first gap, an opening one must not gap after its first pulse,
and in ``capture`` the burst must have exactly the programmed count, one
fast period apart, inside the burst window, with nothing after it. Each
stretch between two checkpoints of a pass is one case.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator
     - Result
   * - RTL
     - Icarus 13, Verilator 5.046
     - 12,099 passed, 0 failed
   * - Yosys netlist of ``occ`` and ``hclk_mux``
     - Icarus 13, Verilator 5.046
     - 12,099 passed, 0 failed
   * - RTL, burst of one gets a second pulse
     - Icarus 13, Verilator 5.046
     - 288 failed, caught
   * - RTL, fast gate as a plain AND
     - Icarus 13, Verilator 5.046
     - 2,016 failed, caught
   * - RTL, fast branch left open in ``shift``
     - Icarus 13, Verilator 5.046
     - 4,326 failed, caught

The simulations have no cell delays and no metastability. The late
synchronizer edge is covered by the derivation above, not by simulation, and
the protocol margins against real clock tree delays have yet to be checked
on the routed design.
