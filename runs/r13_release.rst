Run 13: release 1.1
===================

A fresh clone of ``e2e251b`` with an empty build folder under
``/var/cache``, in ``/work`` beside the locked limits. ``make flow-final
flow-feed views`` started at 00:43 and built synthesis through detailed
routing. While detailed routing ran, the second ECO round was written
(``afd309e``) and the clone pulled it, before the first ECO round began;
that commit changes no input of the stages before the ECO, and the first
round's script only in its comment. The running make, which had read the
makefiles of ``e2e251b``, ran the first round and then stopped at the final
stage, which now reads the second round's database; a second ``make
flow-final flow-feed views`` at 03:01 ran the second round, the final
database, GDS, feed points and views. The views were committed
(``70d7079``) and the clone pulled that commit. The logs of the thirteen stages
before the ECO (synthesis to detailed routing) equal run 12's, line for
line, once lines with times, memory figures and folder names are left
aside.

``make -n signoff RECORD=1`` was then used to list what would run, and it
ran the sign-off command itself (make runs a recipe line that calls
``$(MAKE)`` even under ``-n``, and ``signoff-checks`` calls the command and
``$(MAKE) own-checks`` on one line; the own checks did not start, their log
folder missing). That run failed only ``slack``, on the pending row of run
12's miss: "nothing fails under the pending row orx_cal:slack:hold/shift/FF:
remove the row". The row was removed (``ffa8ebb``), the clone pulled it, and
``make signoff RECORD=1`` ran at ``ffa8ebb`` on the same clone and build,
finding every stage current.

.. image:: img/r13_final.png
   :width: 600

``img/r13_congestion.png`` shows the routed track use per tile. The worst
setup and hold path of each mode, cut from sign-off's reports by
``scripts/worst_paths.py``, are in ``paths/r13_*.txt``.

The changes: the routed ECO
---------------------------

Run 12 missed one shift hold path at FF under sign-off's constraints
(-0.37 ps, ``scan_in[7]`` into the scan input of
``u_tone_gen/u_sine_table/g_port[2].magnitude[1]``), where the routed ECO
had reported every hold endpoint repaired to 10 ps. Two causes were
examined in scratch sessions on run 12's databases.

**One SPEF read for two corners** (``e2e251b``). The ECO stage times SS
and FF in one session and read the extracted SPEF once, without
``-corner``. On run 12's final database and SPEF, at this endpoint:

.. list-table:: FF, ps
   :header-rows: 1

   * - Session
     - Capture clock at the flop
     - Hold slack
   * - sign-off, shift, FF alone
     - 289.06
     - -0.37
   * - flow constraints, FF alone
     - 289.06
     - +0.05 (another reference register)
   * - flow constraints, SS then FF, SPEF read once (the ECO as it was)
     - 280.55
     - -0.28
   * - flow constraints, FF then SS, SPEF read once
     - 289.06
     - -0.03 (SS then read 471.9 ps at the flop, against 459.1)
   * - flow constraints, SS and FF, SPEF read for each corner
     - 289.06
     - -0.05
   * - shift constraints, SS and FF, SPEF read for each corner
     - 289.06
     - -0.39

Read once, the SPEF served the first corner as sign-off's sessions do and
the second otherwise; how the timer shares one read between corners was
not traced. At this endpoint launch reference and capture moved alike, so
the slack moved by only 0.2 ps: this was not the miss's cause, but the
ECO now reads the SPEF for each corner. The budget of a port counts from a
reference register near the mean arrival, which each session picks for
itself, so the flow's and sign-off's slack at a port part by up to about
half a picosecond here. No other flow stage reads a SPEF in a session of
several corners (``views_timing.tcl``, ``views_ports.tcl`` and
``report_clocks.tcl`` load one corner).

**The new cells' nets** (``afd309e``). The ECO repairs hold on the routed
database, then routes every signal net again. Repair times the nets of
the delay cells it adds from placement estimates. On run 12 the input
buffer of ``scan_in[7]`` drove 100 um of wire to the scan input (17.15 fF,
117.6 ps of slew at the pin, 1.22 ps of hold time); the first round put
``hold10711`` 50 um along that way and read its two new nets at 11.85 and
10.22 fF of wire, the path at +16.05 ps. The route gave 6.55 and 8.75 fF,
and the sharper edge at the pin raised its hold time to 6.56 ps: the path
read -0.05 ps in the flow's own session and -0.37 in sign-off's.

