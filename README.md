# Chives-ORX calibrator (`orx_cal`)

`orx_cal` is the observation-receiver linearity calibrator of a radio-unit
SoC, one copy for each ORx. It sends two tones into the calibration loopback,
takes the ORx samples into the DSP domain through an asynchronous FIFO,
corrects every sample with a folded inverse Volterra equalizer for the DPD
learner, and captures 4,096 samples to accumulate the normal equations of a
memory polynomial that firmware solves. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) with three clocks, a scan clock, two on-chip clock
controllers and three modes (`func`, `shift`, `capture`), 16 capture SRAMs
and 4 accumulation register files.

![Routed block by unit, run 14 (release 1.2)](runs/img/r14_final.png)

**Release 1.2** is the commit tagged `v1.2` (`54c11fa`), signed off on run
14's layout, with RTL release 3, in
which `CAP_STATUS.ACCUMULATING` is set from the cycle in which the
accumulator takes its start (the cycle in which `DONE` is set). Run 14 is a
fresh clone of `e5bd61a` with an empty build folder; its views were
committed (`efec7a3`), and `make signoff RECORD=1` at `6a42f3e`, on the
same clone and build, gave `SIGNOFF PASS` (29 passed; `frozen`, `antenna`,
`levels`, `faults` and `record` not applicable) with our own checks passing
beside it. It meets every target of the specification and the clock-net
slew target. The release bars (`signoff run signoff/orx_cal.toml
--release`) passed at the tagged commit on the same build (`SIGNOFF PASS`,
30 passed, `record` 16 of 16, 1,233 s); `runs/r14_cap_status.rst` records
both. The same build passed
sign-off at `efec7a3` too, where our own checks failed on their own clock
slew fault, which `6a42f3e` mends.

**Release 1.1** is the commit tagged `v1.1`, signed off on run 13's layout
(`make signoff RECORD=1` at `ffa8ebb`, release bars passed at `93fc426`),
as `runs/r13_release.rst` records. **Release 1.0** is commit `a620bab`,
tagged `v1.0`, signed off on run 05's layout; two of our own checks miss
on it (`dsp_clk` insertion 351.0 ps and shift skew 91.3 ps at SS).

## Targets and results

