Run 08: clock branch step and shift pads in make
================================================

The flow of ``48befb8`` with the ECO of ``91da43b``, built by make in an
empty build folder: ``make flow-grt`` in the working copy while it moved
from ``38e43fe`` to ``48befb8`` (no input of synthesis to global routing
changed on the way), then ``make flow-final flow-feed`` and ``make views``
at the commits named below. No database was marked current by hand; the ECO
stage was made four times, since its script changed three times, and each
time make remade it and the stages after it.

.. image:: img/r08_final.png
   :width: 600

``img/r08_congestion.png`` shows the routed track use per tile. The worst
setup and hold path of each mode, cut from sign-off's reports by
``scripts/worst_paths.py``, are in ``paths/r08_*.txt``.

Through global routing
----------------------

Synthesis through global routing reproduced run 05: the same tree stage
lines, the same global-route repair counts and the same slack (flow
constraints, global route)::

    worst slack max 10.1
    worst slack min 11.7

The clock branch step of run 07, now the ``flow-clocks`` stages, gave the
trial's edits and figures again (``5_1_clocks_edit``, ``5_1_clocks``)::

    Clock branches: u_basis_acc/u_sample_gate/u_icg moves ahead of delaybuf_0_dsp_clk (38.3 ps), 374.6 to 379.6 ps
    Clock branches: u_equalizer/u_e0_gate/u_icg moves ahead of delaybuf_0_dsp_clk (38.3 ps), 378.9 to 380.0 ps
    Clock branches: a pad ahead of u_dsp_regs/u_read_gate/u_icg, 310.3 to 312.0 ps
    [INFO RSZ-0032] Inserted 237 hold buffers.
    worst slack max 10.7
    worst slack min 15.0

Seven lockup latches moved up past their leaf buffers. Global routing had
no overflow. Detailed routing on twelve threads ended clean after 43
minutes, with the trial's routed figures (flow constraints, extraction)::

    worst slack max 28.3
    worst slack min 2.9

Shift pads
----------

The ECO stage read the routed extraction and measured each domain's
``scan_clk`` latency range at SS (midway between early and late, with the
mode's derates)::

    Shift balance: dsp_clk {373.7 to 427.4} orx_clk {421.1 to 455.1} hclk {407.1 to 419.1} ps, spread 81.4 ps, a pad 26.9 ps
    Shift balance: 1 pads on dsp_clk, 0 on orx_clk, spread 54.5 ps expected

The global-route estimate on the same layout read the dsp and orx
midpoints 14 ps apart (routed: 37.5 ps) and a spread of 62.5 ps, for
which a pad would not help, which is why the pads are decided on the
routed extraction and not at global route.

First ECO: only the touched nets
--------------------------------

The first ECO (``48befb8``) added the pad, found no hold miss under 5 ps,
and routed the pad's two nets again. The router's first pass ran over the
whole die and left 504 spacing violations on M1 and M2 in areas that the
ECO had not touched; the second pass did not reduce them, and the third
stopped::

    Viol/Layer          M1     M2     M3
    Metal Spacing      192    311      1
    [ERROR DRT-1231] Pin u_basis_acc/u_acc_mem\[0\].word\[0\]$_DFF_P_/SI does not have access point

The stage's retry then failed to find that instance, because the database
holds the name with its brackets escaped (``a12a3ea`` looks it up as the
router prints it). On the second ECO the retry took that net's wires away
and routed again, and the first pass ended with 1,013 violations, so the
run was stopped. This is the first time the ECO's routing path ran on a
routed database; runs 05 to 07 passed it unchanged.

Second ECO: every net again
---------------------------

``61e4d5f`` routes every signal net again along its guides when pads are
added, and repairs hold to 10 ps then, since a full route moves slack by a
few picoseconds. The pad and 11 hold buffers (12 endpoints under 10 ps)
went in::

    ECO: 12 cells added, 82333 nets routed again

The route converged as the flow's own does (21,157 violations after the
first pass, 0 after the seventh, 40 minutes), and the stage then stopped
before writing its database::

    [ERROR ODB-0269] Unable to open $build_dir/reports/route_eco_drc.rpt to write markers

``tee`` runs its command without substitution, so the report's path
reached the router as written. ``91da43b`` passes the command with the
path substituted (tried on a small script first), and the ECO was made a
fourth time.

