Run 04: closure flow through global routing
===========================================

A development build of the closure flow in the working build folder, from a
fresh synthesis of RTL release 2 (``67bb37c``: the tone amplitude
registered ahead of the multiplier) in the fixed outline. Synthesis and
placement ran with ``make flow-place`` on ``67bb37c``. The clock-tree and
global-route stages ran with the scripts that became ``81b7910``; three of
its changes (the 0.05 ps/um charge on long SRAM clock wires, the parasitics
read before the constraints in the tree stage, and the 25 ps test-input
hold margin in the tree stage) came in while the tree stage was already
running. Before the tree stage the placed databases were marked current by
hand, since the only change to their inputs was new procedures appended to
``flow/scripts/common.tcl``. Detailed routing was started on ten threads and
stopped in its first optimization pass, to leave the memory to run 05, the
clean build of the same flow. So this run has no routed figures.

.. image:: img/r04_grt.png
   :width: 600

``img/r04_grt_congestion.png`` shows the track use per 5.13 um tile after
global routing, the worst of M2 to M7 (peak tiles M2 53%, M3 58%, M4 56%, M5
45%, M6 47%, M7 15%), drawn by ``make flow-congestion-picture``.

Placement
---------

The floorplan log reads::

    Floorplan: cells 9954 um2, macros 6554 um2, core 31326 um2 (52.7% utilization), box 223.56 x 171.72 um, notch 77.76 x 69.12 um
    Scan stitch: 6223 flops in 8 chains of 778 778 778 778 777 778 778 778 flops, 7 lockup latches

