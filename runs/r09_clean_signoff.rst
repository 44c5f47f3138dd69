Run 09: lockup latches on their leaf nets, signed off from a clean checkout
===========================================================================

``make flow-final flow-feed`` and ``make views`` on a fresh clone of
``32242cd`` with an empty build folder under ``/var/cache``, every stage by
make and no database marked current by hand. The nine Liberty files that
``make views`` wrote were then committed (``0da661e``), the clone pulled
that commit, and ``make signoff RECORD=1 SIGNOFF_JOBS=10`` ran on it; make
found every stage current and ran only sign-off. After the first sign-off
run (below) ``signoff/pending`` went (``aff93ee``), the clone pulled it and
``make signoff RECORD=1 SIGNOFF_JOBS=10`` ran again. No flow input changed
between ``32242cd`` and ``aff93ee``. The clone was moved from
``/var/cache`` to ``/work`` (one rename, dates kept) before the second
sign-off run, so that sign-off's ``lock`` could compare the locked limits;
in the first run it read N/A.

.. image:: img/r09_final.png
   :width: 600

``img/r09_congestion.png`` shows the routed track use per tile. The worst
setup and hold path of each mode, cut from sign-off's reports by
``scripts/worst_paths.py``, are in ``paths/r09_*.txt``.

The change
----------

Run 08 failed sign-off's clock slew at two lockup latches (75.2 and 69.8
ps at TT, limit 60). A scratch session on run 08's build read the
global-route guides of the net that the clock step had hung them on,
``clknet_1_0__leaf_orx_core_clk_regs`` (a BUFx16f driving 13 leaf
buffers)::

    5_1_grt          GUIDES count 89 sum(dx+dy) 224.01 um layers M1 M2 M3 M4 M5
    5_1_clocks_edit  GUIDES count 68 sum(dx+dy) 228.57 um layers M1 M2 M3

Before the step the net ran on M4 and M5; once three latches hung on it,
the incremental global route took it down to M2 and M3. The global router
gives the clock layers (``set_routing_layers -clock M4-M7``) only to clock
nets that reach no register, so a register on a tree net turns that net
into a leaf, routed on the signal layers. Every leaf buffer on it slowed
with it: routed slew at their inputs went up to 81.2 ps at TT.

A first fix (not committed) left the move in and put each moved latch
beside the buffer that it bypassed, with a slew check at SS before the
move. On run 08's global route that gave 68.6 ps at ``scan_lockup_6_5``
(TT, global-route parasitics), and the net still ran on M2 and M3 only, so
the cause stood. ``50706bf`` leaves the latches on their leaf nets and
lets the routed shift pads balance the scan branches. On run 08's global
route the step then added 72 hold buffers in place of 237, and the net
kept its M4 and M5 guides.

``32242cd`` makes the routed ECO send every signal net through detailed
routing again whenever it adds a cell, with hold repaired to 10 ps, so
that the route of the touched nets alone, which left 504 violations in run
08, is no longer a path that a build can take.

Through the clock step
----------------------

Synthesis through global routing reproduced runs 05 and 08 (flow
constraints, global route)::

    worst slack max 10.1
    worst slack min 11.7

The clock step made the same two gate moves and the same pad as run 08,
moved no latch, and its repair added 72 hold buffers::

    Clock branches: scan_lockup_6_5/CLK (orx_clk) 299.7 ps
    [INFO RSZ-0032] Inserted 72 hold buffers.
    worst slack max 10.7
    worst slack min 15.0

Detailed routing on twelve threads ended clean in 42.6 minutes (flow
constraints, extraction)::

    [INFO DRT-0267] cpu time = 07:11:19, elapsed time = 00:42:37, memory = 25860.43 (MB), peak = 29820.02 (MB)
    worst slack max 30.8
    worst slack min 5.7

Routed ECO
----------

The routed shift ranges at SS, with the latches on their leaves, and the
pad that the ECO chose::

    Shift balance: dsp_clk {373.3 to 427.7} orx_clk {418.5 to 465.8} hclk {404.6 to 443.7} ps, spread 92.5 ps, a pad 26.9 ps
    Shift balance: 1 pads on dsp_clk, 0 on orx_clk, spread 65.6 ps expected
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO: 9 cells added, 82165 nets routed again

The full route ended at 0 violations after 46.5 minutes (51 for the
stage), peak 33.0 GB.

Sign-off
--------

