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

![Routed block by unit, run 09](runs/img/r09_final.png)

**Main is signed off (run 09): SIGNOFF PASS at `aff93ee`.** On a fresh
clone of `32242cd` with an empty build folder, make built every stage
(synthesis through detailed routing, the routed ECO, the GDS and the
views); with those views committed (`0da661e`) and the stale clock slew
row taken out of `signoff/pending` (`aff93ee`, no flow input changed),
`make signoff RECORD=1` gave 29 passing checks, and `frozen`, `antenna`,
`levels`, `faults` and `record` had nothing to judge. `runs/signoff.csv`
holds run 09's figures. `make own-checks` passes on that layout at
`df3cb6d` (run on the run 09 build, 66 minutes), where the views' check
expects each output's hold difference from the block's own arrivals in
place of a fixed band. `signoff run
signoff/orx_cal.toml --release` on the same clone and build, at `9ddf42d`
(no flow input changed since `32242cd`), with its own output folder, also
gave SIGNOFF PASS (30 checks pass, 19 minutes), and `make signoff` at
`6acc862` on that build, with `signoff/pending` gone, passed 30 checks in
21 minutes. No release has been tagged from run 09.

**Release 1.0** is commit `a620bab`, tagged `v1.0`, signed off on run 05's
layout (run 06, SIGNOFF PASS from a clean checkout, and the release bars
passed). Two of our own checks miss on that layout (`dsp_clk` insertion
351.0 ps and shift skew 91.3 ps at SS); both pass on run 09.

## Targets and results

| Target | Limit | Release 1.0 (run 05: layout of `49f2617` with the ECO stage of `95d2aba`, sign-off at `9ab84f8`; run 06 of `a620bab` gave the same) | Main (run 09: fresh clone of `32242cd`, views `0da661e`, sign-off at `aff93ee`) | Source |
|---|---|---|---|---|
| Equalizer capacity | at least 491.52 MSps | 500 MSps (`bench_eq_msps`) | 500 MSps | bench run `capacity` |
| Equalizer latency, FIFO read register to output register | at most 15 cycles | 13 cycles | 13 cycles (RTL unchanged, not rerun) | equalizer unit bench |
| Placed cells | about 50,000 (estimate) | 77,702 synthesized at `TAPS` = 2; 81,476 after routing, without fill | 77,702 synthesized; 81,558 after routing, without fill | sign-off `size`, `flow-cell-checks` |
| Die | at most 38,400 um2 | 38,390 um2 (223.56 x 171.72 um, notch 77.76 x 69.12 um) | 38,390 um2 | sign-off `goals` |
| Setup, all modes and corners | 0 ps | +25.5 ps (func and capture, SS); TNS 0 | +15.1 ps (func and capture, SS); TNS 0 | sign-off `slack` |
| Hold, all modes and corners | 0 ps | +3.8 ps (shift, FF); +8.7 ps capture, +8.9 ps func | +7.5 ps (shift and capture, FF); +7.7 ps func | sign-off `slack` |
| Setup uncertainty 30 / 60 / 120 / 300 ps, hold 8 ps | as given | in every mode's constraints | as release | sign-off `sdc` |
| Insertion delay, fast clocks | at most 350 ps | `dsp_clk` 351.0 ps at SS (miss), 260.4 TT, 211.2 FF; `orx_clk` 288.5 / 209.4 / 169.3 ps | `dsp_clk` 344.2 ps at SS, 260.3 TT, 216.3 FF; `orx_clk` 289.4 / 211.2 / 170.2 ps | `make flow-clock-checks` |
| Skew, every domain and mode | at most 80 ps | func and capture 60.6 ps at most; shift 91.3 ps at SS (miss), 62.9 TT, 48.5 FF | func and capture 57.7 ps at most; shift 69.3 ps at SS, 45.2 TT, 46.0 FF | `make flow-clock-checks` |
| Clock slew | at most 60 ps (TT) | 57.7 ps | 56.85 ps at `u_tone_gen/rounded_q[13]` | sign-off `clocks` |
| SLVT share of cells | at most 32% | 27.34% by count (25.93% by area) | 27.32% by count (25.92% by area) | `make flow-cell-checks` |
| Static IR drop per rail | at most 3% | 2.57% VDD (18.0 mV), 2.37% VSS (16.6 mV), at 134.98 mW | 2.57% VDD (18.0 mV), 2.37% VSS (16.6 mV), at 134.98 mW | sign-off `ir` |
| Routing | no violation | 0 global-route overflow; 0 detailed-route violations; 431,711 um of wire, 826,542 vias | 0 overflow; 0 detailed-route violations; 431,702 um of wire, 826,460 vias | sign-off `routing` |
| DRC and LVS of the GDS | clean | clean | clean | sign-off `drc`, `lvs` |
| Gate-level bench | every run, from random starts and all ones | passes on the final netlist | passes on the final netlist | sign-off `gatesim` |
| Equivalence | proven | final netlist against the synthesized one: 101 outputs and 6,248 registers proved; against the RTL: 101 outputs and 6,280 of 6,288 registers proved, and 8 compare points rest on 64 random runs of 20,000 cycles without a difference | passes (sign-off `equiv` and `rtl`) | sign-off `equiv`, `rtl` |
| Clock controller simulation | exact pulse count, no runt | passes on the RTL and on the controllers cut from the final netlist, faults caught | passes on the final netlist, faults caught | `make occ-sim`, `make netsim` |
| Scan | 8 chains, balanced | 8 chains of 777 to 778 flops, 7 lockup latches; a random pattern through all chains of the final netlist, 6,361 bits, none failed | 8 chains of 6,223 scan flops, 7 lockup latches; 6,361 bits through all chains, none failed | `make netsim` |
| Bench, mutants, coverage | 85% / 70% of mutants, 90% of lines and branches | bench passes; mutants 100% and 100% of control; lines and branches 100% | the same figures | sign-off `bench`, `mutants`, `coverage` |
| Hand-off views | equal to the ones rebuilt from the layout | LEF and nine Liberty files from run 05; port slacks within the known differences at SS and FF | views of run 09 committed in `0da661e`; `rebuilt` 11 of 11; port slacks within the known differences, each output's hold within -2.00 to +2.05 ps of its expected difference (`df3cb6d`) | sign-off `rebuilt`, `make views-check` |
| Utilization of the L-shaped core | 53% at the start | 52.7% at the start, 54.68% routed | 54.70% routed | floorplan log, `flow-cell-checks` |

