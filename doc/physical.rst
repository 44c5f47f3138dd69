Physical design
===============

The calibrator is laid out as one flat block in ASAP7, an L-shaped outline
whose notch in the northeast corner makes room for the ORx front end. The
data enters at the notch's inner corner, so the ORx input and tone pins, the
orx logic, the sample FIFO and the capture read register all sit next to it.
The sixteen capture macros wrap around the notch in two arms that end at that
corner, the equalizer fills the south-centre above the learner pins, and the
accumulator with its four macros sits in the west-centre beside the AHB slave.

The flow is ORFS for synthesis and our own OpenROAD scripts after it, in
``flow/``. The outline below was derived once, from the netlist of the RTL
frozen for the first full pass, and is now fixed with the RTL:
``flow/scripts/floorplan.tcl`` takes its box and notch as constants, so that a
small netlist change does not move the die. The floorplan log reports the
utilization that a new netlist gives in that outline (52.7% for the closure
RTL). The sizes of macro slots and channels are still computed by the script.

Outline
-------

The bounding box is 1.3 times as wide as it is high, and the notch takes 35%
of the width and 40% of the height. The core is the die shrunk by a margin
``m`` of 2.16 um (eight rows) on every edge, the notch's edges included. For
a box of height ``h`` the core area is therefore

.. math::

   A(h) = (1.3h - 2m)(h - 2m) - (0.35 \cdot 1.3h)(0.4h)
        = 1.118\,h^2 - 4.6\,m\,h + 4m^2

