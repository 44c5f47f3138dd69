Run 07: clock branch trial for insertion delay and shift skew
=============================================================

A trial on run 05's tree-repaired database (``4_1_cts``, equal to the
release's) in a build folder of its own, by the scripts in
``flow/trials/``, run by hand. It is the third attempt at the two own-check
misses that the release leaves open, ``dsp_clk`` insertion (351.0 ps at
SS) and shift skew (91.3 ps at SS). It is not part of ``make``, and the
release does not contain it.

Cause
-----

Run 05's routed clock arrivals, read from its SPEF by branch (midway between
early and late arrival, without derates, SS), show where the extremes come
from:

.. list-table:: dsp_clk branches in run 05, routed, ps
   :header-rows: 1

   * - Sinks
     - Range
     - Path ahead of the gate
   * - ungated flops (3,060)
     - 304.9 to 327.7
     -
   * - e0 gate (34), sample gate (32)
     - 340.6 to 341.7, 337.4 to 341.3
     - three delay buffers of the tree builder
   * - ``u_dsp_regs`` read gate (32)
     - 281.4 to 283.4
     - a leaf buffer alone

The tree builder takes each clock gate as a macro sink and pads its branch
by its own estimate, which put two branches 14 ps after the ungated flops
and one 23 ps before them. The lockup latches open on the falling edge,
which reaches them 10 to 20 ps after the rising edge reaches the flops of
the same leaf, so they are the latest ``orx_clk`` and ``hclk`` sinks. Six
of the seven already hang on the leaf net of the flop that launches into
them. The tree stage's placement estimate shows none of this (the e0
branch sits inside the ungated range there), while global-route parasitics
on run 05's global route show the same order as the routed extraction:

.. list-table:: Global-route parasitics against the routed extraction, run 05, ps
   :header-rows: 1

   * - Figure
     - Global route
     - Routed
   * - ungated dsp_clk flops
     - 331.2 to 361.4
     - 304.9 to 327.7
   * - e0 branch
     - 378.4 to 379.6
     - 340.6 to 341.7
   * - ``u_dsp_regs`` read branch
     - 309.9 to 311.5
     - 281.4 to 283.4

Fix tried
---------

After global routing, in a session of its own (``clocks.tcl``):

- a gate whose branch lies after the ungated range moves up past the delay
  buffer that drives it (the e0 and sample gates, 38.3 ps);
- a branch that lies before it by more than 18 ps gets a BUFx4 ahead of its
  gate (the ``u_dsp_regs`` read gate);
- a lockup latch later than its domain's ungated flops moves up past its
  leaf buffer (all seven).

The edits are made inside an incremental global route. Repair then runs in a
second session (``clocks_repair.tcl``), because ``repair_timing`` stops with
``EST-0104`` (inconsistent parasitics state) after an incremental route in
the same session::

    Clock branches: u_basis_acc/u_sample_gate/u_icg moves ahead of delaybuf_0_dsp_clk (38.3 ps), 374.6 to 379.6 ps
    Clock branches: u_equalizer/u_e0_gate/u_icg moves ahead of delaybuf_0_dsp_clk (38.3 ps), 378.9 to 380.0 ps
    Clock branches: a pad ahead of u_dsp_regs/u_read_gate/u_icg, 310.3 to 312.0 ps
    Lockup clock: scan_lockup_5_3 (301.0 ps) moves ahead of clkbuf_2_1__f_u_orx_regs\/read_clk
    [INFO RSZ-0032] Inserted 237 hold buffers.
    worst slack max 10.7
    worst slack min 15.0

Two earlier versions failed. Removing the delay buffer outright left it in
place, since it also drives two SRAM clock buffers. Placing the pad with
``insert_buffer -location`` crashed in the legalizer (signal 8 in
``dpl::Opendp::pointOffMacro``) outside a placement session, so the pad is
made with odb. Trials of the same edits in the tree stage, judged with
placement parasitics, moved nothing, and hanging the lockups on the tree
buffer nearest the domain's median missed by up to 20 ps either way.

Results
-------