| Target | Limit | Release 1.1 (run 13: fresh clone of `e2e251b` with the ECO stages of `afd309e`, views `70d7079`, sign-off at `ffa8ebb`) | Release 1.2 (run 14: fresh clone of `e5bd61a`, views `efec7a3`, sign-off at `6a42f3e`) | Source |
|---|---|---|---|---|
| Equalizer capacity | at least 491.52 MSps | 500 MSps | 500 MSps | bench run `capacity` |
| Equalizer latency, FIFO read register to output register | at most 15 cycles | 13 cycles (RTL unchanged since release 1.0; the unit bench passes in CI) | 13 cycles (the equalizer RTL is unchanged; the unit bench passes in CI) | equalizer unit bench |
| Placed cells | about 50,000 (estimate) | 77,702 synthesized; 81,823 after routing, without fill | 77,640 synthesized; 81,574 after routing, without fill | sign-off `size`, `flow-cell-checks` |
| Die | at most 38,400 um2 | 38,390 um2 | 38,390 um2 | sign-off `goals` |
| Setup, all modes and corners | 0 ps | +21.6 ps (func and capture, SS); TNS 0 | +11.0 ps (func and capture, SS); TNS 0 | sign-off `slack` |
| Hold, all modes and corners | 0 ps | +10.2 ps (func, shift and capture, FF); TNS 0 | +9.3 ps (shift, FF), +9.4 ps func and capture; TNS 0 | sign-off `slack` |
| Setup uncertainty 30 / 60 / 120 / 300 ps, hold 8 ps | as given | in every mode's constraints | in every mode's constraints | sign-off `sdc` |
| Insertion delay, fast clocks | at most 350 ps | `dsp_clk` 342.9 ps at SS, 256.4 TT, 208.5 FF; `orx_clk` 288.7 / 209.8 / 169.6 ps | `dsp_clk` 340.9 ps at SS, 253.1 TT, 204.3 FF; `orx_clk` 310.8 / 228.0 / 182.5 ps | `make flow-clock-checks` |
| Skew, every domain and mode | at most 80 ps | func 38.2 ps at most; capture 42.1 ps (`scan_clk`, AHB side, SS); shift 66.2 ps at SS, 43.6 TT, 35.5 FF | func 47.5 ps at most (`dsp_clk`, SS); capture 56.8 ps (`scan_clk`, AHB side, SS); shift 59.6 ps at SS, 40.1 TT, 34.5 FF | `make flow-clock-checks` |
| Clock-net input slew (tree buffers, gates, latches, SRAM clock pins, registers) | at most 60 ps (TT), the specification's clock slew | 55.9 ps at TT (`u_tone_gen/rounded_q[13]`), 67.6 SS (`u_occ_dsp/_20_/A`), 52.1 FF; run 09 had 148.5 ps at TT at `macro_clkbuf_23` | 55.9 ps at TT (`clkbuf_leaf_10_dsp_core_clk/A`), 61.5 SS, 54.5 FF | `make flow-clock-checks` |
| Clock slew | at most 60 ps (TT) | 55.85 ps at `u_tone_gen/rounded_q[13]` | 41.9 ps at `u_tone_gen/product_q1[12]` | sign-off `clocks` |
| SLVT share of cells | at most 32% | 27.18% by count (25.81% by area) | 27.53% by count (26.07% by area) | `make flow-cell-checks` |
| Static IR drop per rail | at most 3% | 2.57% VDD (18.0 mV), 2.37% VSS (16.6 mV), at 135.31 mW | 2.57% VDD (18.0 mV), 2.38% VSS (16.6 mV), at 135.28 mW | sign-off `ir` |
| Routing | no violation | 0 overflow; 0 detailed-route violations; 432,642 um of wire, 829,465 vias | 0 overflow; 0 detailed-route violations; 431,796 um of wire, 829,342 vias | sign-off `routing` |
| DRC and LVS of the GDS | clean | clean | clean | sign-off `drc`, `lvs` |
| Gate-level bench | every run, from random starts and all ones | passes on the final netlist | passes on the final netlist, `test=registers,status_sweep` included | sign-off `gatesim` |
| Equivalence | proven | final netlist against the synthesized one: 101 outputs and 6,248 registers proved; against the RTL: 101 outputs and 6,282 of 6,288 registers proved, 6 compare points rest on 64 random runs of 20,000 cycles without a difference | final netlist against the synthesized one: 101 outputs and 6,247 registers proved; against the RTL: 101 outputs and 6,281 of 6,287 registers proved, 6 compare points rest on 64 random runs of 20,000 cycles without a difference | sign-off `equiv`, `rtl` |
| Clock controller simulation | exact pulse count, no runt | passes on the final netlist, faults caught | passes on the final netlist, faults caught | `make occ-sim`, `make netsim` |
| Scan | 8 chains, balanced | 8 chains, 7 lockup latches; 6,361 bits through all chains of the final netlist, none failed | 8 chains, 6,223 scan flops, 7 lockup latches; 6,361 bits through all chains of the final netlist, none failed | `make netsim` |
| Bench, mutants, coverage | 85% / 70% of mutants, 90% of lines and branches | bench passes; mutants 100% (30 of 30) and control 100% (20 of 20); lines and branches 100% | bench passes (12 runs, `status_sweep` inside the registers run); mutants 100% (30 of 30) and control 100% (20 of 20); lines and branches 100% (1,360 and 813) | sign-off `bench`, `mutants`, `coverage` |
| Hand-off views | equal to the ones rebuilt from the layout | views of run 13 committed in `70d7079`; `rebuilt` 11 of 11; port slacks within 4 ps or the known differences in all six mode and corner pairs | views of run 14 committed in `efec7a3`; `rebuilt` 11 of 11; port slacks within 4 ps or the known differences in all six mode and corner pairs | sign-off `rebuilt`, `make views-check` |
| Utilization of the L-shaped core | 53% at the start | 54.78% routed | 54.71% routed | floorplan log, `flow-cell-checks` |

`TAPS` is 2. The first synthesis at 3 gave 87,216 cells, and 2 comes nearest
to the planned 50,000. The design is still above that estimate at 2 and is
neither padded nor cut to reach it (run 01). Sign-off's size check counts
logic cells without buffers and ties against 1.5 times the planned 50,000
(at most 75,000), and passes with 72,402 on run 14's netlist (72,467 on
release 1.1's).