and ``h`` was chosen so that cells and macros filled 53% of it. The cell area
counts every flop at the size of its scan twin, since the swap follows the
floorplan directly. All corners of the outline lie on a 1.08 um grid, which is
a whole number of sites (0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area after the scan swap (frozen netlist of the first full pass)
     - 9,940 um\ :sup:`2`
   * - Macro area (16 x 351 + 4 x 234)
     - 6,554 um\ :sup:`2`
   * - Core area for 53%
     - 31,122 um\ :sup:`2`
   * - Box, rounded up to the grid
     - 223.56 x 171.72 um
   * - Notch
     - 77.76 x 69.12 um
   * - L-shaped core
     - 31,326 um\ :sup:`2`

The east arm sets a least height as well: two tiers of 42 um macros and a
corridor of at least 6.48 um between them must fit in the 60% of the height
south of the notch. With the margins and the 2.16 um macro grid that asks for
``h`` of at least 161.6 um. The fixed outline is above that, so utilization
alone set the size. The specification limits the die area (the bounding box) to 38,400
um\ :sup:`2`, which this box (38,390 um\ :sup:`2`) meets.

Macros
------

Each capture macro (``fakeram7_256x32``, 8.36 x 42.0 um) has all its signal
pins on one long edge on M4, the west edge in R0 and the east edge in MY.
Every macro stands upright. Turned by 90 degrees, its M4 supply bars would run
north-south beside the M5 straps and get no vias, and its pins would line an
edge that M4 tracks cannot reach.

Macros stand in 8.64 um slots. Pin edges face each other across a shared
channel of 10.8 um, and pinless edges meet back to back or lie on a core
edge. A channel serves two macros with 43 inputs each, and the kit's 50 ps
input hold needs about five buffers an input, so some 430 buffers (40 um\
:sup:`2`) share its 9 um by 42 um of rows with the drivers and the 150 nets
that leave through its mouth.

.. list-table::
   :header-rows: 1

   * - Group
     - Banks
     - Placement
   * - North arm
     - 0 to 7
     - One row under the north edge, west of the notch, as MY, channel, R0
       four times; bank 0 stands against the notch's west edge
   * - East arm, upper tier
     - 8 to 11
     - Under the notch, against the east edge, as MY, channel, R0 twice
   * - East arm, lower tier
     - 12 to 15
     - On the south edge below it, the same way round
   * - Accumulation, buffer 0
     - ``u_acc_mem`` 0, 1
     - Back to back (R0 then MY), 21.6 um in from the west edge
   * - Accumulation, buffer 1
     - ``u_acc_mem`` 2, 3
     - The same, 51.84 um further east

The upper tier's channels open only downwards, into the corridor between the
tiers (14.2 um here), which carries the east arm's nets west to the corner.
The two accumulation pairs are at least 50 um apart, because the four macros
together draw 12 mW and in one spot would exceed the drop limit. Their
Neither macro has a layout in the kit, so the GDS merge allows them to be empty, and the GDS holds both as cells without shapes.

Macros go on every eighth row (2.16 um), where the rows meet the 0.048 um M4
tracks that their pins need. The scripts find them by master and take the
bank number from the instance path, so no coordinate is copied from a run.

Rows stop 1.08 um short of every macro. The kit's tap cell also serves as end
cap, so each row piece in a channel has taps at both ends, and every cell lies
within 25 um of a tap.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Pitch
   * - Notch, south side (at the inner corner)
     - M5
     - ``orx_clk``, ``orx_rst_n``, ``rx_valid``, ``rx_i``, ``rx_q``
     - 0.48 um
   * - Notch, west side (at the inner corner)
     - M4
     - ``tone_valid``, ``tone_i``, ``tone_q``
     - 0.672 um
   * - South, centred
     - M5
     - ``lrn_i``, ``lrn_valid``, ``dsp_clk``, ``dsp_rst_n``, ``lrn_ready``,
       ``lrn_q``
     - 0.96 um
   * - West, from the south
     - M4
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_pulses``,
       ``scan_in``, ``scan_out``, then the AHB bus with ``hclk`` in it and
       ``irq``
     - 0.96 um

The rx pins fill the notch's south side between the inner corner and the
upper tier, and the tones its west side between the corner and the north arm,
so both groups run closer than the 0.96 um used elsewhere.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018, 0.54
   * - M5
     - straps, as in the kit's grid
     - 0.12, 5.4
   * - M5 over macros
     - macro grid, crossing the M4 supply bars
     - 0.12, 2.7
   * - M6
     - straps
     - 0.288, 5.4
   * - M7
     - straps
     - 0.544, 10.8
   * - M8, M9
     - straps
     - 1.6, 8.64

Each pitch holds one VDD and one VSS strap. The grid was sized for the first
estimate of about 60 mW (the macros 44 mW of it), 86 mA at the typical 0.7 V,
or 2.2 W/mm\ :sup:`2`. Sign-off's power check at the workload read 125.2 mW
on run 03: 81.2 mW from the timer, which includes 57.4 mW for the SRAMs from
their Liberty views, and the specification's 44 mW for the SRAMs added on
top, as the limits direct. The drop check uses the same currents, so its
figures are on the safe side. M8 and
M9 cover 37% of their layer each, so the top of the grid is wide enough that
most of the drop budget is left for the vias and the lower layers. The cuts
between M6 and M7 stand 0.078 um apart and those between M8 and M9 0.114 um,
since pdngen's default arrays break the kit's cut spacing there. M8 and M9 are
given a resistance in the flow, because the kit has none for them.

The grid is fed from the chip's bumps, not from whole straps. We take 16 um
bumps on a 25 um checkerboard, VDD and VSS alternating, so that each rail has
a bump every 50 um along both axes. A bump counts if it lies wholly over the
core (27 for each rail on the current die), and it feeds every M9 strap of its
net beneath it at three points 6 um apart.
``make flow-feed`` writes these points as sign-off's ``power.sources``. The
static drop limit of 3% is measured from these points, so it is the whole
budget for our grid; the chip grid's drop above the bumps adds to it.

``make flow-report`` also runs the flow's own drop analysis on the placed
block at SS, with bumps every 50 um. Its power comes from the timer's default
activity and the macros' Liberty (46.7 mW in all, 9.6 mW of it in macros
against the 44 mW that the specification gives them), so the result is an
estimate: 3.2% on VDD and 3.1% on VSS, worst just south of the north arm's
middle, where the tone generator was placed. The grid may need denser
M5 and M7 straps there once sign-off's ir check has run with the workload's
activity.

Clocks
------

Each fast clock enters through its own clock controller, ``u_occ_dsp`` on
the south edge beside ``dsp_clk`` and ``u_occ_orx`` at the notch's inner
corner beside ``orx_clk``. ``u_hclk_mux`` sits on the west edge near ``hclk``
and ``scan_clk``. Insertion delay from each fast clock's port to its flops
must stay within 350 ps at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
   * - Port to controller
     - 20
   * - Controller (clock gate and OR)
     - 50
   * - Tree to the flops, macros included
     - 260
   * - Margin
     - 20

In shift every register runs on ``scan_clk`` through all three roots, so the
three trees are built to one insertion target, within 30 ps of each other.
Wire delay is the same at every corner in this kit while cell delay falls 1.6
to 1.9 times from SS to FF, so a short root is padded with a matched length of
M5 wire driven by the trunk's own buffer type, not with cells alone.

