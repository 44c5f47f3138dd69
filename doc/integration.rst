Integration notes
=================

The SoC carries two copies of ``orx_cal``, one for each observation
receiver. Each copy is a hard block with an L-shaped outline. Its ORx front
end sits in the notch at the northeast corner, its learner sits against the
south edge, and the AHB fabric and the tester reach it on the west edge. The
two copies are the same layout with the same views, and nothing passes
between them, so everything below holds for either one.

The figures here come from run 03, the first full pass of the frozen RTL to
GDS. Run 03 is not signed off (see Open items), and its figures will be
replaced by those of the closing run.

Outline and pins
----------------

The die is the L itself, drawn as a polygon. Its bounding box is 223.56 x
171.72 um and the notch takes 77.76 x 69.12 um out of the northeast corner,
so the block covers 33,015 um\ :sup:`2`. The notch lies outside the die, with
no rows, wires or grid in it, and is left whole for the ORx front end. The
block routes its signals on M1 to M7 and its power grid on M1 to M9, so the
top should route around the L rather than over it. Coordinates below are in
um from the southwest corner of the bounding box.

::

          0                                  145.80               223.56
   171.72 +-----------------------------------+
          |                                   |  notch, left for the
          |                                   |  ORx front end
          |                                   |
          |                                   | tones (M4)
          |                                   |   rx, orx_clk, orx_rst_n (M5)
   102.60 |                                   +----------------------+
   AHB,   |                                                          |
   hclk,  |                                                          |
   irq    |                                                          |
   scan   |                                                          |
        0 +----------------------------------------------------------+
                      lrn_*, dsp_clk, dsp_rst_n (M5)

.. list-table:: Pin groups in run 03's layout
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Ports, in order
     - Span
   * - Notch, south side (y = 102.60, facing the notch)
     - M5, 0.48 um
     - ``orx_clk``, ``orx_rst_n``, ``rx_valid``, ``rx_i``, ``rx_q``
     - x = 146.9 to 163.2
   * - Notch, west side (x = 145.80, facing the notch)
     - M4, 0.672 um
     - ``tone_valid``, ``tone_i``, ``tone_q``
     - y = 103.7 to 125.2
   * - South (y = 0)
     - M5, 0.96 um
     - ``lrn_i``, ``lrn_valid``, ``dsp_clk``, ``dsp_rst_n``, ``lrn_ready``,
       ``lrn_q``
     - x = 94.5 to 128.1, ``dsp_clk`` at 110.8
   * - West (x = 0), test
     - M4, 0.96 um
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_pulses``,
       ``scan_in``, ``scan_out``
     - y = 4.3 to 25.5
   * - West (x = 0), AHB
     - M4, 0.96 um
     - ``ahb_hresetn`` first, the AHB bus with ``hclk`` in it, ``irq`` last
     - y = 26.4 to 114.7, ``hclk`` at 50.4

The rx and tone pins start at the notch's inner corner (145.80, 102.60), so
the front end reaches both groups from inside the notch. The figures in
these notes are for the block placed as drawn (R0). A mirrored copy keeps
each layer's direction and could serve the second instance, but no run has
checked one.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
     - Setup / hold uncertainty inside
   * - ``dsp_clk``
     - 1.0 GHz
     - DSP PLL
     - south edge
     - 30 / 8 ps
   * - ``orx_clk``
     - 491.52 MHz
     - converter clock of the instance's ORx
     - notch, south side
     - 60 / 8 ps
   * - ``hclk``
     - 250 MHz
     - AHB fabric
     - west edge
     - 120 / 8 ps
   * - ``scan_clk``
     - 100 MHz
     - tester
     - west edge
     - 300 / 8 ps

The three functional clocks need no phase relation, since the sample FIFO
and the two register bridge legs are the only crossings and each is bounded
inside the block. The uncertainty above is what the block was closed with,
so it must cover the jitter of each source. In ``func`` the tester's clock
must be held low. ``dsp_clk`` and ``orx_clk`` must also run in both test
modes, because the clock controllers count their edges to arm and issue the
capture burst, and ``hclk`` must run across each change of ``scan_mode``.

Each fast clock enters through its clock controller (``u_occ_dsp``,
``u_occ_orx``) right at its pin, and ``hclk`` and ``scan_clk`` through the
AHB selector (``u_hclk_mux``) on the west edge. In ``shift`` all three roots
pass ``scan_clk``, so the whole block runs on the tester's clock.