First run, at ``0da661e``, 17 minutes::

    FAIL  clocks       27 of 28 items passed, 847 s
            fail pending/slew/*: nothing fails under the pending row orx_cal:clocks:slew/*: remove the row
    SIGNOFF FAIL orx_cal (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record

The clock slew passed (56.85 ps at TT, ``u_tone_gen/rounded_q[13]``, 0 of
6,246 pins over), and sign-off asked for the stale pending row to go.
Second run, at ``aff93ee``, 17 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  clocks       27 of 27 items passed, 838 s
    SIGNOFF PASS orx_cal: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` is the file that this run recorded.

``signoff run signoff/orx_cal.toml --release -j 8`` on the same clone and
build, pulled to ``9ddf42d`` (the record only), with its own output folder,
passed the release bars in 19 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS orx_cal: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Worst slack under sign-off's constraints and extraction, ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +15.1
     - +275.9
     - +388.5
     - +24.4
     - +14.9
     - +7.7
   * - shift
     - +338.4
     - +516.8
     - +614.5
     - +23.1
     - +14.5
     - +7.5
   * - capture
     - +15.1
     - +275.9
     - +388.3
     - +24.0
     - +14.6
     - +7.5

TNS is 0 in every mode and corner. The worst setup (+15.1 ps, run 08:
+25.9) is an equalizer multiplier path at SS, from ``basis_i[8]`` to
``product_ir_high[22]`` of tap 0; on it an INVx1 drives six loads with 143
ps of slew (161 ps of delay), and a hold buffer from the tree stage sits
behind the launching flop. The worst hold (+7.5 ps, run 08: +10.7) is a
scan path inside the basis accumulator at FF, from
``u_acc_mem[3].word[9]`` to ``u_basis_gen/delay_i[2][9]``.

.. list-table:: Layout, power and cells
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Cells synthesized, placed (no fill)
     - 77,702, 81,726
     - 77,702, 81,558
   * - Cell area, die
     - 10,430 um\ :sup:`2`, 38,390 um\ :sup:`2`
     - 10,418 um\ :sup:`2`, 38,390 um\ :sup:`2`
   * - SLVT share by count (area), utilization routed
     - 27.26% (25.89%), 54.73%
     - 27.32% (25.92%), 54.70%
   * - Wire, vias
     - 431,825 um, 827,067
     - 431,702 um, 826,460
   * - Power on the workload (TT)
     - 134.99 mW
     - 134.98 mW
   * - Static drop VDD, VSS
     - 2.57% (18.0 mV), 2.37% (16.6 mV)
     - 2.57% (18.0 mV), 2.37% (16.6 mV)
   * - Clock slew at registers (TT)
     - 75.2 ps (miss)
     - 56.85 ps

Slew at the lockup latches' clock pins, routed, TT (scratch session on
``5_2_route`` with its extraction): 8.6 to 39.8 ps. The two clock gates
that the step moves onto ``delaynet_2_dsp_clk`` make that net a leaf as
well: ``u_equalizer/u_e0_gate/u_icg/CLK`` reads 89.1 ps there. Sign-off's
clock slew counts registers' clock pins (6,246), not clock gates, so it
does not judge it; it is listed as open.

Hold buffers by the class of endpoint they delay
(``flow/scripts/report_hold_buffers.tcl``; total, scan inputs in shift,
SRAM inputs, functional): tree repair 4,002 (3,250, 217, 535), global
route 4,152 (3,384, 218, 550), clock step 4,214 (3,437, 219, 558), final
4,219 (3,441, 219, 559). Run 08's final count was 4,352.

Own checks
----------

``make own-checks`` ran on the clone, twice: the first run broke off when
the clone was moved under it (absolute paths of the clock controller
fault), the second, and ``make -k own-checks`` after it, ran whole. Every
check passed except the views' port slacks:

::

    shift_SS     scan_out     hold       8    117.08    149.27    +22.38..+32.19  FAIL
    FAIL shift_SS scan_out[2] hold: top 149.27 ps against the block's 117.08 ps, a difference of +32.19 ps
    check_port_slack: FAIL, 1 ports beyond the known differences, 0 errors

A top that reads the views sees 32.19 ps more hold slack at
``scan_out[2]`` in shift at SS than the block has; the known difference
``late_clock_to_output`` allows 0 to 30 ps (run 03 gave +7 to +26). It is a
miss of our own check, listed in the README, and the check and its band
are unchanged. Scratch sessions on the block (``constraints/shift.sdc``) and on a top
that reads the views (as ``views_ports.tcl`` builds it) took the path
apart::

    block  hold: arrival 525.49 ps (clock 390.63 at sum_i[9]), required 408.41 (reference u_dsp_regs/drop_count[29], early 400.41)
    top    hold: arrival 534.75 ps (model arc, rise),            required 385.48 (views' reference, early 377.48)
    block  setup: arrival 615.75 ps, reference late 459.36 ps
    top    setup: arrival 592.68 ps (model arc, fall), views' reference late 439.10 ps

The block's own constraints drive its clock ports
(``constraints/electrical.sdc``), and the views are written without port
drivers, as they must be, so every clock arrival in the views is about 22
ps earlier (the reference register ``u_orx_regs/phase0[5]`` reads 461.9
and 397.9 ps in the block, 439.1 and 377.5 in the views' SDC). For setup
that offset cancels (+2.81 ps). The figures fit a model whose max arcs
carry the late derate (592.68 = 1.05 x 564.5, and the block's 615.75 =
1.05 x (564.5 + 22)) and whose min arcs carry no early derate; this was
inferred from these figures, not read in the tool's source. Then a top
reads about 5% of the early arrival at the port as extra hold slack (27 ps of the 32.19 here; the
rest, a few ps, is not accounted for). The band's written reason, one
clock-to-output table made from the latest arrival, is therefore wrong:
the mechanism is the same as for the inputs' hold (``ocv_inputs_hold``,
0 to 35 ps). The band and its reason are left as they are in this run;
a check that predicts each port's difference from the block's own early
arrival would be tighter than either band.

The inference above is wrong, and the band's reason was right. The run 09
Liberty view holds, for ``scan_out[2]`` at the top's 4 fF, a rise arc of
562.9 ps and a fall arc of 564.5 ps, without derates. The top derates them
itself (views' SDC, 0.95 and 1.05): 0.95 x 562.9 = 534.75 ps is its hold
arrival and 1.05 x 564.5 = 592.7 ps its setup arrival. OpenSTA's timing
model writer sets the derates aside and builds each output edge's table
from the latest arrival, for hold too. In the block without derates the
latest and earliest arrivals at ``scan_out[2]`` are 584.88 and 553.15 ps,
because the earliest path reads the low end of the cells' input capacitance
ranges (BUFx2 input A, 0.38 to 0.52 fF). The check now expects
0.95 x 584.88 - 525.49 = +30.14 ps there (``df3cb6d``), and ``make
own-checks`` passes on this layout with every output within -2.00 to
+2.05 ps of its expected difference.

.. list-table:: Own clock checks, ps (late, without derates, SPEF)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``dsp_clk`` insertion (limit 350)
     - 344.2
     - 260.3
     - 216.3
   * - ``orx_clk`` insertion
     - 289.4
     - 211.2
     - 170.2
   * - ``dsp_clk`` skew, func and capture
     - 57.7
     - 45.2
     - 41.7
   * - ``orx_clk`` skew, func and capture
     - 35.5
     - 23.3
     - 18.8
   * - ``hclk`` skew, func
     - 25.3
     - 14.6
     - 11.1
   * - ``scan_clk`` skew, shift (run 08: 57.0, 47.0, 50.8)
     - 69.3
     - 45.2
     - 46.0
   * - ``scan_clk`` skew, capture
     - 41.4
     - 22.7
     - 15.7

The netlist simulations passed (``scan: 1572 shifts, 6361 bits checked, 0
failed``; ``reset: 1690 samples of the control outputs, 0 failed``; the
clock controllers) and their damaged copies were caught (383 scan bits
failed on the damaged copy); the clock and cell faults were caught.

Stage times
-----------

From the logs' times, four threads unless noted; CI ran beside the first
half hour on ten cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 4.1
   * - Floorplan, grid and scan swap
     - 1.5
   * - Global placement
     - 11.4
   * - Scan stitch and detailed placement
     - 1.1
   * - Clock trees
     - 4.8
   * - Tree repair
     - 4.8
   * - Global routing and repair
     - 10.5
   * - Clock branch step and its repair
     - 4.5
   * - Detailed routing, twelve threads
     - 45.3
   * - Extraction for the ECO
     - 0.7
   * - ECO with a pad, twelve threads
     - 51.1
   * - Final database, GDS and feed points
     - 1.4
   * - Views
     - 4
   * - Sign-off, ten jobs (each of two runs)
     - 17
