Chives-ORX calibrator specification
===================================

The calibrator (``orx_cal``) removes the observation receiver's own
distortion and frequency response before its samples reach the DPD learner.
The SoC carries two copies, one for each ORx, and each ORx is switched across
16 of the 32 transmit chains. We send two tones into the calibration
loopback, capture what comes back, and accumulate the normal equations of a
memory polynomial against a regenerated copy of the tones. Firmware in the
control processor solves them and writes the coefficients of an inverse
Volterra equalizer that corrects every ORx sample on its way to the learner.

The behaviour at the ports and registers is given in the Interface
specification. This document covers the structure, the clocks, the sizes and
the margins behind it. The physical side is in Physical design.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Domain
     - Content
   * - Tone generator
     - ``tone_gen``, ``nco`` (2), ``sine_table``
     - orx
     - 32-bit phase accumulators, one 512 x 16 quarter-wave table with four
       read ports, amplitude scaling, sum, rounding
   * - ORx input and sample FIFO
     - ``rx_input``, ``sample_fifo``
     - orx to dsp
     - pin registers, start mark and loss flag, 16 entries of 34 bits in
       flops, Gray pointers, two-flop synchronizers
   * - Equalizer
     - ``equalizer``, ``basis_gen``
     - dsp
     - FIFO read register (E0), basis, ``TAPS`` complex multipliers folded
       over two cycles, 12-entry output queue
   * - Capture buffer
     - ``capture_buffer``, ``sram_sp_256x32`` (16)
     - dsp
     - 4,096 samples, bank = sample[11:8], bank-select read register
   * - Basis accumulator
     - ``basis_acc``, ``basis_gen``, ``ref_gen``, ``cmac``,
       ``sram_2p_64x64`` (4)
     - dsp
     - basis, tone reference, one complex MAC, read-modify-write of 64-bit
       sums
   * - Registers and bridge
     - ``ahb_slave``, ``reg_bridge`` (2), ``dsp_regs``, ``orx_regs``
     - hclk, dsp, orx
     - configuration, coefficients, status, memory windows
   * - Clocking
     - ``occ`` (2), ``hclk_mux``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - roots
     - clock controllers, clock gates, synchronizers

A sample takes this path. The ORx pins are registered in ``rx_input``, which
writes accepted samples into the FIFO with a start mark and a loss flag. In
the DSP domain the equalizer pops the FIFO at most every second cycle into
E0, which is also the capture write source. From E0 the sample goes through
``basis_gen`` and the delay lines into the folded multipliers. The capture
buffer takes E0 in the even cycle of each pair, and the accumulator and AHB
read it in the odd one. The accumulator works from the capture buffer alone,
so it never holds up the live path.

The only crossings are the sample FIFO and the two bridge legs. Each leg
moves one register access at a time with a toggle request and acknowledge,
with the address, data and read data held stable while the toggles cross.

Sizing parameter
----------------

``TAPS`` sets the memory depth of the polynomial (orders 1 and 3), so there
are ``2*TAPS`` basis functions and coefficients, and
``(2*TAPS)(2*TAPS+1)/2 + 2*TAPS`` sums.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Basis functions
     - Sums
     - Accumulation time per capture
   * - 2
     - 4
     - 14
     - 4096 x 14 cycles = 57 us
   * - 3
     - 6
     - 27
     - 4096 x 27 cycles = 111 us
   * - 4
     - 8
     - 44
     - 4096 x 44 cycles = 180 us

The block has 77,702 synthesized cells at ``TAPS`` = 2, as counted on the
closing run with the second release of the RTL (77,621 on the first full
pass, before the tone amplitude gained its register). The architecture estimate put it at about 50,000 cells,
made before any RTL existed, and we neither pad nor cut the design to reach that
number.

The first synthesis, at ``TAPS`` = 3, gave 87,216 cells. The equalizer, the
accumulator and the tone generator each came out at about twice their
estimates, mainly because the multipliers map to fast but large adder trees
and the basis and tone paths carry more pipeline registers than the estimate
allowed.

.. list-table:: Cells by unit at ``TAPS`` = 3, first synthesis
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
   * - Equalizer, with its ``basis_gen``
     - 20,000
     - 37,830
   * - Basis accumulator
     - 12,000
     - 25,959
   * - Tone generator
     - 9,000
     - 16,410
   * - Registers and bridge, with the rx input
     - 5,000
     - 4,038
   * - Sample FIFO
     - 1,500
     - 1,887
   * - Capture buffer, without its macros
     - 2,000
     - 969
   * - Clocking
     - 300
     - 132

``TAPS`` sets only the number of equalizer multipliers, the depth of the
delay lines and the number of sums. Going to 2 takes one complex multiplier
out of the equalizer, which drops to 28,855 cells, while the other units stay
about as they are. That comes nearest to the estimate, so we build with 2.
The synthesis statistics behind these counts are quoted in the run records.

Rates and latency
-----------------

The equalizer takes one sample every second ``dsp_clk`` cycle, 500 MSps
against 491.52 MSps from the ORx, a margin of 1.7%. At that margin a full
FIFO drains by 8.5 samples a microsecond, so the 16 entries absorb the
start-up offset and the synchronizer jitter, but a lasting overload would
not be absorbed. The equalizer therefore never waits for the learner. Its
latency is 13 cycles against the limit of 15.

