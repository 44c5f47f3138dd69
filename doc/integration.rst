Integration notes
=================

The SoC carries two copies of ``orx_cal``, one for each observation
receiver. Each copy is a hard block with an L-shaped outline. Its ORx front
end sits in the notch at the northeast corner, its learner sits against the
south edge, and the AHB fabric and the tester reach it on the west edge. The
two copies are the same layout with the same views, and nothing passes
between them, so everything below holds for either one.

The clock latencies and skews, power and supply drop here come from run 14,
the run of release 1.2. Its layout was built by make from a clean checkout,
and ``make signoff RECORD=1`` passed on it (``SIGNOFF PASS``, 29 checks
pass, and five have nothing to judge) with our own clock and cell checks,
the netlist simulations and the views check passing beside it. The pin
table, port slacks and scan chains are still run 05's (release 1.0), whose
floorplan and pins release 1.2 keeps; each table says which run it is.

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

.. list-table:: Pin groups in run 05's layout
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
AHB selector (``u_hclk_mux``) on the west edge. Each of the three functional
clock pins drives a single BUFx16f port buffer beside its root, so the top's
clock driver sees 1.9 to 3.0 fF at the pin in sign-off's reports. The
``scan_clk`` pin drives the root buffer of its tree, 14.3 to 15.4 fF. In
``shift`` all three roots pass ``scan_clk``, so the whole block runs on the
tester's clock.

The port budgets count from the mean clock arrival at the block's registers,
so that mean is the balancing target for the top. The top should bring the
clock to its interface registers at the block's port arrival plus the
latency below. Any difference between the two comes out of the port budget,
as setup on one side and hold on the other.

