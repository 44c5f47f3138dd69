Design review
=============

The plan was checked against the requirements in three passes: ordinary
operation, limits and errors with mode changes, and the budgets. A second
check of the plan added the last four rows. Each row is a failing case that
was shown on the plan, the fix, and the test or run that covers it. A
covering item marked open has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - AHB inputs registered at the pin: a read's address phase reaches the
       slave at the edge that ends it, so the data phase either returns
       stale data or needs a wait state on every transfer, and the
       two-cycle ERROR cannot be given.
     - high
     - The address-phase signals feed the data-phase registers,
       ``ahb_hreadyout`` and ``ahb_hresp`` in the cycle they are sampled.
       Outputs stay registered.
     - bench run ``test=ahb``
   * - 2
     - ``lrn_ready`` seen only through a register: with ready high then
       low, the refused sample is lost, and with low then high one sample
       is taken twice.
     - high
     - ``lrn_ready`` from the pin drives the head's load enable and the
       read pointer. Only the credit count uses the registered copy.
     - bench run ``test=stall`` (``lrn_ready`` random every cycle)
   * - 3
     - Credit gate ahead of the capture tap: a learner stalled for about
       50 ns during a capture fills the FIFO, rx samples are dropped and
       the capture goes on misaligned without any status.
     - high
     - E0 pops the FIFO whenever it holds a sample. A sample without a
       reserved queue slot is discarded after the capture tap and counted.
       A capture that loses a sample after its mark ends with an error.
     - bench run ``test=stall`` (learner stalled across a capture)
   * - 4
     - An 8-entry queue at 14 or 15 stages gives 444 to 471 MSps, below
       491.52 MSps, and the FIFO overflows within a microsecond.
     - medium
     - Queue sized from the latency limit, (15 + 3) / 2 + 1 = 10 entries,
       12 built, derived in the Calibrator specification.
     - bench run ``test=capacity`` (figure ``eq_msps``)
   * - 5
     - East-arm capture macros turned by 90 degrees: their M4 supply bars
       run parallel to the M5 straps and get no vias, and their M4 pins
       face an edge that M4 tracks cannot reach.
     - high
     - Every capture macro stands upright (R0 or MY). The east arm is two
       tiers of four upright macros.
     - floorplan check in CI (macro orientation), the flow's
       unconnected-supply check in CI (both pass on run 02)
   * - 6
     - ``hresetn`` through a two-flop synchronizer keeps the slave in
       reset for two more edges, so a transfer in the first cycle after
       reset ends OKAY with nothing written.
     - medium
     - ``ahb_hresetn`` is used directly as the AHB domain's reset and timed
       as an AHB input. Only its copies into the other domains are
       synchronized.
     - bench run ``test=resets``
   * - 7
     - Shared interface constraints in the test modes time the AHB ports
       against ``hclk`` in ``capture`` and rx and tones against ``orx_clk``
       in ``shift``, while their registers run on ``scan_clk``.
     - medium
     - In ``shift`` every functional port, and in ``capture`` the AHB ports
       and ``irq``, are timed against ``scan_clk``.
     - ``signoff run --early`` in CI (PARTIAL with nothing failing on run
       02, all three modes), and sign-off's ``slack`` check in all three
       modes at SS, TT and FF (run 05: shift setup +339.2 ps and hold +3.8
       ps, capture setup +25.5 ps and hold +8.7 ps)
   * - 8
     - IR drop: the four accumulation macros in one 50 um cell reach about
       5.2 W/mm\ :sup:`2` locally, about 4.4% drop.
     - medium
     - The accumulation pairs sit at least 50 um apart, straps run to M9
       from the first grid, and the feed model is fixed before the grid.
     - closed: the floorplan script places the pairs apart (run 02
       picture), and sign-off's drop check passes on run 05 with 2.57% (18.0
       mV) on VDD at ``u_acc_mem[2]`` and 2.37% (16.6 mV) on VSS at
       ``u_acc_mem[3]``, at 134.98 mW
   * - 9
     - Shift skew across corners: a short root padded with cells alone
       matches at SS and arrives about 40 ps early at FF, about 85 ps of
       skew in all.
     - medium
     - Short roots are padded with the same buffer type driving a matched
       wire length. Shift skew is measured at SS, TT and FF.
     - closed on run 08's layout by ``make flow-clock-checks`` at SS, TT
       and FF: 57.0, 47.0 and 50.8 ps. The scan branches are padded with
       BUFx4 beside each scan gate, not with matched wire. Padding on the
       domains' mean latency left 99 ps at SS, 70 ps at TT and 57 ps at FF
       (run 03), on the midpoints of their ranges 91.3, 62.9 and 48.5 ps
       (run 05). Run 08 adds a pad on the dsp scan branch decided from the
       routed extraction, after the clock branch step at global route, but
       missed the clock slew at two lockup latches that the step had moved.
       On run 09, signed off from a clean checkout, with the latches on
       their leaf nets: 69.3, 45.2 and 46.0 ps
   * - 10
     - At ``TAPS`` = 4 an AHB access to the active accumulation pair would
       wait a whole capture, and a swap during accumulation splits a sum.
     - low
     - AHB reaches only the inactive pair, a swap or clear waits until the
       accumulator is idle, and the first update after a clear writes the
       product.
     - bench runs ``test=capture`` and ``test=long_capture``
   * - 11
     - A direct switch from ``func`` to ``capture`` sees no fall of
       ``scan_en``, so no burst comes, and ``scan_pulses`` value 3 had no
       meaning.
     - low
     - A test enters through ``shift``. Value 3 gives two pulses.
     - clock controller simulation
   * - 12
     - No point lies within 90 um of every capture macro's read pins.
     - low
     - Corrected to about 125 um of route, which still leaves about 450 ps
       at SS.
     - placed timing at SS (run records)
   * - 13
     - The macros' 50 ps input hold needs about four buffers an input at
       FF, some 4,000 to 5,000 cells that no unit estimate includes.
     - low
     - Channels are sized for them, and the placed-cell count reports them
       apart from logic.
     - closed: hold repair after the clock trees added 4,739 buffers and
       179 more at global route (run 05), and every SRAM input meets hold
       at FF in sign-off. Of the 4,152 hold buffers in the final database,
       218 serve SRAM inputs, 3,384 scan inputs in shift and 550
       functional paths
   * - 14
     - With ``scan_en`` held at 1 the timer passes no rising edge through a
       clock gate, so the flow leaves gated registers untimed.
     - low
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free.
       Sign-off's modes hold them by case analysis.
     - flow settings, and sign-off's ``slack`` check in shift, which times
       the gated registers (run 05: setup +339.2 ps, hold +3.8 ps)
   * - 15
     - A sample discarded for want of a queue slot never entered the delay
       lines, so the next ``TAPS`` - 1 delivered samples used the wrong
       memory taps and were still presented as valid.
     - high
     - Every popped sample passes through the basis and the delay lines.
       Only its write into the output queue is suppressed and counted.
     - bench run ``test=capture_errors``; equalizer unit bench
   * - 16
     - A capture armed while the accumulator still reads the buffer
       overwrites it, and the sums mix two tone tests without an error.
     - high
     - An arm is held pending while a capture is armed or running or the
       accumulator is busy, and ``ARM_PENDING`` shows it.
     - bench run ``test=capture_errors``
   * - 17
     - A gap in ``rx_valid`` inside the capture shifts every later sample
       against the reference without an error, and a start in a cycle with
       ``rx_valid`` low has no sample to mark.
     - high
     - The start waits for the first accepted sample. Any cycle in the
       capture window without an accepted sample sets a loss flag carried
       by the next FIFO entry, which ends the capture with an error.
     - bench run ``test=capture_errors``
   * - 18
     - An ORx reset during a capture clears the FIFO but not the DSP-side
       capture, which then completes with unrelated samples or waits for a
       lost mark for ever.
     - high
     - The DSP copy of the ORx reset ends an armed or running capture with
       an error, and a capture that ends with an error is never
       accumulated.
     - bench run ``test=capture_errors``
