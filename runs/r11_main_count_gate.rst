Run 11: the count gate on main, and make signoff with our own checks
=====================================================================

A fresh clone of ``52cf93c`` with an empty build folder, built by
``make signoff RECORD=1``: every stage from synthesis to the GDS and the
views, then the sign-off command and our own checks side by side. The
commit holds run 10's clock step fix on main (``2ce3102``: a delay buffer is
matched by the last part of its name, so the count gate behind
``u_basis_acc/u_count_gate/delaybuf_3_dsp_clk`` moves up) and the new
``make signoff`` (``52cf93c``). It was started as the fallback release
build, while the tree changes of run 12 were tried; the tree-slew check did
not exist at this commit.

Verdict
-------

::

    FAIL  rebuilt      2 of 11 items passed, 1 s
            fail views/orx_cal_capture_FF.lib: 183 entries differ from build/flow/views/orx_cal_capture_FF.lib: ...
    SIGNOFF FAIL orx_cal (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every other check passed. ``rebuilt`` compares the committed views with
the ones that this layout gives, and the committed views are run 09's, so
it must fail until they are renewed; run 09 and run 12 commit the views
between the flow and the sign-off run for this reason.

Figures
-------

Sign-off's worst slack, ps (setup SS / TT / FF, then hold SS / TT / FF):

::

    func     +25.8 +272.1 +388.8 | +25.2 +15.8 +9.5
    shift   +336.0 +514.2 +612.0 | +20.1 +15.4 +9.3
    capture  +25.8 +272.1 +387.0 | +24.8 +15.5 +9.3

Our clock checks on the routed layout (``make flow-clock-checks``, part of
``make own-checks``): ``dsp_clk`` insertion 340.2 ps at SS
(``u_capture/bank_wdata[21]``), 262.8 TT, 218.7 FF; ``dsp_clk`` skew 53.0
ps at SS; shift skew 68.8 / 47.1 / 47.9 ps. The global route ended with no
overflow (``Total 4141122 741866 17.91% 0 / 0 / 0``), the clock step added
85 hold buffers, and the routed ECO ended at 0 violations. Clock slew at
the registers 56.12 ps at TT; drop 2.57% at 134.98 mW.

So run 10's figure held on main: the latest ``dsp_clk`` register came 4.0
ps earlier than on run 09 (344.2 ps), 9.8 ps inside the limit.

Our own checks
--------------

``make own-checks`` ran beside the command (``signoff: sign-off command
exit 1 in 1484 s; own checks exit 2 in 2488 s``, niced beside run 12's
detailed route). Every check passed, but one of the views' faults was not
caught where it should be::

    shift_SS     scan_out     hold       8    121.15    123.78     +2.63..+26.21  late_clock_to_output (off expected -0.84..-0.78)
    make[2]: *** [flow/views.mk:122: views-fault] Error 1

The fault makes the ``scan_out[2]`` clock-to-output arc 5% faster in the
shift view at SS. On this layout that moved the port's hold difference from
its expected +30.20 ps to +2.63 ps, and the check let any difference under
4 ps pass before it looked at the expectation. The fault was still caught,
but only by the setup row. Since ``aa29e28`` a port with an expected
difference is held to it; on run 11's views the check still passes, and on
the fault it now fails at hold::

    FAIL shift_SS scan_out[2] hold: top 123.78 ps against the block's 121.15 ps, a difference of +2.63 ps, expected +30.20 ps