The trees are built in ``flow/scripts/cts_tree.tcl`` in eight steps.

#. Each root's cells are drawn together just inside its clock port, and its
   clock gates and OR become ICGx4 and OR2x6 in LVT. Left where global
   placement spread them, the port wire, the ICGx1 and an SLVT OR2x2 took
   about 200 ps at SS, against the 70 ps budgeted above.
#. The SRAMs' clock pins and the roots' own flops are taken off their nets.
   The tree builder would otherwise clock the SRAMs on a tree of their own,
   and delay the roots' flops to the trees' latency, which breaks the enable
   paths into the root clock gates.
#. The tree builder runs with clusters of 24 sinks within 50 um, BUFx16f at
   the root and BUFx4 to BUFx12 below, with clock wire estimated on M5.
#. The roots' flops go back on their port nets, and each clock port then
   drives one BUFx16f beside its root, which feeds the root's clock gate and
   the roots' flops. So every port meets a buffer, and the flops sit on a
   short branch of their own.
#. Loads of a tree buffer more than 85 um from it get a BUFx12f of their
   own, halfway between the buffer and their middle. On run 10 one BUFx16f
   drove three leaf buffers 106 to 109 um away, at 59.7 ps of slew at TT
   after routing.
#. The ``scan_clk`` port drives a BUFx16f beside it, and a second one
   halfway to the tree's root buffer, which the tree builder puts at the
   middle of the sinks, 122 um from the port (73.7 ps of slew there at TT
   on run 10 while the port drove that wire alone).
#. Each SRAM clock pin gets a BUFx8 beside the pin, hung from the tree
   buffer whose arrival, with the wire to the SRAM and the buffers' delay,
   best matches the median register (``flow/scripts/macro_clocks.tcl``).
   Only buffers reached from the pin's own net before the tree through
   buffers alone are candidates, so an SRAM never lands below a clock gate.
   The capture banks stand 80 to 170 um from the tree nets whose arrival
   suits them, so the hop has drivers of its own: a chain of BUFx12f, the
   first beside the tree buffer and each driving at most 90 um, so the
   tree net sees a short stub and one more input. Up to run 10 the tree net
   drove the whole hop to a buffer beside the SRAM, which read up to 154 ps
   of slew at TT after routing; a buffer halfway instead fails at the SRAM
   pin, which is 25 fF. Each hang is measured and moved over five rounds,
   and long wires are charged 0.05 ps/um against their estimate.
#. In shift the three roots see ``scan_clk`` at different times, since the
   port is on the west edge beside ``u_hclk_mux``. Each root's scan branch is
   padded with BUFx4 beside its scan gate until the midpoints of the three
   domains' shift latency ranges agree, which leaves the spread over all of
   them at the widest domain's own. The pad's delay is measured after the
   first round. The functional branches are not touched.

Our clock checks (``make flow-clock-checks``) hold the slew at every input
pin on a clock net, in each mode (tree buffers, clock gates, lockup
latches, SRAM clock pins and registers), to the specification's 60 ps at
TT, and report SS and FF beside it; sign-off's clock slew reads registers'
clock pins only.

The repair stages (``cts.tcl``, ``grt.tcl``) estimate the parasitics before
they read the constraints, as sign-off reads its SPEF first, because the
port budgets count from the registers' mean arrival in the layout at hand.
They repair setup with 10 ps of margin and hold with 15 ps. Two classes get
more, from run 03's estimates against its routed extraction (run 04's
record): the SRAM clock pins 20 ps more hold uncertainty, since the
register tree came out faster and the SRAMs' long clock wires slower than
estimated, and the test-mode inputs 25 ps of hold margin in the flow
constraints.

Two steps correct the trees where the tree stage's placement estimate and
the routed layout disagree (run 07 tried both by hand, run 08 in make):

