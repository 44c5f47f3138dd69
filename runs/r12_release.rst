Run 12: clock trees without long hops, one shift hold miss
==========================================================

A fresh clone of ``15c2e7a`` with an empty build folder under
``/var/cache``, in ``/work`` beside the locked limits, built by
``make signoff RECORD=1``. Synthesis through the views ran by make; the
global route stage was stopped once by mistake as it began (at 20:56,
another job's process group was ended) and make resumed from it, the stages
before it being complete. The make run was then ended as its checks began,
the views that it had written were committed, the clone pulled that commit
and ``make signoff RECORD=1`` ran again, finding every stage current. No
flow input changed after ``15c2e7a``; the later commits change the views,
our port-slack check (``aa29e28``), the record and the documents.

.. image:: img/r12_final.png
   :width: 600

``img/r12_congestion.png`` shows the routed track use per tile. The worst
setup and hold path of each mode, cut from sign-off's reports by
``scripts/worst_paths.py``, are in ``paths/r12_*.txt``.

The changes
-----------

**Hops inside the clock trees** (``15c2e7a``). On run 10's routed layout
at TT, 9 clock-net input pins read more than 60 ps: six SRAM clock buffers
(up to 154.0 ps at ``macro_clkbuf_23``), the e0 gate and the ``scan_clk``
port buffer. Each SRAM clock buffer stood beside its SRAM and hung from the
tree net whose arrival matched the registers', 100 to 170 um away, so the
tree net drove the whole hop; two of them shared ``delaynet_2_dsp_clk``,
which also fed the e0 gate and the capture data gate's leaf. The
``scan_clk`` port drove 122 um of wire to the tree's root buffer alone.

Tried from run 10's placement (scratch build, three threads), each judged
on the global route at TT with global-route parasitics
(``FLOW_PARASITICS=global_routing`` in ``report_clocks.tcl``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst clock-net input slew, TT
     - Outcome
   * - run 10 as built
     - 144.7 ps, ``macro_clkbuf_23/A``
     - baseline
   * - SRAM buffer halfway between tree buffer and SRAM, hops up to 110 um
     - 134.0 ps, ``u_cap_bank[9]`` clock pin
     - not kept: the SRAM clock pin is 25 fF, and the buffer then drove half the hop to it
   * - buffer beside the SRAM, one BUFx12f beside the tree buffer, hops up to 100 um
     - not routed
     - not kept: four SRAMs far from early tree nets came 26 to 60 ps after the target (411.8 against 351.9 ps)
   * - buffer beside the SRAM, a chain of BUFx12f of at most 90 um each, the first beside the tree buffer
     - 80.2 ps, ``clkbuf_leaf_11_dsp_core_clk/A``
     - kept; SRAM latencies within -10 to +17 ps of the target
   * - the same, and a BUFx12f for tree-buffer loads beyond 85 um
     - 68.2 ps, ``u_tone_gen/rounded_q[12]`` (a register; 55.5 ps routed)
     - kept; one buffer added, ahead of three leaf buffers 106 to 109 um from ``clkbuf_1_1__f_dsp_core_clk``

The ``scan_clk`` port now drives a BUFx16f beside it and one halfway to
the root buffer. The tree stage of run 12 printed::

    Long hops: clkbuf_1_1__f_dsp_core_clk drives 3 loads beyond 85 um, now through clkbuf_far_1
    Scan clock port: a buffer beside the port, 1 halfway
    Shift balance: 5 pads, dsp_clk {423.3 to 479.8} orx_clk {437.8 to 479.6} hclk {424.8 to 462.5} ps

and its SRAM clock latencies at placement ran from 347.9 to 362.3 ps
against 351.9.

**The count gate** (``2ce3102``, run 10's fix on main; run 11). With the
hops off the tree nets, no gate branch came late any more, and the clock
step moved no gate in run 12; it padded six early branches::

    Clock branches: dsp_clk ungated flops 335.2 to 358.4 ps
    Clock branches: a pad ahead of u_equalizer/u_coef_gate/u_icg, 312.5 to 323.6 ps
    [INFO RSZ-0032] Inserted 320 hold buffers.

Stages
------

Global route, no overflow::

    Total          4141122        743185           17.95%             0 /  0 /  0

Detailed routing on twelve threads, beside run 11's sign-off and own
checks (niced)::

    [INFO DRT-0267] cpu time = 07:20:06, elapsed time = 00:50:57, memory = 25756.86 (MB), peak = 29605.36 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 17.5
    worst slack min -11.7

The routed ECO (shift balance, then hold under the flow constraints)::

    Shift balance: dsp_clk {399.2 to 435.2} orx_clk {417.0 to 465.9} hclk {401.0 to 440.5} ps, spread 66.7 ps, a pad 28.2 ps
    Shift balance: no pad, the best reaches 64.9 ps
    [INFO RSZ-0032] Inserted 56 hold buffers.
    ECO: 56 cells added, 82435 nets routed again

Stage times (wall clock, from the logs): synthesis 4.5 min, floorplan to
detailed placement 16, tree stage 6.5, repair after the trees 7, global
route 10.5, clock step 4, detailed routing 54.5 (beside other work),
extraction 1, routed ECO 45 (beside nothing else), final database, GDS,
feed points and views about 10.

Sign-off
--------

``make signoff RECORD=1`` at ``fcf0bd4`` on the same clone and build, the
command with ten jobs beside our own checks::

    PASS  rebuilt      11 of 11 items passed, 1 s
    FAIL  slack        53 of 54 items passed, 466 s
            fail hold/shift/FF: -0.000366 ns (at least 0), scan_in[7] to u_tone_gen/u_sine_table/g_port[2].magnitude[1]$_DFF_P_/SI; 1 of 13520 endpoints miss, by 0.000366 ns in all
    SIGNOFF FAIL orx_cal (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` in the clone were not
committed, since the run is not signed off; the committed file stays run
09's.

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
     - +23.5
     - +269.5
     - +378.6
     - +33.2
     - +19.0
     - +9.9
   * - shift
     - +331.6
     - +509.9
     - +607.7
     - +20.7
     - +12.7
     - -0.4
   * - capture
     - +23.1
     - +269.5
     - +379.9
     - +33.0
     - +18.7
     - +9.8

Setup TNS is 0 everywhere; the one hold miss is the shift path above
(``paths/r12_shift_hold.txt``): ``scan_in[7]`` through two hold buffers
and its input buffer into the scan input of a ``u_tone_gen`` sine-table
flop on the ``orx_clk`` root's scan branch, whose capture clock passes
the two BUFx4 shift pads of the tree stage. The routed ECO had repaired
hold to 10 ps under the flow constraints, so for this input the flow's
budget and sign-off's part by more than 10 ps. The ``scan_clk`` tree now
starts later at the port (``clkbuf_port_scan_clk`` 11.5 ps and
``clkbuf_hop_scan_clk_1`` 18.3 ps at FF ahead of the root buffer). Why the
two constraint sets part for this input was not found in this session.

Other figures of sign-off: clock slew at the registers 55.99 ps at TT;
drop 2.57% (18.0 mV) at 135.30 mW; 81,828 placed cells, 77,702 from
synthesis; 432,635 um of wire and 828,318 vias.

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
     - 304.3 to 341.2 (37.0)
     - 225.0 to 254.7 (29.7)
     - 180.7 to 206.7 (26.0)
   * - ``orx_clk``
     - ``func``, ``capture``
     - 254.0 to 289.1 (35.1)
     - 188.0 to 211.6 (23.5)
     - 151.4 to 170.5 (19.1)
   * - ``hclk``
     - ``func``
     - 218.3 to 243.1 (24.9)
     - 161.8 to 177.6 (15.7)
     - 129.0 to 141.6 (12.6)
   * - ``scan_clk``
     - ``shift``
     - 408.1 to 474.9 (66.8)
     - 306.8 to 352.5 (45.7)
     - 247.9 to 285.8 (37.9)
   * - ``scan_clk``
     - ``capture``
     - 408.1 to 450.0 (41.8)
     - 306.8 to 328.6 (21.8)
     - 247.9 to 262.1 (14.2)

Slew at every clock-net input pin: 56.0 ps at TT
(``u_tone_gen/rounded_q[13]``, 5,389 pins in shift), 67.3 ps at SS
(``u_occ_dsp/_20_/A``), 52.3 ps at FF. SLVT share 27.17% by count
(22,236 of 81,828 cells), 25.80% by area; utilization 54.78%.

The latest ``dsp_clk`` sink, ``u_equalizer/coef_active[13]`` (341.2 ps at
SS, 8.8 ps inside the limit, short of the 10 ps aim), is behind the
coefficient clock gate, whose branch the clock step padded with a BUFx4
because on the global route it came before the ungated flops (312.5 to
323.6 against 335.2 to 358.4 ps). After routing the padded branch is the
latest one.

Our own checks passed whole, the views' port-slack check and its faults
included (with ``aa29e28``'s stricter hold rule)::

    check_port_slack: PASS, 6 mode and corner pairs within 4.0 ps or a known difference
    flow-clock-fault: insertion delay and skew caught the slow leaf, the clock-net slew caught the weak leaf buffer, and the checker refused a cut and a missing report
    signoff: sign-off command exit 1 in 952 s; own checks exit 0 in 1242 s