Own clock checks at SS with global-route parasitics (late arrival without
derates), against run 05 measured the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Trial
   * - ``dsp_clk`` insertion
     - 388.9 ps
     - 376.4 ps
   * - ``dsp_clk`` skew
     - 69.7 ps
     - 54.5 ps
   * - ``orx_clk`` skew
     - 34.1 ps
     - 59.6 ps
   * - shift skew
     - 75.1 ps
     - 65.3 ps
   * - worst setup, hold (flow constraints, global route)
     - +10.1, +11.7 ps
     - +10.7, +15.0 ps

Global-route parasitics read 38 ps more insertion and 16 ps less shift
skew than the routed extraction on run 05, so these figures predict about
339 ps of routed ``dsp_clk`` insertion and leave shift skew near the limit.
The ``orx_clk`` skew grew because the lockups' longer clock wires load the
upper tree nets. The latest shift sink is now an ``orx_clk`` flop and the
earliest an SRAM clock pin (``u_cap_bank[9]``).

Running it
----------

In a build folder that holds run 05's ``5_1_grt.odb``, with the flow's
environment (``FLOW_HOME``, ``FLOW_BUILD``, ``FLOW_THREADS=4``)::

    openroad -exit flow/trials/clocks.tcl          # 5_1_grt -> 5_1_clocks_edit
    openroad -exit flow/trials/clocks_repair.tcl   # -> 5_1_clocks
    FLOW_PARASITICS=global_routing FLOW_MODE=shift FLOW_CORNER=ss FLOW_STAGE=5_1_clocks \
        FLOW_REPORT=clocks_shift_ss.txt openroad -exit flow/scripts/report_clocks.tcl

The trial ran these scripts from another folder, where they differ only in
the path of ``clock_trim.tcl``, two comment lines and the removal of an unloaded delay buffer, written inline in place of a procedure (it never fired in the trial).

Routed result
-------------

The trial's global route was routed with ``drt.tcl`` on twelve threads, as
the flow does, then ``eco_extract.tcl``, ``eco.tcl`` and ``final.tcl``. The
first routing attempt ran beside the release's sign-off and was killed for
memory; the second ended with no violation, and the ECO passed the
database unchanged (flow constraints, extraction)::

    worst slack max 28.3
    worst slack min 2.9
    ECO: no hold miss, the routed database passes unchanged

Own clock checks on the trial's final database with its SPEF::

    insertion    6_final func ss dsp_clk        344.3 ps    <= 350 ps  PASS  u_basis_acc/acc_count[14]$_SDFF_PP0_/CLK
    skew         6_final func ss orx_clk         50.2 ps     <= 80 ps  PASS  u_orx_regs/drop_count[0]$_SDFF_PP0_/CLK against scan_lockup_4_1/CLK
    skew         6_final shift ss scan_clk       84.0 ps     <= 80 ps  MISS  u_orx_regs/drop_count[0]$_SDFF_PP0_/CLK against u_capture/u_cap_bank[9].u_sram/u_macro/clk
    check_clock_limits: 9 reports, 1 misses, 0 unreadable

.. list-table:: Routed, SPEF, own checks at SS
   :header-rows: 1

   * - Figure
     - Run 05
     - Trial
   * - ``dsp_clk`` insertion
     - 351.0 ps (miss)
     - 344.3 ps
   * - ``dsp_clk`` skew
     - 60.6 ps
     - 57.9 ps
   * - ``orx_clk`` skew
     - 35.5 ps
     - 50.2 ps
   * - shift skew SS, TT, FF
     - 91.3, 62.9, 48.5 ps (SS miss)
     - 84.0, 65.7, 55.6 ps (SS miss)

So the trial closes the insertion miss with 5.7 ps to spare and takes 7 ps
off the shift skew, which still misses at SS. Its extremes are now an
``orx_clk`` flop and the SRAM clock pin of ``u_cap_bank[9]``, which the
macro clock hang of the tree stage leaves as the earliest ``dsp_clk``
sink. Sign-off was not run on the trial, so its timing is the flow's only.

Since ``9d3d920`` these scripts are part of the flow, in ``flow/scripts/``
(the ``flow-clocks`` stages); run 08 made them by make and gave the same
figures.