The output queue holds a slot for each sample from its FIFO read until the
registered ready shows the sample taken. That is the latency plus three
cycles, 16 cycles at 13 stages and 18 at the limit. At one sample every two
cycles, 18 / 2 + 1 = 10 slots keep the link at full rate with the full
latency budget. We use 12, so a later pipeline stage costs no rate.

A capture of 4,096 samples fills in 4096 / 491.52 MHz = 8.3 us. It is then
accumulated in 57 us at ``TAPS`` = 2 (111 us at 3). An arm written in that time is held
pending, because a new capture would overwrite samples that the accumulator
still has to read.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Clocks
   * - ``dsp_clk``
     - 1.000 ns
     - 30 / 8 ps
     - FIFO read side, equalizer, learner link, capture, accumulation, DSP
       registers
   * - ``orx_clk``
     - 2.0345 ns
     - 60 / 8 ps
     - rx input, FIFO write side, tone generator, ORx registers
   * - ``hclk``
     - 4.000 ns
     - 120 / 8 ps
     - AHB slave, bridge request side, interrupt
   * - ``scan_clk``
     - 10.000 ns
     - 300 / 8 ps
     - every register in shift, the AHB domain in capture

.. list-table::
   :header-rows: 1

   * - Root
     - ``func``
     - ``shift``
     - ``capture``
   * - ``u_occ_dsp``
     - ``dsp_clk``
     - ``scan_clk``
     - 0, 1 or 2 pulses of ``dsp_clk`` (``scan_pulses[1:0]``)
   * - ``u_occ_orx``
     - ``orx_clk``
     - ``scan_clk``
     - 0, 1 or 2 pulses of ``orx_clk`` (``scan_pulses[3:2]``)
   * - ``u_hclk_mux``
     - ``hclk``
     - ``scan_clk``
     - ``scan_clk``

In ``shift`` every functional port, and in ``capture`` the AHB ports and
``irq``, are timed against ``scan_clk``, since that is the clock the tester
drives them with. Crossings are bounded by a maximum delay that ignores
clock latency, with the hold check removed, and never by clock groups, so
that sign-off keeps a bound on every crossing path.

Port budgets
------------

Every output leaves from a register and the rx inputs and ``lrn_ready`` are
used next to their pins, so most of each period stays inside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Outside
     - Uncertainty
     - Left inside
   * - rx in
     - 2.0345 ns
     - 0.915 ns
     - 0.060 ns
     - 1.06 ns
   * - tones out
     - 2.0345 ns
     - 0.815 ns
     - 0.060 ns
     - 1.16 ns
   * - learner link
     - 1.000 ns
     - 0.350 ns
     - 0.030 ns
     - 0.62 ns
   * - AHB
     - 4.000 ns
     - 2.2 ns
     - 0.120 ns
     - 1.68 ns

Two inputs are used in the cycle they arrive, because their protocols need
it. ``lrn_ready`` drives the load enable of the queue head and its read
pointer, since a sample counts as taken on the edge where valid and ready are
both high, which leaves under 200 ps of logic in the 620 ps. The AHB
address-phase signals feed the data-phase registers, ``ahb_hreadyout`` and
``ahb_hresp`` in the cycle they are sampled, which AHB-Lite needs for a
zero-wait OKAY to IDLE and for the two-cycle ERROR.

Capture read path
-----------------

The 16 capture banks stand in two arms around the notch and end near its
inner corner, where the bank-select mux and the read register sit. The
farthest read pins are about 125 um of route away. At SS the path is the
macro's 218 ps clock-to-output (with the 10% derate for its typical-only
view, 240 ps), about 120 ps of wire with repeaters, and a four-level AND-OR
tree of about 110 ps, against 1,000 - 30 (uncertainty) - 50 (setup) ps. That
leaves about 450 ps. The bank index comes from a register.

Clock trees
-----------

Insertion delay from each fast clock port to its flops, controller
included, must stay within 350 ps at SS. We plan 20 ps from the port, about
50 ps through the controller and at most 260 ps of tree, which leaves 20 ps.
Skew must stay within 80 ps in every domain and mode. In ``shift`` every
register runs on ``scan_clk`` through all three roots, so the three domain
trees are built to one insertion target, within 30 ps of each other. Wire
delay is the same at every corner of this kit while cell delay falls by 1.6
to 1.9 times from SS to FF, so a short root is padded with the same buffer
type driving a matched length of wire, not with cells alone.

Power
-----

The macros alone draw 44 mW (16 x 2.0 mW for capture, 4 x 3.0 mW for
accumulation). The first estimate was about 60 mW in all, about 2.2
W/mm\ :sup:`2`; the measured figures at the workload are in Physical design.
The two accumulation pairs sit at least 50 um apart, because the four
together would draw 12 mW in one spot. The grid runs to M9 from the first
floorplan, with feed points that stand for the chip grid's connections.
The static drop limit is 3% a rail, measured from feed points that stand
for the chip grid's connections. The chip grid's own drop above those points
comes on top of it, as Physical design explains.

Scan and clock gating
---------------------

Full scan uses eight chains of balanced length with ``scan_in`` and
``scan_out`` on the west edge. The flow swaps flops for scan flops after the
floorplan and stitches the chains by location after global placement, with
a lockup latch wherever a chain changes domain, and no chain ends on a
synchronizer's first stage. Clock gates are instantiated through
``clock_gate``, one for each register group with a common enable, with
``scan_en`` on the test enable so that every register shifts. The clock
controllers' own flops run on the raw fast clocks and stay out of the
chains.