This time the stage wrote its database (39 minutes in all, 35 of them in
detailed routing, 0 violations, 431,825 um of wire and 827,067 vias
against the first route's 431,711 um and 826,542).

Results
-------

``make signoff RECORD=1 SIGNOFF_JOBS=10`` at ``e741569`` (the views of
this layout committed first, so that ``rebuilt`` compares them), on the
build above, in which make found every stage current::

    FAIL  clocks       24 of 27 items passed, 694 s
            fail slew/func/TT: 75.249 ps (at most 60), scan_lockup_6_5/CLK; 2 of 6246 pins over
    SIGNOFF FAIL orx_cal (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, ``rebuilt`` 11 of 11 among them. With the miss
listed in ``signoff/pending``, ``signoff run --only clocks`` on the same
build reads ``OPEN  clocks  24 of 27 items passed``. The
``runs/signoff.csv`` that the run wrote was not committed, so the record
stays that of run 05, the signed-off layout.

The clock slew miss comes from the clock branch step, which run 07 never
took to sign-off. Three lockup latches moved up past their leaf buffers
onto the same upper net, ``clknet_1_0__leaf_orx_core_clk_regs`` (a
BUFx16f driving 13 leaf buffers), 29 to 47 um from its driver. Slew at
their clock pins, TT, read in a scratch session::

    Latch             routed (SPEF)   global route
    scan_lockup_6_5   75.2 ps         91.4 ps
    scan_lockup_7_6   69.8 ps         85.7 ps
    scan_lockup_4_1   46.7 ps         52.7 ps

The four other latches stay at 9 to 30 ps. Global-route parasitics read
the slew higher than the extraction, so the clock step can see it where it
decides: a latch whose slew on the upper net would pass the limit needs a
buffer of its own there, or stays on its leaf. Not done in this run.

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
     - +25.9
     - +263.6
     - +389.0
     - +28.6
     - +17.6
     - +10.7
   * - shift
     - +341.7
     - +518.9
     - +616.0
     - +24.4
     - +17.2
     - +10.7
   * - capture
     - +25.9
     - +263.6
     - +388.8
     - +28.2
     - +17.3
     - +10.7

TNS is 0 in every mode and corner. The worst hold rose from +3.8 ps (run
05, ``scan_in[7]`` in shift at FF) to +10.7 ps, a scan path inside the
basis accumulator at FF in all three modes; the worst setup (+25.9 ps) is
an equalizer multiplier path at SS.

.. list-table:: Layout, power and cells
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 08
   * - Cells synthesized, placed (no fill)
     - 77,702, 81,476
     - 77,702, 81,726
   * - Cell area, die
     - 10,412 um\ :sup:`2`, 38,390 um\ :sup:`2`
     - 10,430 um\ :sup:`2`, 38,390 um\ :sup:`2`
   * - SLVT share by count, utilization routed
     - 27.34%, 54.68%
     - 27.26%, 54.73%
   * - Wire, vias
     - 431,711 um, 826,542
     - 431,825 um, 827,067
   * - Power on the workload (TT)
     - 134.98 mW
     - 134.99 mW
   * - Static drop VDD, VSS
     - 2.57% (18.0 mV), 2.37% (16.6 mV)
     - 2.57% (18.0 mV), 2.37% (16.6 mV)
   * - Clock slew (TT)
     - 57.7 ps
     - 75.2 ps (miss)

Hold buffers by the class of endpoint they delay
(``flow/scripts/report_hold_buffers.tcl``): 4,002 after the tree (3,250
on scan inputs in shift, 217 on SRAM inputs, 535 functional), 4,152 after
global route (3,384, 218, 550), 4,345 after the clock step (3,555, 219,
571) and 4,352 in the final database (3,560, 219, 573). The ECO's log
counts 11 inserted; the report, which classes buffers by name and
endpoint, finds 7 more than at the clock step.

Own checks
----------

``make own-checks`` ran whole on the final database and passed: every
clock check (``check_clock_limits: 9 reports, 0 misses, 0 unreadable``),
the cell checks, both faults, the netlist simulations with their faults
(``scan: 1572 shifts, 6361 bits checked, 0 failed``), the views' port
slacks (``check_port_slack: PASS, 6 mode and corner pairs within 4.0 ps
or a known difference``) and the damaged views.

.. list-table:: Own clock checks, ps (late, without derates, SPEF)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``dsp_clk`` insertion (run 05 at SS: 351.0, miss)
     - 343.6
     - 260.7
     - 216.7
   * - ``orx_clk`` insertion
     - 287.8
     - 219.3
     - 181.2
   * - ``dsp_clk`` skew, func and capture
     - 57.0
     - 45.6
     - 42.0
   * - ``orx_clk`` skew, func and capture
     - 49.4
     - 45.2
     - 41.2
   * - ``hclk`` skew, func
     - 23.1
     - 20.8
     - 19.0
   * - ``scan_clk`` skew, shift (run 05: 91.3, 62.9, 48.5)
     - 57.0
     - 47.0
     - 50.8
   * - ``scan_clk`` skew, capture
     - 14.2
     - 12.8
     - 14.5

So the two own-check misses of the release are closed on this layout, and
sign-off's clock slew is broken by the step that closed them.

After the run
-------------

``bf3d722`` reads a pad's delay in ``shift_pads.tcl`` with the arrival proc of
``clock_trim.tcl`` in place of one of its own. A scratch session on this
build's ``4_1_cts`` printed the same ranges, pad delay (26.9 ps) and
effect of three trial pads before and after. The ECO of this build was not
made again with it, so make now finds ``5_3_eco`` older than its script.

Stage times
-----------

Four threads unless noted; this machine ran global placement in 13 minutes
against run 06's 23.5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 4.4
   * - Floorplan, grid and scan swap
     - 1.7
   * - Global placement
     - 13.0
   * - Scan stitch and detailed placement
     - 1.1
   * - Clock trees
     - 5.1
   * - Tree repair
     - 5.3
   * - Global routing and repair
     - 9.9
   * - Clock branch step and its repair
     - 4.3
   * - Detailed routing, twelve threads
     - 43.0
   * - Extraction for the ECO
     - 0.7
   * - ECO with pads, twelve threads
     - 39.1
   * - Final database and GDS
     - 1.0
   * - Views
     - 4.0
   * - Sign-off, ten jobs
     - 15