A second ECO round (``eco2.tcl``, database ``5_4_eco``) now measures the
first round's routed and extracted database, and repairs and routes again
only when an endpoint is under 2 ps. On run 12's routed state (repair only,
not routed) it found two endpoints under 10 ps at FF and added two delay
cells; the one at the port read +12.00 ps on nets of 0.69 and 0.50 fF.

The hold-buffer report (``flow/scripts/report_hold_buffers.tcl``) counted
only buffers named ``holdN`` at the top and skipped the ones that repair
names inside a module (``u_basis_acc/u_basis_gen/hold10511``): on run 12's
final database it counted 4,303 of 5,226. ``439b456`` counts both, so run
09's figures (4,219 final) and earlier ones are undercounts.

Stages
------

The first ECO round (shift balance, then hold under the flow constraints,
now with the SPEF read for each corner)::

    worst slack max 17.5
    worst slack min -11.4
    Shift balance: no pad, the best reaches 64.9 ps
    [INFO RSZ-0032] Inserted 40 hold buffers.
    ECO: 40 cells added, 82419 nets routed again
    [INFO DRT-0267] cpu time = 06:27:38, elapsed time = 00:38:01, memory = 27798.76 (MB), peak = 32363.25 (MB)
    [INFO DRT-0199]   Number of violations = 0.

