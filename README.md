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

![Routed block by unit, run 05](runs/img/r05_final.png)

**Release 1.0** is commit `a620bab`, tagged `v1.0`. **Sign-off: SIGNOFF
PASS.** `make signoff RECORD=1` on a fresh clone of `a620bab`, with an
empty build folder and every stage made by make, gave 29 passing checks,
and `frozen`, `antenna`, `levels`, `faults` and `record` had nothing to
judge (run 06, 203 minutes). Its layout equals that of run 05, the closing
run, and its figures in `runs/signoff.csv` are the same, so the table below
quotes run 05. `signoff run signoff/orx_cal.toml --release` on the same clone gave
SIGNOFF PASS with the release bars (30 checks pass, `record` within 2% of
`runs/signoff.csv`).
Two of our own checks miss, listed in `signoff/pending` and under What is
open.

## Targets and results

| Target | Limit | Measured (run 05: layout of `49f2617` with the ECO stage of `95d2aba`, sign-off at `9ab84f8`; run 06 of release `a620bab` gave the same, unless noted) | Source |
|---|---|---|---|
| Equalizer capacity | at least 491.52 MSps | 500 MSps (`bench_eq_msps`) | bench run `capacity` |
| Equalizer latency, FIFO read register to output register | at most 15 cycles | 13 cycles | equalizer unit bench |
| Placed cells | about 50,000 (estimate) | 77,702 synthesized at `TAPS` = 2; 81,476 after routing, without fill | sign-off `size`, `flow-cell-checks` |
| Die | at most 38,400 um2 | 38,390 um2 (223.56 x 171.72 um, notch 77.76 x 69.12 um) | sign-off `goals` |
| Setup, all modes and corners | 0 ps | +25.5 ps (func and capture, SS); TNS 0 | sign-off `slack` |
| Hold, all modes and corners | 0 ps | +3.8 ps (shift, FF); +8.7 ps capture, +8.9 ps func | sign-off `slack` |
| Setup uncertainty 30 / 60 / 120 / 300 ps, hold 8 ps | as given | in every mode's constraints | sign-off `sdc` |
| Insertion delay, fast clocks | at most 350 ps | `dsp_clk` 351.0 ps at SS (miss), 260.4 TT, 211.2 FF; `orx_clk` 288.5 / 209.4 / 169.3 ps | `make flow-clock-checks` |
| Skew, every domain and mode | at most 80 ps | func and capture 60.6 ps at most; shift 91.3 ps at SS (miss), 62.9 TT, 48.5 FF | `make flow-clock-checks` |
| Clock slew | at most 60 ps (TT) | 57.7 ps | sign-off `clocks` |
| SLVT share of cells | at most 32% | 27.34% by count (25.93% by area) | `make flow-cell-checks` |
| Static IR drop per rail | at most 3% | 2.57% VDD (18.0 mV), 2.37% VSS (16.6 mV), at 134.98 mW | sign-off `ir` |
| Routing | no violation | 0 global-route overflow; 0 detailed-route violations; 431,711 um of wire, 826,542 vias | sign-off `routing` |
| DRC and LVS of the GDS | clean | clean | sign-off `drc`, `lvs` |
| Gate-level bench | every run, from random starts and all ones | passes on the final netlist | sign-off `gatesim` |
| Equivalence | proven | final netlist against the synthesized one: 101 outputs and 6,248 registers proved; against the RTL: 101 outputs and 6,280 of 6,288 registers proved, and 8 compare points rest on 64 random runs of 20,000 cycles without a difference | sign-off `equiv`, `rtl` |
| Clock controller simulation | exact pulse count, no runt | passes on the RTL and on the controllers cut from the final netlist, faults caught | `make occ-sim`, `make netsim` |
| Scan | 8 chains, balanced | 8 chains of 777 to 778 flops, 7 lockup latches; a random pattern through all chains of the final netlist, 6,361 bits, none failed | `make netsim` |
| Bench, mutants, coverage | 85% / 70% of mutants, 90% of lines and branches | bench passes; mutants 100% and 100% of control; lines and branches 100% | sign-off `bench`, `mutants`, `coverage` |
| Hand-off views | equal to the ones rebuilt from the layout | LEF and nine Liberty files from run 05; port slacks within the known differences at SS and FF | sign-off `rebuilt`, `make views-check` |
| Utilization of the L-shaped core | 53% at the start | 52.7% at the start, 54.68% routed | floorplan log, `flow-cell-checks` |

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
1,100 s on a fresh clone of `772c375` with an empty HOME on this machine's 15
cores, within its 20-minute aim. CI does not route.

The full pass is

    make signoff RECORD=1

It runs synthesis, the floorplan, scan, placement, clock trees, routing,
the ECO stage and the GDS from a clean checkout (about three hours on this
machine, 76 minutes of it in detailed routing on twelve threads), writes
the hand-off views, then runs `signoff run signoff/orx_cal.toml` in full,
in all three modes at SS, TT and FF, and writes `runs/signoff.csv`. Our own
checks of the final layout, netlist and views run with `make own-checks`.

| Target | What it does |
|---|---|
| `make model` | regenerates the committed vectors in `tests/cases/` from `model/` |
| `make flow-synth`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | synthesis, then our own stages to the final database, netlist, SPEF and GDS |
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
- The layout by `make signoff` from a clean checkout: scan, clock trees,
  global and detailed routing, the routed ECO stage, fill, the final
  database, netlist and SPEF, and the GDS.
- Every sign-off check on run 05 (`SIGNOFF PASS` at `9ab84f8`). `antenna`
  has nothing to judge, since the kit has no antenna rules, nor do
  `frozen`, `levels`, `faults`, and `record` on its first recording.
- The hand-off views of run 05 in `views/`, with the port-slack comparison
  passing within its known differences (`views/port_slack_known.toml`).
- Our own checks, each with a damaged input that it fails: insertion delay
  and skew, SLVT share and utilization, the scan trace and shift, the
  four-state reset and the clock controller simulations of the final
  netlist, and the views' port slacks.
- CI within 20 minutes (1,100 s on `772c375`).

## What is open

- `dsp_clk` insertion delay: 351.0 ps at SS against 350 ps (run 03: 339.1
  ps). The buffer between the clock port and the tree, which the clock
  checks of sign-off needed, added a stage. Listed as `insertion_delay` in
  `signoff/pending`.
- Shift skew at SS: 91.3 ps against 80 ps, between the lockup latch
  `scan_lockup_5_3` (the latest `orx_clk` sink) and
  `u_dsp_regs/register_rdata[15]` (run 03: 99.3 ps). Padding the scan
  branches on the domains' mean latency (run 03) and on the midpoints of
  their ranges (run 05) have not closed it. Listed as `clock_skew` in
  `signoff/pending`.
- So `make own-checks` fails on these two items. They are our own limits'
  checks, which sign-off does not make, so its release verdict passes with
  them open. A trial at global route (run 07, `flow/trials/`, not part of
  `make`) moves late clock-gate branches and lockup latches up the tree and
  pads an early branch. Routed, it gives 344.3 ps of `dsp_clk` insertion
  (passes) and 84.0 ps of shift skew at SS (still a miss), with no sign-off
  run on it.
- Most of the 4,152 hold buffers sit on scan paths between flops under
  different clock-gate subtrees (2,829 of 3,599 in run 04's count).
  Stitching the chains by subtree is not done.
- The block is about 1.5 times the planned cell count at `TAPS` = 2
  (77,702 cells against about 50,000).
- The SRAM and register-file models are abstract and typical-only, so the
  power, drop and macro timing figures that rest on them are estimates.