The port budgets count from the mean clock arrival at the block's registers,
so that mean is the balancing target for the top. The top should bring the
clock to its interface registers at the block's port arrival plus the
latency below. Any difference between the two comes out of the port budget,
as setup on one side and hold on the other.

.. list-table:: Mean clock arrival at the registers, run 03 (sign-off's clocks check, midway between early and late arrival), ps
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - ``dsp_clk``
     - ``func``, ``capture``
     - 287.2
     - 213.4
     - 171.5
   * - ``orx_clk``
     - ``func``, ``capture``
     - 261.4
     - 193.2
     - 154.7
   * - ``hclk``
     - ``func``
     - 192.0
     - 142.6
     - 114.9
   * - ``scan_clk``
     - ``shift``
     - 401.9
     - 303.5
     - 247.7
   * - ``scan_clk`` (AHB side)
     - ``capture``
     - 407.7
     - 306.1
     - 248.0

In ``capture`` the fast clocks arrive within 0.2 ps of their ``func``
figures. The registers on port paths stay close to the mean. In run 03 at SS
the farthest was 13.1 ps from it on ``dsp_clk`` (46 port registers),
17.4 ps on ``orx_clk`` (66), 13.4 ps on ``hclk`` (161) and 41.9 ps on
``scan_clk`` in ``shift`` (293), against sign-off's bar of 5% of the period.

.. list-table:: Earliest and latest sink, with the skew between them, run 03 (own clock checks on the final database with its SPEF, late arrival without derates), ps
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - SS
     - TT
     - FF
   * - ``dsp_clk``
     - ``func``, ``capture``
     - 4,745
     - 272.3 to 339.1 (66.8)
     - 204.1 to 263.8 (59.8)
     - 162.8 to 219.6 (56.8)
   * - ``orx_clk``
     - ``func``, ``capture``
     - 1,276
     - 257.5 to 300.5 (43.0)
     - 189.2 to 221.4 (32.2)
     - 150.6 to 177.9 (27.3)
   * - ``hclk``
     - ``func``
     - 212
     - 189.9 to 227.6 (37.6)
     - 138.8 to 164.4 (25.6)
     - 110.4 to 132.6 (22.2)
   * - ``scan_clk``
     - ``shift``
     - 6,233
     - 379.5 to 478.8 (99.3)
     - 289.0 to 358.8 (69.9)
     - 235.0 to 291.8 (56.8)
   * - ``scan_clk`` (AHB side)
     - ``capture``
     - 212
     - 405.1 to 464.7 (59.5)
     - 302.2 to 338.6 (36.4)
     - 243.5 to 270.2 (26.7)

The limits are 350 ps of insertion on the fast clocks at SS and 80 ps of
skew in each domain and mode. Run 03 misses the skew limit only in
``shift`` at SS (see Open items). The latest ``dsp_clk`` sink at each
corner, and the earliest at SS, are capture macro clock pins, which rest on
the SRAM models below. Clock slew at the registers was at most 54.7 ps at TT
in run 03.

Besides the trees, each clock pin drives the flops of its clock root
directly: seven on ``dsp_clk``, seven on ``orx_clk`` and two on ``hclk``, 6
to 12 ps from the pin at SS in run 03. These flops run on the raw clock in
all modes and are not in the scan chains. A buffer is still to go between
each pin and these flops, which will change the load that the top's clock
driver sees.

Resets
------

Each domain has an active-low reset of its own, and each one can be used
alone. All registers reset synchronously, because the kit's scan flops have
no asynchronous reset, so the clocks of a domain must run while its reset is
low. The minimum lengths also cover the copies that each reset sends
through a two-flop synchronizer into the far side of the crossings it
shares, so the far clocks must run too.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the pin
     - Minimum low time
     - Clears
     - Leaves
   * - ``dsp_rst_n``
     - asynchronous
     - 20 ns
     - equalizer pipeline and output queue (``lrn_valid`` low), DSP
       registers, coefficients to pass-through, capture and accumulator
       state, the sample FIFO, the DSP bridge leg
     - memory contents, the ORx and AHB domains
   * - ``orx_rst_n``
     - asynchronous
     - 20 ns
     - NCOs and tone outputs (``tone_valid`` low), ORx registers, a pending
       start, the sample FIFO, the ORx bridge leg, and an armed or running
       capture, which ends with an error
     - the DSP and AHB domains
   * - ``ahb_hresetn``
     - HRESETn, released on an ``hclk`` edge
     - 3 ``hclk`` cycles
     - the AHB slave, ``SCRATCH``, both bridge legs, ``irq``
     - the DSP and ORx registers

``dsp_rst_n`` and ``orx_rst_n`` can come from any source. Inside, each is
synchronized in each domain that uses it, so it takes effect within two or
three clock edges and is released two edges after the pin rises.
``ahb_hresetn`` drives the AHB side directly and is timed like the other AHB
inputs, so an access in the first ``hclk`` cycle after it rises is served.
After ``dsp_rst_n`` or ``orx_rst_n`` rises, its bridge leg leaves reset about
three ``hclk`` cycles later, and an access to it before then ends with an
ERROR response. Firmware can poll bits 0 and 1 of ``HW_STATUS`` to see when
each leg is ready.

The clock controllers have no reset and may drop the first two or three
pulses of each functional clock after power-up. Each reset must therefore
stay low for its minimum length after its clocks have started. In the test
modes the synchronizers are bypassed and the pins drive the domain resets
directly, and the tester holds all three high through ``shift`` and
``capture``. The full behaviour at the ports is given in the Interface
specification, section Clocks, modes and resets.

Port budgets
------------

Every output leaves from a register, and the rx inputs and ``lrn_ready`` are
captured next to their pins. The budgets below are the time outside the
block, counted from the mean clock arrival at its registers. A minimum of 0
means that an input may change no earlier than that clock edge, and that an
output changes no earlier than it either, so the top's path from the pin
must cover the hold time of its capture register. Each input, clock pins
included, is timed with a BUFx4 (LVT) driver, and each output with the load
in the table.

.. list-table:: Budgets outside the block, as the mode constraints set them
   :header-rows: 1

   * - Ports
     - ``func`` and ``capture``
     - ``shift``
     - Load
   * - ``rx_valid``, ``rx_i``, ``rx_q`` in
     - 915 ps on ``orx_clk``
     - 2.0 ns on ``scan_clk``
     -
   * - ``tone_valid``, ``tone_i``, ``tone_q`` out
     - 815 ps on ``orx_clk``
     - 2.0 ns on ``scan_clk``
     - 4 fF
   * - ``lrn_ready`` in, ``lrn_valid``, ``lrn_i``, ``lrn_q`` out
     - 350 ps on ``dsp_clk``
     - 2.0 ns on ``scan_clk``
     - 4 fF
   * - AHB inputs, ``ahb_hresetn`` included
     - 2.2 ns on ``hclk`` (``scan_clk`` in ``capture``)
     - 2.2 ns on ``scan_clk``
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq`` out
     - 2.2 ns on ``hclk`` (``scan_clk`` in ``capture``)
     - 2.2 ns on ``scan_clk``
     - 10 fF
   * - ``scan_in`` in, ``scan_out`` out
     - static, bounded to 4 ns
     - 2.0 ns on ``scan_clk``
     - 4 fF
   * - ``scan_pulses`` in
     - static, bounded to 4 ns
     - static, bounded to 4 ns
     -
   * - ``dsp_rst_n``, ``orx_rst_n`` in
     - asynchronous, bounded inside to 1.0 ns and 2.0345 ns from the pin
     - the same
     -

``scan_mode`` and ``scan_en`` are constant in each mode and are changed only
under the tester protocol below. ``ahb_hresetn`` also reaches the DSP and
ORx reset synchronizers, with bounds of 3.2 ns and 4.2345 ns from the pin.
``irq`` is a level, active high, from a register on the AHB side. What each
budget leaves inside the block is derived in the Calibrator specification,
section Port budgets.

In run 03 the outputs kept at least 465 ps of setup slack (``lrn_valid`` at
SS) and 29 ps of hold slack (``lrn_q[8]`` at FF) in all three modes. On the
inputs, ``ahb_haddr`` missed hold by 5 ps in ``capture`` (see Open items).

Test modes
----------

Two static pins pick the mode, and the tester's protocol governs each
change between them.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - DSP and ORx domains
     - AHB domain
   * - ``func``
     - 0
     - 0
     - ``dsp_clk``, ``orx_clk``
     - ``hclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - a burst of 0, 1 or 2 functional pulses
     - ``scan_clk``

In ``func`` the top must hold ``scan_mode``, ``scan_en``, ``scan_pulses``
and ``scan_in`` at 0, and ``scan_out`` is undefined. ``scan_pulses[1:0]``
sets the ``dsp_clk`` burst and ``scan_pulses[3:2]`` the ``orx_clk`` burst,
where 3 gives two pulses like 2. Note that the RTL leaves ``scan_in``
unread and ties ``scan_out`` low. The chains exist only in the netlist,
where the flow inserts them after placement.

The block has full scan in eight chains, stitched by location in bands from
south (chain 0) to north (chain 7). A DLLx1 lockup latch, clocked by the
root that the chain leaves, sits wherever a chain passes from one clock
root to another. The flops are SDFH, which have only an inverted output, so
the data is inverted at each flop of a chain.

.. list-table:: Scan chains of run 03 (6,207 flops and 6 lockup latches)
   :header-rows: 1

   * - Chain
     - Flops
     - Domains, in shift order
     - Lockup latches
   * - 0, 1, 2
     - 776 each
     - DSP
     - none
   * - 3
     - 776
     - AHB, DSP
     - ``scan_lockup_3_0``
   * - 4
     - 775
     - AHB, DSP
     - ``scan_lockup_4_1``
   * - 5
     - 776
     - AHB, ORx, DSP
     - ``scan_lockup_5_2``, ``scan_lockup_5_3``
   * - 6
     - 776
     - ORx, DSP
     - ``scan_lockup_6_4``
   * - 7
     - 776
     - ORx, DSP
     - ``scan_lockup_7_5``

A test always enters through ``shift``, because only ``shift`` arms the
controllers for a burst. A pattern then runs like this:

#. With ``scan_clk`` low, ``scan_mode`` and ``scan_en`` rise together. The
   tester keeps ``scan_clk`` low for the 30 ns hold-off.
#. The chains shift for 776 ``scan_clk`` cycles, 7.76 us at 100 MHz.
#. ``scan_pulses`` is set at least 30 ns before ``scan_en`` falls and held
   until the burst window ends.
#. ``scan_en`` falls, no sooner than 6 ns after the last rising edge of
   ``scan_clk``, which then stays low for the 30 ns burst window. Each fast
   domain captures its burst at its functional period inside the window.
   For example, the first ``dsp_clk`` pulse comes 4 to 5 ns after the fall
   and a burst of two ends by 7.5 ns.
#. ``scan_clk`` pulses after the window capture the AHB domain.
#. ``scan_en`` rises under the same 6 ns and 30 ns rules, and the next shift
   unloads the result while it loads the next pattern.

The rules and the worst cases behind them are given in the Interface
specification, section Tester protocol, and the clock controller testbench
applies them at their minimum values. No ATPG patterns have been generated
yet. The scan shift simulation of run 03's final netlist pushed a random
pattern of 6,345 bits through all eight chains, and none failed.

Power and supply drop
---------------------

The block has one supply, VDD and VSS, at 0.7 V typical (0.63 V at SS).
Sign-off measures power at TT on the final netlist with its parasitics, in
``func``, with the activity of the testbench's workload run (14.3 us).

.. list-table:: Power on the workload, run 03 (sign-off's power check, TT), mW
   :header-rows: 1

   * - Part
     - Power
   * - Clock network
     - 3.3
   * - Registers
     - 6.2
   * - Logic
     - 14.2
   * - SRAMs, from their Liberty
     - 57.4
   * - SRAMs, from the specification's figures (16 x 2.0 and 4 x 3.0)
     - 44.0
   * - Total
     - 125.2

Sign-off adds the specification's SRAM figures to what the timer finds, and
both SRAM parts are estimates (see SRAM models). The total is 179 mA at
0.7 V for each instance, or 250 mW for the two. The activity comes from a
simulation without cell delays, so glitch power is left out.

The grid is fed at points that stand for the chip's bumps. We take 16 um
bumps on a 25 um checkerboard, VDD and VSS alternating, so each rail has a
bump every 50 um along both axes. A bump counts if it lies wholly over the
core, 27 for each rail on this die, and it feeds every M9 strap of its net
beneath it at three points 6 um apart. The top must connect to the block's
M9 straps at least this densely, or the drop has to be computed again with
the top's connections. ``make flow-feed`` writes the points, and they are
committed as ``signoff/orx_cal.feed.toml``.

.. list-table:: Static drop inside the block, run 03 (sign-off's ir check, TT, at 125.2 mW)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 1.99% (13.9 mV)
     - ``u_basis_acc/u_acc_mem[1]`` at (36.6, 63.6)
   * - VSS
     - 2.14% (15.0 mV)
     - ``u_basis_acc/u_acc_mem[3]`` at (105.7, 63.6)

The limit is 3% a rail. Sign-off holds the supplies ideal at the feed
points, so the drop of the SoC grid and bumps up to those points adds to the
block's drop. With run 03's figures, the SoC grid may drop at most the
chip's budget less 2.14% at the feed points over the block.

SRAM models
-----------

The block holds 20 macros from the kit. They are abstracts only, with a LEF
and one typical Liberty view (TT, 0.7 V, 25 C) each and no layout.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size
     - Use
   * - ``u_capture/u_cap_bank[0..15]``
     - ``fakeram7_256x32``, single port
     - 8.36 x 42.0 um
     - capture buffer
   * - ``u_basis_acc/u_acc_mem[0..3]``
     - ``fakeregfile_64x64``, one read and one write port
     - 8.36 x 28.0 um
     - real and imaginary sums of the two accumulation buffers

Each mode is timed at SS, TT and FF with that one typical view, derated by
10% early and late in place of the 5% used elsewhere. The figures that rest on
the macros are therefore estimates: timing into and out of them (the
capture read path and the macros' 50 ps input hold above all), the extreme
clock sinks above, the SRAM power and the drop, whose worst points sit at
the accumulation macros. Their simulation models are our own, in
``tb/models/``, and sign-off checks them against the LEF. In run 03's GDS
both macros are empty cells, and DRC and LVS took them as black boxes by
their LEF pins. A real memory of the same size and pins must go into those
cells, and its timing, power and drop then replace these estimates.

Hand-off views
--------------

``make views`` writes the views of the current layout into ``build/views/``:
the GDS, a LEF abstract of the L with its pins, Liberty timing models at SS,
TT and FF for ``func`` and for the two test modes on ``scan_clk``, the
netlist with and without physical cells (fill, taps and decaps), the SPEF,
and each mode's SDC as a top reads it. The kit has one RC set, so one SPEF
serves every corner. No view has been written from run 03's layout. For the
GDS, note that the kit has no LVS deck, so sign-off traced the GDS's metal
and vias to the cells' pins without extracting devices, and that its DRC
deck ran on 83 of the die's 414 windows in run 03.

Open items
----------

.. list-table:: Misses of run 03 that concern the top
   :header-rows: 1

   * - Item
     - Run 03
     - State
   * - SRAM clocks
     - the clocks of ``u_acc_mem[0]`` and ``u_acc_mem[2]`` hang below gated
       clock nets, so four testbench runs fail on the final netlist
     - fixed in the flow at global routing for the next run. Run 03's
       netlist must not be used for gate-level simulation at the top.
   * - Setup
     - -0.5 ps at one ``ref_gen`` endpoint (``func`` and ``capture``, SS)
     - the RTL now registers the amplitude ahead of that multiplier
   * - Hold in the test modes
     - -30 ps from ``ahb_hresetn`` into the ORx reset synchronizer
       (``shift``, SS), -5 ps on ``ahb_haddr`` (``capture``)
     - the flow's constraints now time the functional ports on
       ``scan_clk`` too, so hold repair sees these paths
   * - Hold at the SRAMs
     - -17 ps at the chip enable of ``u_cap_bank[13]`` (FF)
     - left for a routed ECO
   * - Clock pins
     - each clock pin drives the flops of its clock root with no buffer
       between
     - open, and the fix will change the clock pin load
   * - Shift skew
     - 99.3 ps at SS against 80 ps, between ``scan_lockup_6_4`` and
       ``u_cap_bank[11]``
     - open
   * - Tester protocol
     - the protocol's margins have not been checked against the routed
       clock trees
     - open
   * - Views
     - not written
     - ``make views`` on the closing run