#. After global routing, ``flow/scripts/clocks.tcl`` reads each domain's
   latencies with global-route parasitics, which put the clock-gate
   branches in the routed order where the placement estimate did not. The
   tree builder takes each clock gate as one sink and pads its branch by
   its own estimate: a gate whose branch lies after the domain's ungated
   flops moves up past the delay buffer that drives it, a branch more than
   18 ps before them gets a BUFx4 ahead of its gate
   (``flow/scripts/clock_trim.tcl``). Lockup latches stay on their leaf
   nets. Runs 07 and 08 moved a late latch up past its leaf buffer; that
   put a register on a tree net that drove only buffers, the global router
   then routed the net as a leaf, on M2 and M3 instead of the clock layers,
   and two latches broke the 60 ps clock slew limit at TT (run 08). The
   edits are made inside an incremental global route, and the repair runs
   in a session of its own (``clocks_repair.tcl``), since ``repair_timing``
   stops with EST-0104 after an incremental route in the same session.
#. After detailed routing, ``flow/scripts/eco.tcl`` reads the extracted
   layout. It first measures each domain's ``scan_clk`` latency range at SS
   and gives the dsp and orx scan branches the number of BUFx4 pads, up to
   three each, that brings the spread over all domains nearest to the best
   reachable; it adds none unless that gains 4 ps
   (``flow/scripts/shift_pads.tcl``). Those branches run only in shift, so
   functional timing and insertion delay stay as they are. It then repairs
   hold to 10 ps with delay cells and routes every signal net again along
   its guides, since routing only the pads' nets left 504 spacing
   violations and a DRT-1231 stop in untouched areas (run 08). With no pad
   and no hold miss, the database passes unchanged. The cause of those
   violations is not known, so the full route is a workaround. The
   extracted SPEF is read for each corner (``-corner``): read once in this
   two-corner session, FF read a register's clock arrival 8.5 ps early on
   run 12.
#. A second ECO round (``flow/scripts/eco2.tcl``) extracts the first
   round's routed database and times hold under the flow constraints at SS
   and FF. The first round times its new delay cells' nets from placement
   estimates, which stood 16 ps from the route on run 12's ``scan_in[7]``
   path (sign-off then read -0.37 ps). With every endpoint at 2 ps or more
   the database passes unchanged (``5_4_eco``); otherwise the round repairs
   hold to 10 ps and routes every signal net again, as the first does. In
   run 13 it found ``scan_in[7]`` at +0.61 ps, added 11 delay cells, and
   sign-off read +10.2 ps of hold at FF in every mode. In run 14 neither
   round found anything to repair. Nothing measures the second round's own
   route but sign-off.

Constraints
-----------

Each mode has its own top file in ``constraints/`` that sources the shared
clock, interface, reset and crossing files.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks that time registers
     - Ports timed against
   * - ``func``
     - ``scan_mode`` 0, ``scan_clk`` 0
     - ``dsp_clk``, ``orx_clk``, ``hclk``
     - their own clocks
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``scan_clk``
     - ``scan_clk``, 2.0 ns (AHB 2.2 ns)
   * - ``capture``
     - ``scan_mode`` 1, ``scan_en`` 0
     - ``dsp_clk``, ``orx_clk``, ``scan_clk`` (AHB side)
     - their own clocks, AHB and ``irq`` against ``scan_clk``

