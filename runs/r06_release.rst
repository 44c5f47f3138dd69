Run 06: release 1.0 from a clean checkout
=========================================

``make signoff RECORD=1`` on a fresh clone of the release commit ``a620bab``
(tag ``v1.0``), with an empty build folder. Every stage ran by make, from
synthesis through routing, the ECO, the GDS and the views, to sign-off, in
203 minutes::

    PASS  rebuilt      11 of 11 items passed, 2 s
    SIGNOFF PASS orx_cal: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout is run 05's. The final netlist and DEF equal run 05's byte for
byte, the SPEF differs only in its date line, and every figure that
sign-off writes to ``runs/signoff.csv`` came out the same, so the file is
unchanged. The views that make wrote equal the committed ones, which
sign-off's ``rebuilt`` check confirms for the LEF and the nine Liberty
files. The pictures, paths and own-check figures of ``r05_closure.rst``
therefore hold for the release.

``signoff run signoff/orx_cal.toml --release -j 6`` on the same clone and
build, with its own output folder, passed the release bars in 48 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS orx_cal: 30 passed; not applicable: frozen, antenna, levels, faults

The two own-check misses in ``signoff/pending`` (``dsp_clk`` insertion and
shift skew) are our own checks, which sign-off does not make, so they do
not hold the release back; ``make own-checks`` still fails on them.

The ECO stage again passed the database
unchanged::

    worst slack max 25.5
    worst slack min 4.7
    ECO: no hold miss, the routed database passes unchanged

Detailed routing ended as in run 05::

    [INFO DRT-0267] cpu time = 12:06:08, elapsed time = 01:13:32, memory = 24917.64 (MB), peak = 29799.73 (MB)

Stage times
-----------

From the stages' log times, four threads unless noted. A trial build ran
beside this one from global placement on, and beside sign-off, which
slowed both.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 7.7
   * - Floorplan, grid and scan swap
     - 3.0
   * - Global placement
     - 23.5
   * - Scan stitch and detailed placement
     - 1.8
   * - Clock trees
     - 8.6
   * - Tree repair
     - 8.7
   * - Global routing and repair
     - 18.0
   * - Detailed routing, twelve threads
     - 78.5
   * - Extraction and ECO, twelve threads
     - 5.4
   * - Final database, GDS and feed points
     - 2.5
   * - Views, three sessions at a time
     - 8.4
   * - Sign-off, twelve jobs
     - 37
