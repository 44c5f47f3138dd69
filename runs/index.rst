Runs
====

One row for each run that decided something. Slack is the worst of the
three modes at SS for setup and at FF for hold, with ideal clocks before the
clock trees, and under the flow constraints at global route after them.
Overflow and DRC are counted from global and detailed routing once a run
reaches them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the inputs
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - 01
     - RTL of aedc012, ``TAPS`` = 3, flow of b3414fa
     - detailed placement
     - +8.4 ps
     - 0
     - -10.7 ps
     - not run
     - not run
     - 17,100 um\ :sup:`2`
     - First synthesis of the whole design, and the choice of ``TAPS``
   * - 02
     - RTL of bddeb59 (``TAPS`` = 2), flow of b3414fa
     - detailed placement
     - -4.5 ps
     - -4.9 ps
     - -14.6 ps
     - not run
     - not run
     - 15,900 um\ :sup:`2`
     - TAPS = 2 through detailed placement
   * - 03
     - RTL of bddeb59 (frozen), flow of e63faba to bffec2e
     - GDS and full sign-off
     - +4.0 ps
     - 0
     - +14.1 ps
     - 0
     - 0
     - 10,424 um\ :sup:`2`
     - First full pass
   * - 04
     - RTL of 67bb37c (release 2), flow of 81b7910 from the tree stage on
     - global route (detailed route stopped)
     - +10.1 ps
     - 0
     - +11.7 ps
     - 0
     - not run
     - 10,412 um\ :sup:`2`
     - Closure flow through global routing: SRAM clocks, clock ports, shift balance, margins
   * - 05
     - RTL of 67bb37c, flow of 49f2617 (ECO stage of 95d2aba)
     - GDS and full sign-off, ``SIGNOFF PASS`` at 9ab84f8
     - +10.1 ps
     - 0
     - +11.7 ps
     - 0
     - 0
     - 10,412 um\ :sup:`2`
     - Closing run: built by make from a clean checkout, signed off (sign-off's worst setup +25.5 ps, hold +3.8 ps)
   * - 06
     - release 1.0, a620bab (tag v1.0)
     - GDS, views and full sign-off from a clean checkout, ``SIGNOFF PASS``
     - +10.1 ps
     - 0
     - +11.7 ps
     - 0
     - 0
     - 10,412 um\ :sup:`2`
     - Release run: the layout and figures of run 05, views rebuilt equal
   * - 07
     - run 05's tree stage, ``flow/trials`` by hand
     - final database, own checks (no sign-off)
     - +10.7 ps
     - 0
     - +15.0 ps
     - not read
     - 0
     - not measured
     - Clock branch trial: late gates and lockups up the tree, early gate padded
   * - 08
     - flow of 48befb8, ECO of 91da43b, views e741569
     - GDS, views, full sign-off and own checks, ``SIGNOFF FAIL`` (clock slew)
     - +10.7 ps
     - 0
     - +15.0 ps
     - 0
     - 0
     - 10,430 um\ :sup:`2`
     - Clock branch step in make and routed shift pads: own checks pass (insertion 343.6 ps, shift skew 57.0 ps), clock slew 75.2 ps at two lockup latches
   * - 09
     - fresh clone of 32242cd, views 0da661e, sign-off at aff93ee
     - GDS, views, full sign-off and own checks from a clean checkout, ``SIGNOFF PASS``
     - +10.7 ps
     - 0
     - +15.0 ps
     - 0
     - 0
     - 10,418 um\ :sup:`2`
     - Lockup latches left on their leaf nets: clock slew 56.85 ps, sign-off's worst setup +15.1 ps and hold +7.5 ps; own checks pass but for one views port slack (scan_out[2] hold, +32.19 ps against a 30 ps band); at df3cb6d, whose check expects each output's difference (+30.14 ps there), own checks pass, and sign-off at 6acc862 on the same build passes 30 checks
   * - 10
     - fresh clone of f26a333 (branch run10)
     - GDS and views, no sign-off
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - Count gate moves past its delay buffer: latest dsp_clk register 340.4 ps routed at SS (run 09: 344.8), not signed off
   * - 11
     - fresh clone of 52cf93c
     - GDS, views, full sign-off and own checks, ``SIGNOFF FAIL`` (``rebuilt``: run 09's views committed)
     - +25.8 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 10,419 um\ :sup:`2`
     - Count gate on main: dsp_clk 340.2 ps at SS; own checks found that the views' check let a faulty arc's hold pass under 4 ps (fixed in aa29e28)
   * - 12
     - fresh clone of 15c2e7a, views fcf0bd4, sign-off at fcf0bd4
     - GDS, views, full sign-off and own checks, ``SIGNOFF FAIL`` (``slack``: one shift hold path, -0.4 ps at FF)
     - +23.1 ps
     - 0
     - -0.4 ps
     - 0
     - 0
     - 10,445 um\ :sup:`2`
     - SRAM clock hops with their own BUFx12f chains, scan_clk port buffer, far-load buffer: clock-net input slew 56.0 ps at TT (run 09: 148.5), dsp_clk 341.2 ps at SS; not released
   * - 13
     - fresh clone of e2e251b, ECO rounds of afd309e, views 70d7079, sign-off at ffa8ebb
     - GDS, views, full sign-off and own checks, ``SIGNOFF PASS``
     - +21.6 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 10,444 um\ :sup:`2`
     - Release 1.1: ECO reads the SPEF for each corner, second ECO round on the first round's extraction; dsp_clk 342.9 ps at SS, clock-net input slew 55.9 ps at TT
   * - 14
     - fresh clone of e5bd61a, views efec7a3, sign-off at 6a42f3e
     - GDS, views, full sign-off and own checks, ``SIGNOFF PASS``
     - +11.0 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 10,422 um\ :sup:`2`
     - Release 1.2: RTL release 3 (``CAP_STATUS.ACCUMULATING`` from the start cycle), size bar 75,000 logic cells (72,402); both ECO rounds unchanged; dsp_clk 340.9 ps at SS