Synthesis gave 77,722 cells in the ORFS count (77,641 for run 03's RTL).

SRAM clocks
-----------

Run 03 hung each SRAM clock buffer beside the nearest leaf in the tree stage
and moved it at global route. The move walked every tree net below
``dsp_core_clk``, and in run 03 it put two accumulation register files below
gated nets. Now each SRAM buffer stands beside its pin and is hung once, in
the tree stage, from a buffer reached from the pin's own net before the tree
through buffers alone (``tree_buffers`` in ``flow/scripts/common.tcl``).
A first version, tried on run 03's placement, chose every hang afresh in each
of three rounds from 0.6 ps/um of wire and the buffer's delay measured where
it last hung. It missed by up to 40 ps, because a long wire's delay grows
faster than its length::

    Macro clock latency: u_capture/u_cap_bank[8].u_sram/u_macro/clk 380.4 ps against 340.6 ps
    Macro clock latency: u_capture/u_cap_bank[9].u_sram/u_macro/clk 320.4 ps against 340.6 ps

The version of this run measures each hang, keeps those within 4 ps, moves
the others to a net at a similar distance, and keeps the best hang seen in
five rounds::

    Macro clock latency: u_basis_acc/u_acc_mem[0].u_sram/u_macro/wclk 376.6 ps against 351.9 ps
    Macro clock latency: u_capture/u_cap_bank[14].u_sram/u_macro/clk 351.5 ps against 351.9 ps
    Macro clock latency: u_capture/u_cap_bank[9].u_sram/u_macro/clk 347.2 ps against 351.9 ps

.. list-table:: SRAM clock latency at SS with placement parasitics, against the median register
   :header-rows: 1

   * - Version
     - Median register
     - SRAM pins
     - Within 10 ps
   * - nearest prediction (run 03's placement)
     - 340.6 ps
     - 320.4 to 380.4 ps
     - 10 of 24
   * - measured rounds (this run)
     - 351.9 ps
     - 344.5 to 376.6 ps
     - 18 of 24

The four outliers (``u_acc_mem[0]``, ``u_acc_mem[1]``, ``u_cap_bank[2]`` and
``u_cap_bank[10]``) are 16 to 25 ps late.

Shift balance
-------------

Run 03 padded the scan branches until the domains' mean latencies agreed,
with a pad taken at 20 ps, which left the widest spread in shift at 99 ps
after routing. The spread over all domains is set by their extremes, so the
pads now align the midpoints of the domains' ranges, with the pad's delay
measured after the first round::

    Shift balance, round 0: dsp_clk {432.3 to 496.9} orx_clk {382.3 to 409.7} hclk {344.1 to 363.1} ps
    Shift balance: a pad measured 27.1 ps
    Shift balance: 7 pads, dsp_clk {431.7 to 496.3} orx_clk {457.6 to 496.7} hclk {444.5 to 479.6} ps

With placement parasitics the spread over all three is 65 ps, set by the
``dsp_clk`` tree alone. The ``orx_clk`` and ``hclk`` ranges widened by 12 and
16 ps with their pads, which we have not explained.

Repair and hold buffers
-----------------------

.. list-table:: Worst slack under the flow constraints, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Hold buffers added
   * - tree built
     - -46.0
     - -86.3 (3,577 endpoints)
     -
   * - after tree repair
     - +10.5
     - +13.8
     - 4,739
   * - global route, before repair
     - -27.2
     - +8.7
     -
   * - global route, after repair
     - +10.1
     - +11.7
     - 179

Global routing had no overflow, with 17.91% of the capacity used. The
setup misses after the tree were in the basis generator's squares
(``u_equalizer/u_basis/square_high_q[22]``), repaired by resizing. Run 03's
``ref_gen`` path does not appear.

``flow/scripts/report_hold_buffers.tcl`` counts the hold buffers that stand
in a database by the endpoint they delay, through buffers and inverters:

.. list-table:: Hold buffers by endpoint class
   :header-rows: 1

   * - Database
     - All
     - Scan inputs (shift)
     - SRAM inputs
     - Functional
   * - run 03, tree repaired
     - 3,802
     - 3,254
     - 136
     - 412
   * - run 03, global route
     - 4,418
     - 3,781
     - 155
     - 482
   * - run 04, tree repaired
     - 4,002
     - 3,250
     - 217
     - 535
   * - run 04, global route
     - 4,152
     - 3,384
     - 218
     - 550

Most are on scan paths. Traced from each scan hold buffer to the flops on
either side, 2,829 of 3,599 join flops below different clock gates, whose
subtrees the tree builder balances only coarsely; the chains are stitched
by location and cross between subtrees often. The SRAM class grew by about 60
with the 20 ps of extra SRAM hold margin. Ordering each chain by subtree
would remove most of the scan class, at the cost of longer scan wires; it
is not done yet.

Estimates against extraction
----------------------------

The margins come from run 03, comparing the flow's estimate with the routed
extraction on the same endpoints at FF and SS, under the flow constraints
(the extraction figures equal sign-off's):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement estimate
     - Extraction
     - Cause
   * - ``u_cap_bank[13]`` ``ce_in``, FF
     - +13.8 ps
     - -17.0 ps
     - register tree 14 ps faster, the SRAM's long clock wire 18 ps slower
   * - ``ahb_hresetn`` to the orx reset synchronizer, shift, SS
     - -3.5 ps
     - -29.4 ps
     - the orx tree later against the dsp reference register

So the SRAM clock pins get 20 ps more hold uncertainty in the repair
stages, and the test-mode inputs 25 ps of hold margin in the flow
constraints. The routed ECO stage takes what is left, with the extraction.

Routed ECO trial
----------------

``flow/scripts/eco.tcl`` ran on run 03's routed database. A first version
read the constraints before the extraction, so the timer had no parasitics
and read -77.5 ps at ``u_ahb_slave/dsp_write``; it now extracts, reads the
SPEF and then the constraints, as sign-off does::

    worst slack min -54.4
    [INFO RSZ-0046] Found 193 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    ECO: 277 cells added, 523 nets routed again
    worst slack min 5.0

The -54.4 ps includes the 25 ps test-input margin on run 03's -29.4 ps. The
reroute was stopped in its first pass, at 28 GB by 20% of the die, since it
processes the whole die as a full detailed route does; it was not run to
the end.