The second round, on the first round's extraction::

    worst slack max 18.1
    worst slack min 0.6
    u_tone_gen/u_sine_table/g_port[2].magnitude[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  303.56  304.17    0.61 (MET)
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    ECO round 2: 11 cells added, 82430 nets routed again
    [INFO DRT-0267] cpu time = 06:31:09, elapsed time = 00:40:03, memory = 28459.76 (MB), peak = 32526.36 (MB)
    [INFO DRT-0199]   Number of violations = 0.

So the first round left ``scan_in[7]`` at +0.61 ps in the flow's session
(sign-off's would read about 0.3 ps less), and the second round took it and
eleven other endpoints under 10 ps back to 10 ps.

Global route, no overflow (as run 12)::

    Total          4141122        743185           17.95%             0 /  0 /  0

Stage times (wall clock, from the files' times), four threads unless
noted: synthesis 4.1 min; floorplan, grid and scan swap 1.6; global
placement 12.4; scan stitch and detailed placement 1.1; tree stage 5.2;
repair after the trees 5.8; global route 10.5; clock step 4.5; detailed
routing 43.1 (twelve threads; the router's own figure 40.4); extraction
0.7; first ECO round 42.5 (twelve threads, beside two scratch sessions of
three threads); extraction 0.5; second ECO round 44.0 (twelve threads,
beside CI at nice 10 for its first nine minutes); final database 1.2; GDS
0.3; feed points and views about 8. From synthesis to the views about 3 h
5 min of stage time, and 7 minutes more between the two make runs.

Hold buffers by the class of endpoint they delay
(``flow/scripts/report_hold_buffers.tcl`` of ``439b456``; total, scan
inputs, SRAM inputs, functional): tree repair 4,640 (3,184, 761, 695),
global route 4,850 (3,341, 770, 739), clock step 5,170 (3,456, 771, 943),
first ECO round 5,210 (3,464, 771, 975), final 5,221 (3,465, 771, 985).

Sign-off
--------

``make signoff RECORD=1`` at ``ffa8ebb``, the command with ten jobs beside
our own checks::

    PASS  slack        54 of 54 items passed, 510 s
    PASS  clocks       27 of 27 items passed, 777 s
    SIGNOFF PASS orx_cal: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: sign-off command exit 0 in 1073 s; own checks exit 0 in 1300 s

``record`` was not applicable ("14 figures were written to
runs/signoff.csv, not compared"); the file is committed with this record.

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
     - +21.6
     - +264.4
     - +379.6
     - +31.2
     - +19.6
     - +10.2
   * - shift
     - +334.4
     - +514.7
     - +612.3
     - +24.7
     - +17.4
     - +10.2
   * - capture
     - +21.6
     - +264.4
     - +379.5
     - +31.1
     - +19.5
     - +10.2

Setup and hold TNS are 0 in every mode and corner (no endpoint misses).
Other figures of sign-off: clock slew at the registers 55.85 ps at TT;
drop 2.57% (18.0 mV) at 135.31 mW; 81,823 placed cells, 77,702 from
synthesis, 72,467 logic cells; 432,642 um of wire and 829,465 vias; no
router or DRC violation.

Our clock and cell checks (``make own-checks``, beside the command), all
passing:

.. list-table:: Clock latency, earliest to latest sink (skew), ps, own checks on the final database with its SPEF
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - ``dsp_clk``
     - ``func``, ``capture``
     - 304.7 to 342.9 (38.2)
     - 225.5 to 256.4 (31.0)
     - 181.1 to 208.5 (27.3)
   * - ``orx_clk``
     - ``func``, ``capture``
     - 253.2 to 288.7 (35.5)
     - 187.2 to 209.8 (22.7)
     - 150.5 to 169.6 (19.1)
   * - ``hclk``
     - ``func``
     - 218.2 to 243.3 (25.1)
     - 161.6 to 177.6 (15.9)
     - 128.8 to 141.5 (12.7)
   * - ``scan_clk``
     - ``shift``
     - 407.8 to 474.0 (66.2)
     - 306.5 to 350.1 (43.6)
     - 247.6 to 283.1 (35.5)
   * - ``scan_clk``
     - ``capture``
     - 407.8 to 449.9 (42.1)
     - 306.5 to 328.5 (22.0)
     - 247.6 to 261.9 (14.3)

Slew at every clock-net input pin: 55.9 ps at TT
(``u_tone_gen/rounded_q[13]``, 5,389 pins in shift and capture, 5,375 in
func), 67.6 ps at SS (``u_occ_dsp/_20_/A``, the root OR), 52.1 ps at FF.
SLVT share 27.18% by count (22,236 of 81,823 cells), 25.81% by area;
utilization 54.78%. The views' port slacks are within 4 ps or a known
difference in all six mode and corner pairs, and every fault of the own
checks was caught (scan shift: 6,361 bits, none failed; its fault 383).

The latest ``dsp_clk`` sink is still ``u_equalizer/coef_active[13]``,
behind the coefficient gate that the clock step pads: 342.9 ps at SS,
7.1 ps inside the limit (run 12: 341.2). The two full reroutes of the ECO
moved it by 1.7 ps. The 10 ps aim is not met.

Sign-off's mean clock arrival at the registers (``clock_arrival_*`` in its
report), ps, SS / TT / FF: ``dsp_clk`` 314.7 / 235.0 / 190.3, ``orx_clk``
257.7 / 191.1 / 154.1, ``hclk`` 217.8 / 160.9 / 129.3 in ``func``;
``scan_clk`` 419.8 / 318.2 / 260.7 in ``shift`` and 407.0 / 305.3 / 247.8
in ``capture``. In ``capture`` the fast clocks come within 0.21 ps of
``func``.

Release
-------

The record, README and notes were committed (``c1ad6ca``, ``93fc426``), the
clone pulled them, and ``signoff run signoff/orx_cal.toml --release -j 12
--out build/signoff_release`` ran on the same clone and build at
``93fc426``, in 992 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS orx_cal: 30 passed; not applicable: frozen, antenna, levels, faults

``93fc426`` is tagged ``v1.1``. The tag ``v1.0`` was not in this checkout
of the repository and was set again on ``a620bab``, the commit that it
named.

What this run leaves open
-------------------------

- The ``dsp_clk`` margin (above).
- The ECO rounds route every signal net again (38 and 40 minutes here);
  a third round is not made, so a miss that the second round's own route
  leaves would reach sign-off. Sign-off is the only check of the second
  round's routed slack.
- ``make -n signoff`` runs the sign-off command (above); use ``make -n
  flow-final flow-feed views`` to see which stages would run.
