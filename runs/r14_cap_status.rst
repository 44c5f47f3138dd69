Run 14: CAP_STATUS start cycle, release 1.2
===========================================

A fresh clone of ``e5bd61a`` (RTL release 3) with an empty build folder
under ``/var/cache``, in ``/work`` beside the locked limits. ``make
flow-final flow-feed`` started at 14:42. During the floorplan the clone
pulled ``10941bf`` (the limits' planned size and the document changes), which
changes no flow input. The stages ran through the GDS and feed points by
16:36, ``make views`` followed, and the views were committed (``efec7a3``)
and pulled, together with the bench's new test (``4725fbf``), which is no
flow input.

``make signoff RECORD=1`` at ``efec7a3`` on that clone and build gave
``SIGNOFF PASS`` (29 passed), but our own checks failed at the clock slew
fault (below)::

    signoff: sign-off command exit 0 in 1631 s; own checks exit 2 in 436 s

The fault was mended (``6a42f3e``), the clone pulled it, and ``make signoff
RECORD=1`` ran again at ``6a42f3e`` on the same build, which make found
current::

    SIGNOFF PASS orx_cal: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: sign-off command exit 0 in 1434 s; own checks exit 0 in 1774 s

``gatesim`` took 1,388 s and 1,200 s of the two sign-off runs, since the
registers run now simulates 300 us.

The README and records of this run were committed (``54c11fa``), the clone
pulled them, and the release bars ran there on the same build; the commit
is tagged ``v1.2``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS orx_cal: 30 passed; not applicable: frozen, antenna, levels, faults

in 1,233 s with twelve jobs.

.. image:: img/r14_final.png
   :width: 600

``img/r14_congestion.png`` shows the routed track use per tile (peak tiles
M2 41%, M3 58%, M4 72%). The worst setup and hold path of each mode, cut
from sign-off's reports by ``scripts/worst_paths.py``, are in
``paths/r14_*.txt``.

The change
----------

``CAP_STATUS.ACCUMULATING`` reported the accumulator's busy register, which
rises one edge after the accumulator takes its start. The start is the
capture's registered ``done_event`` (with ``DSP_CTRL.ACC_EN``), the same
edge that sets ``DONE``, so for one ``dsp_clk`` cycle ``CAP_STATUS`` read
0x0010_0010 (``DONE`` without ``ACCUMULATING``) before the accumulation of
that capture had begun. Firmware that polled in that cycle took the sums,
``ACC_CTRL`` and ``ACC_COUNT`` as final. ``dsp_regs`` now reports
``ACCUMULATING`` as ``acc_busy | acc_start`` (``e5bd61a``). No other
status or interrupt reports the accumulation's run: ``DSP_IRQ.ACC_DONE``
and ``ACC_COUNT`` follow its end, and the capture buffer already blocked an
arm in the ``done_event`` cycle.

The bench run ``test=registers,status_sweep`` (``4725fbf``) ends 28
captures at 28 consecutive ``dsp_clk`` offsets against a train of eight
``CAP_STATUS`` reads and fails on any read with ``DONE`` and without
``ACCUMULATING`` before the accumulation ends. On the RTL before the change
it failed on each of 16 seeds, at the ``done_event`` cycle::

    FAIL at 261757.573 ns: status sweep capture 27: CAP_STATUS read 1 is 00100010, DONE without ACCUMULATING
    status sweep: 224 CAP_STATUS reads, 1 with DONE and not ACCUMULATING

The size check's bar
--------------------

The limits now plan 50,000 cells, so sign-off's size check allows 75,000
logic cells (buffers and ties aside); it allowed 150,000 before. ``signoff
run --only size`` on a fresh synthesis of ``f658107`` (release 1.1's RTL)::

    pass cells: 72467 cells (at most 75000), buffers and ties aside; 50000 planned

and on run 14's netlist, in the full sign-off::

    pass cells: 72402 cells (at most 75000), buffers and ties aside; 50000 planned

The clock slew fault
--------------------

The fault of ``make flow-clock-checks``' slew limit swapped the tree buffer
ahead of the latest ``dsp_clk`` sink for HB1xp67. On this layout that sink
is ``u_dsp_regs/ref_freq0[30]``, on a leaf of ten registers behind the
configuration clock gate, where the weak buffer still met 60 ps::

    tree_slew    6_final_slew_fault func tt      55.9 ps     <= 60 ps  PASS  clkbuf_leaf_10_dsp_core_clk/A
    make[2]: *** [flow/checks.mk:74: flow-clock-fault] Error 1

The fault now weakens the leaf buffer with the most sinks
(``clkbuf_leaf_0_orx_core_clk_regs``, 25 sinks), and the check misses at
one of its pins::

    tree_slew    6_final_slew_fault func tt     266.4 ps     <= 60 ps  MISS  u_tone_gen/u_nco0/phase[10]$_SDFFE_PP0P_/CLK

Stages
------

Global route, no overflow::

    Total          4141185        741584           17.91%             0 /  0 /  0

Detailed route::

    [INFO DRT-0267] cpu time = 08:39:58, elapsed time = 00:51:22, memory = 25052.40 (MB), peak = 29067.57 (MB)
    [INFO DRT-0199]   Number of violations = 0.

Both ECO rounds found nothing to do, so the final database is the detailed
route's::

    worst slack min 9.4
    Shift balance: no pad, the best reaches 59.7 ps
    ECO: no pad and no hold miss, the routed database passes unchanged
    ECO round 2: every endpoint has 2 ps of hold, the database passes unchanged

Stage times (wall clock, from the files' times), four threads unless noted:
synthesis 3.6 min; floorplan, grid and scan swap 1.6; global placement 13.2;
scan stitch and detailed placement 1.2; tree stage 6.2; repair after the
trees 5.7; global route 12.9; clock step 5.2; detailed routing 54.5 (twelve
threads); extraction 0.9; first ECO round 2.7; extraction 0.8; second ECO
round 3.2; final database 0.4; GDS 1.3; views about 14 (beside the
pictures). From synthesis to the feed points 1 h 54 min.

Figures
-------

Sign-off (ps, SS / TT / FF; TNS 0 in every mode and corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (release 1.1)
     - Run 14
   * - func setup
     - +21.6 / +264.4 / +379.6
     - +11.0 / +245.0 / +358.8
   * - func hold
     - +31.2 / +19.6 / +10.2
     - +32.2 / +19.6 / +9.4
   * - shift setup
     - +334.4 / +514.7 / +612.3
     - +270.3 / +446.6 / +541.8
   * - shift hold
     - +24.7 / +17.4 / +10.2
     - +25.7 / +17.5 / +9.3
   * - capture setup
     - +21.6 / +264.4 / +379.5
     - +11.0 / +245.0 / +358.8
   * - capture hold
     - +31.1 / +19.5 / +10.2
     - +32.0 / +19.5 / +9.4
   * - drop VDD / VSS
     - 2.57% / 2.37% at 135.31 mW
     - 2.57% / 2.38% at 135.28 mW
   * - cells synthesized, logic, placed
     - 77,702, 72,467, 81,823
     - 77,640, 72,402, 81,574
   * - hold buffers (scan, SRAM, functional)
     - 5,221 (3,465, 771, 985)
     - 5,104 (3,540, 737, 827)
   * - SLVT share
     - 27.18% (25.81% by area)
     - 27.53% (26.07% by area)
   * - wire, vias
     - 432,642 um, 829,465
     - 431,796 um, 829,342

The worst setup path at SS runs from ``u_equalizer/u_basis/power16[1]`` to
``u_equalizer/u_basis/cube_low_i[25]`` in func and capture; the worst hold
path at FF from ``u_basis_acc/u_basis_gen/delay_i[5][9]`` to
``u_basis_acc/sample_line[0][9]``.

Our own checks (ps, earliest to latest, skew in parentheses, no derates):

.. list-table::
   :header-rows: 1

   * - Clock
     - Run 13, SS / TT / FF
     - Run 14, SS / TT / FF
   * - ``dsp_clk``
     - 304.7-342.9 (38.2) / 225.5-256.4 (31.0) / 181.1-208.5 (27.3)
     - 293.4-340.9 (47.5) / 217.9-253.1 (35.2) / 175.4-204.3 (28.9)
   * - ``orx_clk``
     - 253.2-288.7 (35.5) / 187.2-209.8 (22.7) / 150.5-169.6 (19.1)
     - 268.9-310.8 (41.9) / 197.3-228.0 (30.7) / 157.0-182.5 (25.5)
   * - ``hclk``
     - 218.2-243.3 (25.1) / 161.6-177.6 (15.9) / 128.8-141.5 (12.7)
     - 199.8-232.3 (32.5) / 148.0-170.8 (22.8) / 119.3-138.0 (18.7)
   * - ``scan_clk``, shift
     - 407.8-474.0 (66.2) / 306.5-350.1 (43.6) / 247.6-283.1 (35.5)
     - 411.6-471.1 (59.6) / 309.6-349.6 (40.1) / 251.7-286.1 (34.5)
   * - ``scan_clk``, capture
     - (42.1) / (22.0) / (14.3)
     - 414.3-471.1 (56.8) / 311.4-344.3 (32.9) / 252.6-275.8 (23.1)

The latest ``dsp_clk`` sink at SS is ``u_dsp_regs/ref_freq0[30]``, behind
the configuration clock gate (9.1 ps to the 350 ps limit, short of the
10 ps aim). On the global route that gate's branch already came after the
ungated flops, and the clock step pads only early branches::

    Clock branches: dsp_clk ungated flops 332.8 to 358.4 ps
    Clock branches: u_dsp_regs/gen_config_gate\[1\].u_gate/u_icg (dsp_clk) 359.4 to 361.4 ps, outside

The latest ``orx_clk`` sink is the lockup latch ``scan_lockup_5_3``. The
worst clock-net input slew is 55.9 ps at TT
(``clkbuf_leaf_10_dsp_core_clk/A``, 5,363 pins in func), 61.5 ps at SS and
54.5 ps at FF.

Not checked here
----------------

The setup margin at SS fell from 21.6 to 11.0 ps on a new synthesis (one
gate more in the RTL; 62 cells fewer after synthesis). On the worst path,
``power16[1]`` drives a placement buffer (``place4530``, BUFx10, 47 loads
and 57 fF), and the OR4x1 behind it reads 192 ps with its wire. No other
path was studied, and the flow did not repair it, since it meets timing.
The clock step, on which the open item on ``dsp_clk`` margin rests, was not
changed in this run.

Our own checks passed whole at ``6a42f3e``; among their lines::

    check_port_slack: PASS, 6 mode and corner pairs within 4.0 ps or a known difference
    scan: 1572 shifts, 6361 bits checked, 0 failed
    reset: 1690 samples of the control outputs, 0 failed
    u_occ_dsp: occ: 12099 passed, 0 failed, 20 s