`TAPS` is 2. The first synthesis at 3 gave 87,216 cells, and 2 comes nearest
to the planned 50,000. The design is still above that estimate at 2 and is
neither padded nor cut to reach it (run 01). Sign-off's size check, which
counts logic cells without buffers and ties against 1.5 times the plan,
passes with 72,467.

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
488 s on a fresh clone of `cde3367` with an empty HOME on 15 cores (504 s
on `9ddf42d`; 496 s on `50706bf` on ten cores beside a flow run), within
its 20-minute aim. CI does not route.

The full pass is

    make signoff RECORD=1

It runs synthesis, the floorplan, scan, placement, clock trees, global
routing with the clock branch step, detailed routing, the ECO stage with
the shift pads and the GDS from a clean checkout (2.4 hours in run 09: 45
minutes of detailed routing and 51 of ECO on twelve threads), writes
the hand-off views, then runs `signoff run signoff/orx_cal.toml` in full,
in all three modes at SS, TT and FF, and writes `runs/signoff.csv`. Our own
checks of the final layout, netlist and views run with `make own-checks`.

| Target | What it does |
|---|---|
| `make model` | regenerates the committed vectors in `tests/cases/` from `model/` |
| `make flow-synth`, `flow-place`, `flow-cts`, `flow-grt`, `flow-clocks`, `flow-route`, `flow-eco`, `flow-final` | synthesis, then our own stages to the final database, netlist, SPEF and GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, netlist with and without physical cells, SPEF, and Liberty and SDC of each mode at SS, TT and FF |
| `make views-check`, `views-fault` | the port slacks that a top reads from the views against the block's own timing, and the damaged views that the check must fail |
| `make flow-report` | placed timing per mode and corner, and the drop estimate |
| `make flow-ci` | the CI flow through global placement, with its checks |
| `make flow-clock-checks`, `flow-cell-checks` | insertion delay and skew in every domain, mode and corner, SLVT share and utilization |
| `make netsim` | scan shift, four-state reset and clock controller simulations of the final netlist |
| `make own-checks` | all of these, with each check's damaged input that it must fail |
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

