Run 10: count gate behind a named delay buffer
==============================================

Run 10 is a fresh clone of ``f26a333`` (branch ``run10``), built by make
from an empty build folder through the routed ECO, the GDS, the feed points
and the views. Sign-off and our own checks were not run on it, so it is not
signed off and main keeps run 09's flow.

Cause
-----

On run 09 the latest ``dsp_clk`` registers were ``u_basis_acc/acc_count``
(344.2 ps routed at SS), behind the count gate. The clock step moves a late
gate up past the delay buffer that drives it, but it matched the buffer's
full name against ``delaybuf_*``, and the tree builder had named this one
``u_basis_acc/u_count_gate/delaybuf_3_dsp_clk``. The step now matches the
last part of the name.

::

    Clock branches: u_basis_acc/u_count_gate/u_icg moves ahead of u_basis_acc/u_count_gate/delaybuf_3_dsp_clk (34.5 ps), 366.7 to 366.9 ps

The global route and the ECO's detailed route of run 10 end clean::

    Total          4141122        741866           17.91%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Figures
-------

Read in scratch sessions on the detailed route with its SPEF, at SS
without derates, for run 09 and run 10 alike.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - latest ``dsp_clk`` register
     - 344.8 ps (``acc_count[14]``)
     - 340.4 ps (``u_capture/bank_wdata[21]``)
   * - hold buffers added by the clock step
     - 72
     - 85
   * - routed ECO
     - 1 shift pad, 8 hold buffers
     - 1 shift pad, 13 hold buffers, 0 violations

The new latest branch is the capture data gate's, on a leaf buffer fed
from ``delaynet_2_dsp_clk``, so run 10 is still 1.3 ps short of run 03's
insertion margin (339.1 ps).

Not kept
--------

A BUFx4 of its own ahead of each gate that moves onto a net driving only
buffers was tried from run 09's global route in a scratch session. The net's
slew stayed as it was (144 ps at ``macro_clkbuf_23`` at SS), and the e0
branch came 38 ps later (402.0 against 364.4 ps at the global route), so it
was taken out before run 10 started.

Not done
--------

Sign-off, the views' commit, our own checks, the layout picture and the
worst paths of run 10 were not made in this session.