## Building and testing

The tools are those of the machine: Verilator, Icarus, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3 with pytest. The
sign-off command `signoff` is a tool that the project needs. It is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off.

The test command is

    make test

It checks the RTL against its freeze manifest (and that the check fails on
a changed file), runs the reference model's tests, the clock controller
simulation and its deliberate faults, the unit benches and the top-level
bench through `signoff run --only lock,design,bench`. CI (`.ci/run`) runs
it in one lane, mutants and coverage in a second, and in a third the flow
through global placement with its gate on constraints, supplies and macros,
early sign-off on the placed database and the floorplan check. CI passed in
538 s on a fresh clone of `45a23f6` with an empty HOME on 15 cores (480 s
on `73d09fb`), within its 20-minute aim.
CI does not route.

The full pass is

    make signoff RECORD=1

It runs synthesis, the floorplan, scan, placement, clock trees, global
routing with the clock branch step, detailed routing, the two routed ECO
rounds (shift pads and hold, then hold on the first round's own
extraction) and the GDS from a clean checkout, writes the hand-off
views, and then (`make signoff-checks`) runs `signoff run
signoff/orx_cal.toml` in full, in all three modes at SS, TT and FF, with
ten jobs, side by side with `make own-checks` (at most four sessions at a
time). It fails when either fails, prints the time of each, and keeps the
own checks' output in `build/logs/own_checks.log`; with `RECORD=1` it
writes `runs/signoff.csv`. In run 14 the stages took 1 hour 54 minutes
(detailed routing 54.5 minutes; both ECO rounds found nothing to repair
and took about 3 minutes each, where a round that repairs takes 40 or so,
as in run 13), the sign-off command 1,434 s and the own checks 1,774 s
beside it; the record (`runs/r14_cap_status.rst`) gives each stage. `make -n signoff` is no dry run:
make runs a recipe line that calls `$(MAKE)`, and the checks' line does, so
it starts the sign-off command; list the flow with `make -n flow-final
flow-feed views`.

| Target | What it does |
|---|---|
| `make model` | regenerates the committed vectors in `tests/cases/` from `model/` |
| `make flow-synth`, `flow-place`, `flow-cts`, `flow-grt`, `flow-clocks`, `flow-route`, `flow-eco`, `flow-final` | synthesis, then our own stages to the final database, netlist, SPEF and GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, netlist with and without physical cells, SPEF, and Liberty and SDC of each mode at SS, TT and FF |
| `make views-check`, `views-fault` | the port slacks that a top reads from the views against the block's own timing, and the damaged views that the check must fail |
| `make flow-report` | placed timing per mode and corner, and the drop estimate |
| `make flow-ci` | the CI flow through global placement, with its checks |
| `make flow-clock-checks`, `flow-cell-checks` | insertion delay and skew in every domain, mode and corner, slew at every clock-net input pin, SLVT share and utilization |
| `make netsim` | scan shift, four-state reset and clock controller simulations of the final netlist |
| `make own-checks` | all of these, with each check's damaged input that it must fail |
| `make signoff-checks` | the sign-off command and the own checks side by side, on the build as it stands |
| `make flow-picture PICTURE=runs/img/NAME.png PICTURE_STAGE=6_final` | the layout picture by unit, as committed with the run records |

Build results go to `build/`, which is not committed.

The block is one sign-off level with no hardened partitions, so flat timing
across a hierarchy does not apply to it.

## Documents

- Calibrator specification (`doc/specification.rst`): structure, rates,
  budgets and margins.
- Interface specification (`doc/interface.rst`): ports, formats, registers,
  resets and the clock controller with its tester protocol.
- Physical design (`doc/physical.rst`): floorplan, grid, feed model, clock
  trees, scan and the flow's targets.
- Design review (`doc/design_review.rst`): findings and what covers them.
- Runs (`runs/index.rst`): the run table and a record of each deciding run.

## What is closed

- Frozen RTL (`rtl/FROZEN`, checked by `make test`), release 3 of the RTL.
- Release 1.2 (tag `v1.2`): run 14 from a fresh clone, `make signoff
  RECORD=1` at `6a42f3e` gives `SIGNOFF PASS` and the own checks pass, and
  the release bars pass at `54c11fa`; every target of
  the specification is met with the figures in the table above.