- Frozen RTL (`rtl/FROZEN`, checked by `make test`), release 2 of the RTL.
- The layout by make from a clean checkout: scan, clock trees, global
  routing with the clock branch step, detailed routing, the routed ECO
  stage with its shift pad, fill, the final database, netlist and SPEF,
  and the GDS (run 09).
- Every sign-off check on main (run 09 at `aff93ee`: `SIGNOFF PASS`, with
  `lock` comparing the locked limits) and on release 1.0 (runs 05 and 06).
  `antenna` has nothing to judge, since the kit has no antenna rules, nor
  do `frozen`, `levels`, `faults`, and `record` on its first recording.
- The clock slew of run 08 (75.2 ps at two lockup latches): the clock step
  no longer moves lockup latches onto tree nets, which made the global
  router route those nets on the signal layers; 56.85 ps on run 09.
- The hand-off views, rebuilt from each signed layout and compared by
  `rebuilt` (run 09's in `views/`, 11 of 11 equal).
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
  insertion delay and skew (`dsp_clk` 344.2 ps and shift skew 69.3 ps at
  SS on run 09, the two misses of release 1.0), SLVT share and utilization,
  the scan trace and shift, the four-state reset and the clock controller
  simulations of the final netlist.
- CI within 20 minutes: 488 s on a fresh clone of `cde3367` with an empty
  HOME on 15 cores (504 s on `9ddf42d` with own checks beside it, 496 s on
  `50706bf` on ten cores beside a flow run), 6 of 6 lanes.

## What is open

- `dsp_clk` insertion leaves 5.8 ps to the 350 ps limit at SS on run 09
  (344.2 ps), less than run 03's 10.9 ps. Run 10 (branch `run10`, commit
  `f26a333`) moves the count gate past its delay buffer, which the clock
  step had missed by name, and reads 340.4 ps on its detailed route, still
  1.3 ps short of 339.1 ps; it was built through the views but not signed
  off, so main keeps run 09's flow.
- Slew inside the dsp_clk tree. On run 09's routed layout at TT, 9 of 7,301
  clock-net input pins read more than 60 ps, all buffer or gate inputs that
  sign-off's clock slew (registers' clock pins) does not count: the SRAM
  clock buffers `macro_clkbuf_23` (148.5 ps) and `macro_clkbuf_9` (126.1)
  on `delaynet_2_dsp_clk`, four more SRAM clock buffers on leaf nets (61 to
  102 ps), the e0 gate's clock pin (87.9 ps) and the `scan_clk` port buffer
  (73.7 ps). Each SRAM clock buffer hangs from the tree net whose arrival
  matches the registers', chosen without regard to distance, so the wire
  to the buffer beside its SRAM can be long (`macro_clkbuf_23` sits about
  110 um from the driver of its net). The clock step's two gate moves
  onto `delaynet_2_dsp_clk` make it slower still. A BUFx4 of its own ahead
  of each moved gate, tried from run 09's global route in a scratch
  session, left the net's slew as it was (144 ps at `macro_clkbuf_23` at
  SS) and made the e0 branch 38 ps later, so it was not kept. The slews
  are inside sign-off's slack.
- The routed ECO routes every signal net again whenever it adds a cell (51
  minutes in run 09). Routing only the touched nets left 504 spacing
  violations and a DRT-1231 stop in untouched areas (run 08); why is not
  known, so the full route is a workaround. The ECO measures no timing
  after its route; sign-off is the only check of the rerouted slack.
- Most of the 4,219 hold buffers of run 09 sit on scan inputs in shift
  (3,441). Stitching the chains by clock-gate subtree is not done.
- Repeated code: `clocks_repair.tcl` repeats `grt.tcl`'s repair block, and
  `shift_pads.tcl` measures the shift ranges as the tree stage's shift
  balance does, on other parasitics. Neither is shared yet, since sharing
  would change the inputs of stages that the signed layout was made by.
- The block is about 1.5 times the planned cell count at `TAPS` = 2
  (77,702 cells against about 50,000).
- The SRAM and register-file models are abstract and typical-only, so the
  power, drop and macro timing figures that rest on them are estimates.
- No release has been tagged from run 09 (the release bars pass on it);
  release 1.0 stays the tagged release.