A controller's branch enable comes from its own flops, which case analysis
cannot follow, so the shut branch of each clock root is cut at its clock gate
with ``set_disable_timing``. The clock gates' Liberty is read with the fix for
a held-open enable, which would otherwise pass no rising edge, and with that
fix a gate held shut passes its clock too. The fast clocks and ``hclk`` are
defined in every mode because the roots' own flops run on them. In ``func``
the tester's clock must be held low, which stops it at the port.

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` to one
period of the faster clock, with its hold check removed: orx and dsp through
the sample FIFO, and the AHB side (``hclk``, or ``scan_clk`` in capture) with
dsp and orx through the bridge legs. ``ahb_hresetn`` reaches the dsp and orx
reset synchronizers from an AHB clock edge, so its bound there adds the bus's
2.2 ns. ``dsp_rst_n`` and ``orx_rst_n`` are asynchronous and bounded to their
own clock's period. Static test pins (``scan_pulses`` always, and the chain
ports outside shift) have a 4 ns bound and no clock.

The flow's own constraints, ``flow/orx_cal_flow.sdc``, keep the functional
budgets and leave ``scan_en`` and ``scan_mode`` free, timed against
``scan_clk``, so that placement and repair see both the functional and the
shift paths. Sign-off's modes then hold them by case analysis.

Scan
----

After the power grid, every flop outside the clock roots becomes its SDFH
twin with SE on ``scan_en``. After global placement the flops are cut into
eight bands of equal count from south to north, one chain each. Within a band
the chain takes one domain after another, and within a domain it runs east
along the band's upper half and back west along its lower half, so both its
ends lie near ``scan_in`` and ``scan_out`` on the west edge. A DLLx1 lockup
latch, clocked by the domain that is left, sits wherever the chain passes to
another root. A synchronizer's first stage always comes directly before its
second stage, so it feeds only that stage and no chain ends on it. SDFH has
only QN, so each chain inverts.

Flow and checks
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Stages
   * - ``flow-synth``
     - ORFS synthesis, hierarchical, at the slow corner
   * - ``flow-place``
     - floorplan, grid, scan swap, global placement (timing-driven), scan
       stitch, port buffers, repair and detailed placement
   * - ``flow-report``
     - placed timing of each mode at SS and FF, and the drop estimate
   * - ``flow-cts``
     - the clock trees (``4_0_tree``), then setup and hold repair at SS and
       FF with the trees' latencies (``4_1_cts``)
   * - ``flow-grt``
     - SRAM clock buffers moved to matching tree nets, global routing,
       repair with routed parasitics
   * - ``flow-clocks``
     - clock-gate branches moved on the global route
       (``5_1_clocks_edit``), then repair with global-route parasitics
       (``5_1_clocks``)
   * - ``flow-route``, ``flow-eco``, ``flow-final``
     - detailed routing and fill; extraction, shift pads and hold delay
       cells on the routed database (``5_3_eco``), a second hold round on
       that round's extraction (``5_4_eco``); then the final
       database, DEF, netlist, SPEF and GDS
   * - ``flow-feed``
     - the feed points for the drop check, committed as
       ``signoff/orx_cal.feed.toml``
   * - ``flow-clock-checks``, ``flow-cell-checks``
     - insertion delay and skew of every domain, mode and corner, SLVT
       share and utilization, on ``FLOW_CHECK_STAGE`` (``6_final`` and its
       SPEF by default); ``flow-clock-fault`` and ``flow-cell-fault`` run
       them on damaged copies
   * - ``netsim``
     - the scan shift, four-state reset and clock controller simulations of
       the final netlist, each with its damaged copy
   * - ``flow-ci``
     - through the scan stitch in ``build/flow/ci``, then the CI gate, the
       floorplan check and ``floorplan-fault``
   * - ``floorplan-fault``
     - both checks on damaged copies, which they must fail: a turned bank for
       the floorplan check, and a bank off the site grid, a loose VDD pin and
       a renamed clock gate (a constraint that then matches nothing) for the
       CI gate

``flow-ci`` works in ``build/flow/ci`` and places without the timing-driven
passes, which take 22 of the 28 minutes of ``flow-place`` at 77,600 cells and
decide nothing that CI checks. Its gate fails on an SDC query that matches
nothing in any mode, an unconstrained endpoint or unclocked register under
the flow constraints (an asynchronous pin's endpoint passes if its
``set_max_delay`` bounds it), a supply pin off VDD or VSS, and a macro that
is not fixed, upright, on the grid and inside the core apart from the others.
The grid stage itself fails if any shape of either net is not joined to the
grid. ``scripts/check_floorplan.tcl`` holds the placed database to the
floorplan and scan targets: utilization at the start, row keep-outs around
every macro, the pin edge of every port, upright capture banks, eight
balanced chains through every scan flop, and routing layers up to M7.

Run times on 4 threads unless noted, for the closing run (run 05, with
other work on the machine during placement):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Synthesis
     - 10
   * - Floorplan, grid and scan swap
     - 3.5
   * - Global placement, timing-driven
     - 28.5
   * - Scan stitch, port buffers, repair and detailed placement
     - 2.5
   * - Clock trees (``4_0_tree``)
     - 13
   * - Tree repair (``4_1_cts``)
     - 12.5
   * - Global routing with pin access and repair (``flow-grt``)
     - 18
   * - Detailed routing, twelve threads (``flow-route``)
     - 76
   * - Routed ECO with its extraction, twelve threads (``flow-eco``)
     - 3.5
   * - Final database and GDS
     - 2
   * - Sign-off, twelve jobs
     - 27

On run 03, placed timing in three modes took 3.4 minutes and early sign-off
on the placed database 4.6.

``flow-ci`` takes 14.1 minutes from a clean checkout (9.1 of them in
synthesis and 2.0 in global placement), and early sign-off on its database
4.5 more, so the two fill most of CI's 20 minutes on their own.