- `CAP_STATUS.ACCUMULATING` is set from the cycle in which `DONE` is set
  for a capture that is accumulated (`e5bd61a`). The bench's `status_sweep`
  reads `CAP_STATUS` at 28 consecutive `dsp_clk` offsets around the end of
  a capture and failed on the earlier RTL at the start cycle (16 of 16
  seeds); it passes on the RTL, and on the final netlist in `gatesim`.
- Sign-off's size check holds the netlist to 1.5 times the planned 50,000
  cells (at most 75,000 logic cells): 72,402 on run 14, 72,467 on
  release 1.1's netlist.
- Release 1.1 (tag `v1.1`): run 13, signed off at `ffa8ebb`.
- The layout by make from a clean checkout: scan, clock trees, global
  routing with the clock branch step, detailed routing, the two routed ECO
  rounds, fill, the final database, netlist and SPEF, and the GDS (run 14).
- Every sign-off check on run 14's layout (at `6a42f3e` and `efec7a3`:
  `SIGNOFF PASS`, with `lock` comparing the locked limits), on run 13's
  (`ffa8ebb`), on run 09's (`aff93ee`) and on release 1.0 (runs 05 and
  06).
  `antenna` has nothing to judge, since the kit has no antenna rules, nor
  do `frozen`, `levels`, `faults`, and `record` on its first recording.
- The clock slew of run 08 (75.2 ps at two lockup latches): the clock step
  no longer moves lockup latches onto tree nets, which made the global
  router route those nets on the signal layers; 55.85 ps on run 13.
