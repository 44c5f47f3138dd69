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

![Routed block by unit, run 03](runs/img/r03_final.png)

**Status: SIGNOFF PASS** (29 checks pass; frozen, antenna, levels, faults and record have nothing to judge), from `make signoff RECORD=1` at commit `9ab84f8` on run 05. Run 05 was built by make from a clean checkout of `49f2617` through detailed routing, and its ECO, final, GDS and sign-off stages by make after the ECO fix of `95d2aba`; no database was marked current by hand. Worst setup +25.5 ps (func and capture, SS), worst hold +3.8 ps (shift, FF), drop 2.57%, 134.98 mW, 77,702 synthesized cells, die 38,390 um2. Two of our own checks still miss, listed in `signoff/pending`: `dsp_clk` insertion 351.0 ps at SS against 350 ps, and shift skew 91.3 ps at SS against 80 ps. The figures in the table below are still run 03's and are not yet renewed; the hand-off views (`make views`) are not yet written from run 05.

## Targets and results

| Target | Limit | Measured (run 03: layout of `bffec2e`, sign-off recorded in `bc74b6c`, unless noted) | Source |
|---|---|---|---|
| Equalizer capacity | at least 491.52 MSps | 500 MSps (`bench_eq_msps`) | bench run `capacity` |
| Equalizer latency, FIFO read register to output register | at most 15 cycles | 13 cycles | equalizer unit bench |
| Placed cells | about 50,000 (estimate) | 77,621 synthesized at `TAPS` = 2; 81,787 cells after routing, without fill | sign-off `size`, `flow-cell-checks` |
| Setup, all modes and corners | 0 ps | -0.5 ps at one endpoint (func and capture, SS) | sign-off `slack` |
| Hold, all modes and corners | 0 ps | -30 ps (shift, SS, `ahb_hresetn`), -17 ps (FF, SRAM `ce_in`) | sign-off `slack` |
| Setup uncertainty 30 / 60 / 120 / 300 ps, hold 8 ps | as given | in every mode's constraints | sign-off `sdc` |
| Insertion delay, fast clocks | at most 350 ps | 339 ps `dsp_clk`, 301 ps `orx_clk` at SS (264 and 221 at TT, 220 and 178 at FF), in func and capture | `make flow-clock-checks` |
| Skew, every domain and mode | at most 80 ps | 67 ps at most in func and capture; shift misses at SS with 99 ps (lockup latch against a capture bank), 70 ps at TT, 57 ps at FF | `make flow-clock-checks` |
| SLVT share of cells | at most 32% | 27.3% by count (25.9% by area) | `make flow-cell-checks` |
| Static IR drop per rail | at most 3% | 1.99% VDD, 2.14% VSS, at 125 mW (TT, workload activity) | sign-off `ir` |
| Routing | no violation | 0 after detailed routing; 432,454 um of wire | sign-off `routing` |
| DRC and LVS of the GDS | clean | clean | sign-off `drc`, `lvs` |
| Clock controller simulation | exact pulse count, no runt | 12,099 checks passed on the RTL and on the controllers cut from the final netlist, faults caught | `make occ-sim`, `make netsim-occ` |
| Scan | 8 chains, balanced | 8 chains of 775 to 776 flops, 6 lockup latches; a random pattern through all chains of the final netlist, 6,345 bits, none failed | `make netsim-scan` |
| Four-state reset simulation | no unknown control output | 1,690 samples of the control outputs after reset, none unknown | `make netsim-reset` |
| Bench, mutants, coverage | 85% / 70% of mutants, 90% of lines and branches | 12 runs pass on the RTL; mutants 30 of 30 and 20 of 20; coverage 100% | sign-off `bench`, `mutants`, `coverage` |
| Gate-level bench | every run, from random starts and all ones | passes on the synthesized netlist; fails 4 runs on the final netlist (SRAM clock fault) | sign-off `gatesim` |
| Utilization of the L-shaped core | 53% at the start | 53.2% at the start, 54.7% routed | floorplan check, `flow-cell-checks` |

`TAPS` is 2. The first synthesis at 3 gave 87,216 cells, and 2 comes nearest
to the planned 50,000. The design is still above that estimate at 2 and is
neither padded nor cut to reach it (run 01). Sign-off's size check, which
counts logic cells without buffers and ties against 1.5 times the plan,
passes with 77,621.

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
it, then mutants and coverage, the flow through global placement with its
gate on constraints, supplies and macros, early sign-off on the placed
database, and the floorplan check. CI took 24 minutes (1,464 s) on a fresh
clone of `f332fb8` with an empty HOME, over the 20-minute aim, mostly in
synthesis and placement of 77,600 cells. CI does not route.

The full pass is

    make signoff RECORD=1

It runs synthesis, the floorplan, scan, placement, clock trees, routing and
the GDS from a clean checkout (about three hours on this machine), then
`signoff run signoff/orx_cal.toml` in full, in all three modes at SS, TT
and FF, and writes `runs/signoff.csv`. Our own checks of the final layout
and netlist run with `make own-checks`.

| Target | What it does |
|---|---|
| `make model` | regenerates the committed vectors in `tests/cases/` from `model/` |
| `make flow-synth`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | synthesis, then our own stages to the final database, netlist, SPEF and GDS |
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

- Frozen RTL (`rtl/FROZEN`, checked by `make test`).
- Scan, clock trees, global and detailed routing, fill, the final database,
  netlist and SPEF, and the GDS, all by `make signoff` from a clean checkout.
- Sign-off's `lock`, `design`, `bench`, `coverage`, `mutants`, `size`,
  `structure`, `crossings`, `placement`, `macros`, `grid`, `routing`,
  `power`, `ir`, `drc`, `lvs`, `corners`, `parasitics`, `sdc`,
  `constrained`, `exceptions`, `rebuilt` and `goals` pass on run 03.
  `antenna` has nothing to judge, since the kit has no antenna rules, nor
  do `frozen`, `levels`, `faults`, and `record` on its first recording.
- The SLVT share and the static drop are within their limits.
- Our own checks are written, each with a damaged input that it fails:
  insertion delay and skew, SLVT share and utilization, the scan shift, the
  four-state reset and the clock controller simulations of the final
  netlist.

## What is open

- `gatesim`, `equiv`, `rtl`: the SRAM clock fault of run 03. The flow is
  fixed at global routing (`cc39a27`); a routed ECO would have cost a full
  detailed route, so the next run rebuilds from global routing.
- `slack`: setup -0.5 ps at one endpoint, hold misses of 5 to 30 ps at a few
  endpoints in FF, shift and capture, for a routed ECO stage.
- `clocks`, `electrical`: the clock controllers' own flops need a buffer
  between each clock port and its loads.
- Shift skew at SS: 99 ps against 80 (`clock_skew` in `signoff/pending`),
  between a lockup latch and a capture bank.
- The block is about 1.5 times the planned cell count at `TAPS` = 2
  (77,621 cells against about 50,000).
- CI takes 24 minutes, over its 20-minute aim.