.. list-table:: Mean clock arrival at the registers, run 14 (sign-off's clocks check, midway between early and late arrival), ps
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - ``dsp_clk``
     - ``func``, ``capture``
     - 307.5
     - 230.4
     - 186.9
   * - ``orx_clk``
     - ``func``, ``capture``
     - 268.3
     - 198.9
     - 159.9
   * - ``hclk``
     - ``func``
     - 203.6
     - 150.8
     - 121.5
   * - ``scan_clk``
     - ``shift``
     - 424.7
     - 322.3
     - 264.5
   * - ``scan_clk`` (AHB side)
     - ``capture``
     - 417.9
     - 313.8
     - 254.4

In ``capture`` the fast clocks arrive within 0.25 ps of their ``func``
figures. The registers on port paths stay close to the mean. In run 14 at SS
the farthest was 14.1 ps from it on ``dsp_clk`` (46 port registers),
6.0 ps on ``orx_clk`` (66), 7.0 ps on ``hclk`` (161) and 21.6 ps on
``scan_clk`` in ``shift`` (291), against sign-off's bar of 5% of the period.

.. list-table:: Earliest and latest sink, with the skew between them, run 14 (own clock checks on the final database with its SPEF, late arrival without derates), ps
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - SS
     - TT
     - FF
   * - ``dsp_clk``
     - ``func``, ``capture``
     - 4,761
     - 293.4 to 340.9 (47.5)
     - 217.9 to 253.1 (35.2)
     - 175.4 to 204.3 (28.9)
   * - ``orx_clk``
     - ``func``, ``capture``
     - 1,276
     - 268.9 to 310.8 (41.9)
     - 197.3 to 228.0 (30.7)
     - 157.0 to 182.5 (25.5)
   * - ``hclk``
     - ``func``
     - 213
     - 199.8 to 232.3 (32.5)
     - 148.0 to 170.8 (22.8)
     - 119.3 to 138.0 (18.7)
   * - ``scan_clk``
     - ``shift``
     - 6,250
     - 411.6 to 471.1 (59.6)
     - 309.6 to 349.6 (40.1)
     - 251.7 to 286.1 (34.5)
   * - ``scan_clk`` (AHB side)
     - ``capture``
     - 213
     - 414.3 to 471.1 (56.8)
     - 311.4 to 344.3 (32.9)
     - 252.6 to 275.8 (23.1)

The limits are 350 ps of insertion on the fast clocks at SS and 80 ps of
skew in each domain and mode. Run 14 (release 1.2) meets them: ``dsp_clk``
reaches its latest sink, ``u_dsp_regs/ref_freq0[30]`` behind the
configuration clock gate, after 340.9 ps at SS, 9.1 ps inside the limit,
and the skew of ``scan_clk`` in ``shift`` is 59.6 ps at SS. The latest
``orx_clk`` sink at SS is the lockup latch ``scan_lockup_5_3``. Slew at
every input pin on a clock net (tree buffers, clock gates, lockup latches,
SRAM clock pins and registers) is at most 55.9 ps at TT in run 14
(``clkbuf_leaf_10_dsp_core_clk/A``), 61.5 ps at SS and 54.5 ps at FF. Run
05 (release 1.0) missed two limits at SS: ``dsp_clk`` 351.0 ps and shift
skew 91.3 ps. A top that adds its own variation on the ``dsp_clk`` port
has those 9.1 ps at SS.

Besides the tree, each functional clock's port buffer drives the flops of
its clock root: seven on ``dsp_clk``, seven on ``orx_clk`` and two on
``hclk``, 25 to 27 ps from the pin at SS in run 05 (26.7 ps on ``dsp_clk``
in run 14). These flops run on the
raw clock in all modes and are not in the scan chains.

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

In run 05 the outputs kept at least 456 ps of setup slack (``lrn_valid`` in
``func`` at SS) and 37 ps of hold slack (``lrn_i[14]`` in ``shift`` at FF)
in all three modes. The inputs kept at least 170 ps of setup slack
(``lrn_ready`` in ``capture`` at SS) and 3.8 ps of hold slack
(``scan_in[7]`` in ``shift`` at FF, the block's worst hold path).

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
the data is inverted at each flop of a chain. A chain with an odd number of
flops therefore delivers its data inverted at ``scan_out``. In run 05 that
is chain 4, and the other seven deliver it as it went in.

.. list-table:: Scan chains of run 05 (6,223 flops and 7 lockup latches)
   :header-rows: 1

   * - Chain
     - Flops
     - Domains, in shift order
     - Lockup latches
   * - 0, 1, 2, 3
     - 778 each
     - DSP
     - none
   * - 4 (inverting)
     - 777
     - AHB, ORx, DSP
     - ``scan_lockup_4_0``, ``scan_lockup_4_1``
   * - 5
     - 778
     - AHB, ORx, DSP
     - ``scan_lockup_5_2``, ``scan_lockup_5_3``
   * - 6
     - 778
     - AHB, ORx, DSP
     - ``scan_lockup_6_4``, ``scan_lockup_6_5``
   * - 7
     - 778
     - ORx, DSP
     - ``scan_lockup_7_6``

A test always enters through ``shift``, because only ``shift`` arms the
controllers for a burst. A pattern then runs like this:

#. With ``scan_clk`` low, ``scan_mode`` and ``scan_en`` rise together. The
   tester keeps ``scan_clk`` low for the 30 ns hold-off.
#. The chains shift for 778 ``scan_clk`` cycles, 7.78 us at 100 MHz.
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
yet. The scan shift simulation of run 05's final netlist traced the eight
chains from the netlist and checked 6,361 bits of a random pattern over
1,572 shifts, and none failed. Its fault case, a netlist with one scan input
moved so that a flop drops out of chain 3, was caught.

Power and supply drop
---------------------

The block has one supply, VDD and VSS, at 0.7 V typical (0.63 V at SS).
Sign-off measures power at TT on the final netlist with its parasitics, in
``func``, with the activity of the testbench's workload run (14.3 us).

.. list-table:: Power on the workload, run 14 (sign-off's power check, TT), mW
   :header-rows: 1

   * - Part
     - Power
   * - Clock network
     - 3.7
   * - Registers
     - 6.2
   * - Logic
     - 14.1
   * - SRAMs, from their Liberty
     - 67.2
   * - SRAMs, from the specification's figures (16 x 2.0 and 4 x 3.0)
     - 44.0
   * - Total
     - 135.3

Sign-off adds the specification's SRAM figures to what the timer finds, and
both SRAM parts are estimates (see SRAM models). The total is 193 mA at
0.7 V for each instance, or 271 mW for the two. The activity comes from a
simulation without cell delays, so glitch power is left out.

The grid is fed at points that stand for the chip's bumps. We take 16 um
bumps on a 25 um checkerboard, VDD and VSS alternating, so each rail has a
bump every 50 um along both axes. A bump counts if it lies wholly over the
core, 27 for each rail on this die, and it feeds every M9 strap of its net
beneath it at up to three points 6 um apart. That gives 127 feed points for
VDD and 156 for VSS. The top must connect to the block's
M9 straps at least this densely, or the drop has to be computed again with
the top's connections. ``make flow-feed`` writes the points, and they are
committed as ``signoff/orx_cal.feed.toml``.

.. list-table:: Static drop inside the block, run 14 (sign-off's ir check, TT, at 135.3 mW)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 2.57% (18.0 mV)
     - ``u_basis_acc/u_acc_mem[2]`` at (97.1, 63.6)
   * - VSS
     - 2.38% (16.6 mV)
     - ``u_basis_acc/u_acc_mem[3]`` at (105.7, 63.6)

The limit is 3% a rail. Sign-off holds the supplies ideal at the feed
points, so the drop of the SoC grid and bumps up to those points adds to the
block's drop. With run 14's figures, the SoC grid may drop at most the
chip's budget less 2.57% at the feed points over the block.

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
capture read path and the macros' 50 ps input hold above all), the SRAM
power and the drop, whose worst points sit at the accumulation macros. Their
simulation models are our own, in ``tb/models/``, and sign-off checks them
against the LEF. In run 05's GDS both macros are cells without shapes (16
and 4 placed), and DRC and LVS took them as black boxes by their LEF pins. A real memory of the same size and pins must go into those
cells, and its timing, power and drop then replace these estimates.

Hand-off views
--------------

``make views`` writes the views of the current layout into
``build/flow/views/``, and run 05's were written from its final database.
The kit has one RC set, so one SPEF serves every corner. The LEF and the
nine Liberty files are also committed in ``views/``, and sign-off's rebuilt
check compares them with the ones that ``make views`` writes.

.. list-table:: Views of run 05
   :header-rows: 1

   * - View
     - Files
     - Size
   * - GDS, with fill
     - ``orx_cal.gds``
     - 147.3 MB
   * - Abstract of the L with its pins
     - ``orx_cal.lef``
     - 37.8 kB
   * - Timing models for ``func``, ``shift`` and ``capture`` at SS, TT and FF
     - ``orx_cal_MODE_CORNER.lib``, nine files
     - 182 to 184 kB each
   * - Each mode's SDC as a top reads it, at each corner
     - ``orx_cal_MODE_CORNER.sdc``, nine files
     - 41.7 to 43.6 kB each
   * - Netlist without and with physical cells (fill, taps and decaps)
     - ``orx_cal.v``, ``orx_cal_physical.v``
     - 18.3 MB, 36.6 MB
   * - Parasitics
     - ``orx_cal.spef``
     - 135.5 MB

For the GDS, note that both SRAM macros are cells without shapes, that the
kit has no LVS deck, so sign-off traced the GDS's metal and vias to the
cells' pins without extracting devices, and that its DRC deck ran on 83 of
the die's 414 windows in run 05.

``make views-check`` reads the port slacks that a top sees through the LEF,
the Liberty and the views' SDC, and compares them with the block's own
timing on the flat netlist and SPEF, in every mode at SS and FF. On run 05
it passes, with every port within 4 ps or inside a known difference of
``views/port_slack_known.toml``, whose reasons are written there. The
differences below are the top's slack less the block's. Apart from the
static ``scan_out`` pins, a top that times the block through the views reads
more slack than the block has, so it should keep these differences as
margin at those ports or time the paths flat with the netlist and SPEF.

.. list-table:: Port slack through the views against the block's own, run 05, ps
   :header-rows: 1

   * - Class
     - Ports and check
     - Difference
     - Bound of the class
   * - Within tolerance
     - setup at every clocked output
     - +0.2 to +0.7
     - -4 to +4
   * - OCV, input setup
     - rx, ``lrn_ready``, AHB inputs, ``ahb_hresetn``, ``scan_in`` in
       ``shift``
     - +13.1 to +39.3 on the functional clocks, +17.4 to +49.2 on
       ``scan_clk``, the most at ``ahb_hresetn`` in ``shift`` at SS
     - 0 to +60
   * - OCV, input hold
     - the same inputs
     - +8.7 to +25.4 on the functional clocks, +13.8 to +30.3 on
       ``scan_clk``
     - 0 to +35
   * - Late clock to output
     - hold at every clocked output
     - +6.2 to +23.3 on the functional clocks, +8.8 to +29.0 on
       ``scan_clk``
     - 0 to +30 (expected per port from ``df3cb6d`` on)
   * - Unclocked inputs
     - setup of ``dsp_rst_n``, ``orx_rst_n``, ``ahb_hresetn`` and
       ``scan_pulses``
     - +15.6 to +435.5
     - 0 to +550
   * - Static ``scan_in``
     - setup in ``func`` and ``capture``
     - +120.2 to +392.5
     - 0 to +550
   * - Static ``scan_out``
     - setup in ``func`` and ``capture``
     - -339.1 to -192.1
     - -550 to 0

The late clock-to-output difference has a known size at each output. The
timing model holds one clock-to-output table for each output edge, made
from the block's latest arrival without derates, and a top derates that
table early, while the block's hold counts from its earliest arrival with
derates. The two arrivals differ by 18 to 32 ps at SS even without derates,
mostly because the earliest path takes the low end of the cells' input
capacitance ranges. From ``df3cb6d`` on, the block's report gives each
output's arrivals and the check expects the early derate times the latest
arrival, less the earliest derated one, within 4 ps. On run 09's layout
every output came within -2.00 to +2.05 ps of that figure, the largest
difference being +32.19 ps at ``scan_out[2]`` in ``shift`` at SS (+30.14 ps
expected). A top that reads the views overstates hold at the outputs by
these amounts, so it should keep them as margin there.

Open items
----------

Release 1.2 (run 14) passes sign-off and our own checks, and meets the two
clock limits that release 1.0 (run 05) missed: ``dsp_clk`` insertion
(351.0 ps at SS in run 05, 340.9 ps in run 14) and shift skew (91.3 ps at
SS in run 05, 59.6 ps in run 14). Hold is +9.3 ps at FF in ``shift`` and
+9.4 ps in ``func`` and ``capture``; setup is +11.0 ps at SS.

.. list-table:: Open items that concern the top
   :header-rows: 1

   * - Item
     - Release 1.2 (run 14)
     - State
   * - ``dsp_clk`` insertion margin
     - 340.9 ps at SS against 350 ps, at ``u_dsp_regs/ref_freq0[30]``
       behind the configuration clock gate, 9.1 ps inside the limit
     - open: the aim of 10 ps for the top's own variation on the port is
       not met
   * - Port slacks through the views and the pin table
     - the tables above are run 05's; run 14's views check passes in all
       six mode and corner pairs, within 4 ps or a known difference
     - the run 14 figures of each class are not written here
   * - Tester protocol
     - the protocol's margins have not been checked against the routed
       clock trees
     - open