- The hand-off views, rebuilt from each signed layout and compared by
  `rebuilt` (run 14's in `views/`, 11 of 11 equal).
- The views' port slacks (`make views-check`). The timing model's
  clock-to-output table of each output edge is made from the block's latest
  arrival without derates, which a top then derates early, so a top reads
  more hold slack at an output than the block has: the early derate times
  the latest arrival, less the block's earliest derated arrival. The check
  now expects that difference at each output from arrivals that the
  block's own session reports, within 4 ps. On run 09 every output is
  within -2.00 to +2.05 ps of it (`scan_out[2]` in shift at SS: +32.19 ps
  against +30.14 expected), where the fixed band of 0 to 30 ps had failed.
  A top should keep these differences as hold margin at the outputs, or
  time them flat (integration notes, Hand-off views).
- Our own checks, each with a damaged input that it fails:
  insertion delay and skew (`dsp_clk` 340.9 ps and shift skew 59.6 ps at
  SS on run 14, the two misses of release 1.0), clock-net input slew (its
  fault weakens the leaf buffer with the most sinks, since a small gated
  leaf met the limit with the weak buffer on run 14), the
  views' port slacks, SLVT share and utilization,
  the scan trace and shift, the four-state reset and the clock controller
  simulations of the final netlist.
- CI within 20 minutes: 538 s on a fresh clone of `45a23f6` with an empty
  HOME on 15 cores; 480 s on a fresh clone of `73d09fb` with an empty
  HOME on 15 cores; 601 s on a fresh clone of `4725fbf` with an empty
  HOME at nice 10 beside the flow; 567 s on a fresh clone of `917e496` with an empty
  HOME on 15 cores; 510 s on a fresh clone of `afd309e` with an empty
  HOME at nice 10 beside an ECO route; 588 s on a fresh clone of `c4225d4` with an empty HOME
  (pending row in place); 569 s on a fresh clone of `15c2e7a` with an empty HOME
  at nice 10 beside a sign-off run; 488 s on a fresh clone of `cde3367` with an empty
  HOME on 15 cores (504 s on `9ddf42d` with own checks beside it, 496 s on
  `50706bf` on ten cores beside a flow run), 6 of 6 lanes.

- Clock trees without long hops (run 12): each SRAM clock buffer stands
  beside its SRAM and reaches its tree net through a chain of BUFx12f of
  at most 90 um each, `scan_clk` gets a port buffer and one halfway to the
  tree root, and tree-buffer loads beyond 85 um get a buffer of their own.
  On run 14's routed layout every clock-net input pin (5,377 in shift)
  reads at most 55.9 ps at TT (`clkbuf_leaf_10_dsp_core_clk/A`), 61.5 ps
  at SS and 54.5 ps at FF; run 09 had 148.5 ps at TT.
  `make flow-clock-checks` holds it to 60 ps at TT, and its fault (the
  buffer ahead of the latest `dsp_clk` sink swapped for HB1xp67) was seen
  failing on run 10's layout (264.5 ps).
- `make signoff` runs our own checks beside the sign-off command and fails
  when either fails (run 11: own checks 2,488 s beside a 1,484 s sign-off
  run, niced beside another route).
- The count gate on main (`2ce3102`): run 11 reads 340.2 ps at SS.
- Run 12's shift hold miss (-0.4 ps at FF, `scan_in[7]`). The routed ECO
  timed its new delay cells' nets from placement estimates: on that path
  it read two new nets at 11.85 and 10.22 fF of wire where the route gave
  6.55 and 8.75, and +16.05 ps of hold where sign-off then read -0.37. A
  second ECO round (`afd309e`) measures the first round's routed and
  extracted database and repairs any endpoint under 2 ps; in run 13 it
  took that path from +0.61 ps and eleven others under 10 ps back to 10 ps,
  and sign-off reads +10.2 ps of hold at FF in every mode. The ECO also
  reads its SPEF for each corner (`e2e251b`); read once, FF clock
  arrivals came 8.5 ps early, though at that path by only 0.2 ps of slack.
- The hold-buffer report counts the buffers that repair names inside a
  module (`439b456`); it had skipped them (4,303 of run 12's 5,226).

## What is open

- `dsp_clk` insertion margin: 340.9 ps at SS on run 14 (9.1 ps to the
  limit; run 13 342.9, run 12 341.2, run 09 344.2, run 11 340.2), short of
  the 10 ps aim in three attempts (runs 10 to 12, the count gate and the
  hops). On run 14 the latest sinks are `u_dsp_regs/ref_freq0[*]`, behind
  the configuration clock gate; on run 13 it was
  `u_equalizer/coef_active[13]`, behind the coefficient gate, which the
  clock step had padded. On run 14's global route the configuration gate's
  branch already came after the ungated flops (359.4 to 361.4 against
  332.8 to 358.4 ps), and the clock step pads only early branches (three
  here: the line, sample and read gates). A step that aims every gated
  branch at the middle of the ungated range, late ones included, is the
  next change.
- Setup margin at SS: +11.0 ps on run 14 against +21.6 on run 13, from a
  new synthesis; the worst path passes a placement buffer with 47 loads
  (`u_equalizer/u_basis/place4530`). Not studied further; the limit is
  0 ps.
- The routed ECO routes every signal net again whenever it adds a cell
  (38 and 40 minutes for the two rounds of run 13; run 14 added none). Routing only the
  touched nets left 504 spacing violations and a DRT-1231 stop in
  untouched areas (run 08); why is not known, so the full route is a
  workaround. The second round measures the first round's route, but
  nothing measures the second round's; sign-off is the only check of it,
  and a third round is not made.
- The first ECO round's estimate of its new cells' nets is still
  placement's (the second round corrects what it leaves), and the flow's
  port budgets count from another reference register than sign-off's
  sessions pick (0.3 ps apart at `scan_in[7]` on run 12).
- Most of the 5,104 hold buffers of run 14 sit on scan inputs (3,540;
  SRAM inputs 737, functional 827). Stitching the chains by clock-gate
  subtree is not done.
- Repeated code: `clocks_repair.tcl` repeats `grt.tcl`'s repair block, and
  `shift_pads.tcl` measures the shift ranges as the tree stage's shift
  balance does, on other parasitics, and `eco2.tcl` repeats the first
  ECO round's repair and route block. None is shared yet, since sharing
  would change the inputs of stages that the signed layout was made by.
- The block is about 1.5 times the planned cell count at `TAPS` = 2
  (77,640 cells synthesized against about 50,000; sign-off's size check,
  which leaves buffers and ties aside, passes with 72,402 of at most
  75,000, 2,598 cells of headroom).
- The SRAM and register-file models are abstract and typical-only, so the
  power, drop and macro timing figures that rest on them are estimates.
- The views' check let a port with an expected hold difference pass when
  its difference was under 4 ps (run 11, where the faulty arc slipped
  through the hold row); since `aa29e28` such a port is held to its
  expectation. On run 14 the own checks pass whole (1,774 s beside a
  1,434 s sign-off run).
