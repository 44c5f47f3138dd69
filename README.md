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

![Routed block by unit, run 12](runs/img/r12_final.png)

**Release 1.1 is not made: run 12 fails sign-off by one shift hold path
(-0.4 ps at FF).** Run 12 is a fresh clone of `15c2e7a` with an empty
build folder, every stage by make through the routed ECO, the GDS and the
views. Its views were committed (`fcf0bd4`) and `make signoff RECORD=1`
then ran on the same clone and build at that commit, the sign-off command
and our own checks side by side. No flow input changed after `15c2e7a`.
Its clock trees meet the new clock-net slew check (56.0 ps at TT, limit
60), `dsp_clk` insertion is 341.2 ps at SS and shift skew 66.8 ps, but the
scan path from `scan_in[7]` to `u_tone_gen/u_sine_table/g_port[2].magnitude[1]`
reads -0.4 ps of hold in `shift` at FF under sign-off's constraints, where
the routed ECO had repaired hold to 10 ps under the flow constraints. The
record is `runs/r12_release.rst`; no tag was made, and `v1.0` stays the
only release. Main's flow is now run 12's.

**Run 09** (main before run 12, fresh clone of `32242cd`, sign-off at
`aff93ee`) was signed off as well and meets every target; its slew inside
the `dsp_clk` tree reached 148.5 ps at an SRAM clock buffer, which sign-off's
clock slew (registers only) does not read. Run 11 (`52cf93c`, run 10's
count-gate fix on main) failed only `rebuilt` (run 09's views committed)
and is not signed off.

**Release 1.0** is commit `a620bab`, tagged `v1.0`, signed off on run 05's
layout (run 06, SIGNOFF PASS from a clean checkout, and the release bars
passed). Two of our own checks miss on that layout (`dsp_clk` insertion
351.0 ps and shift skew 91.3 ps at SS); both pass on runs 09 and 12.

## Targets and results

| Target | Limit | Release 1.0 (run 05: layout of `49f2617` with the ECO stage of `95d2aba`, sign-off at `9ab84f8`; run 06 of `a620bab` gave the same) | Run 09 (fresh clone of `32242cd`, views `0da661e`, sign-off at `aff93ee`; main's flow before `15c2e7a`; run 12's figures are in its record) | Source |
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
| Clock-net input slew (tree buffers, gates, latches, SRAM clock pins, registers) | at most 60 ps (TT), the specification's clock slew | not measured | 148.5 ps at `macro_clkbuf_23` (scratch session on run 09's layout); run 12 (`15c2e7a`, checks at `fcf0bd4`): 56.0 ps at TT, 67.3 SS, 52.3 FF | `make flow-clock-checks` |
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
the shift pads and the GDS from a clean checkout, writes the hand-off
views, and then (`make signoff-checks`) runs `signoff run
signoff/orx_cal.toml` in full, in all three modes at SS, TT and FF, with
ten jobs, side by side with `make own-checks` (at most four sessions at a
time). It fails when either fails, prints the time of each, and keeps the
own checks' output in `build/logs/own_checks.log`; with `RECORD=1` it
writes `runs/signoff.csv`. Stage times of run 12 are in its record
(`runs/r12_release.rst`).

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

- Frozen RTL (`rtl/FROZEN`, checked by `make test`), release 2 of the RTL.
- The layout by make from a clean checkout: scan, clock trees, global
  routing with the clock branch step, detailed routing, the routed ECO
  stage with its shift pad, fill, the final database, netlist and SPEF,
  and the GDS (run 09).
- Every sign-off check on run 09's layout (at `aff93ee`: `SIGNOFF PASS`, with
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
- CI within 20 minutes: 588 s on a fresh clone of `c4225d4` with an empty HOME
  (pending row in place); 569 s on a fresh clone of `15c2e7a` with an empty HOME
  at nice 10 beside a sign-off run; 488 s on a fresh clone of `cde3367` with an empty
  HOME on 15 cores (504 s on `9ddf42d` with own checks beside it, 496 s on
  `50706bf` on ten cores beside a flow run), 6 of 6 lanes.

- Clock trees without long hops (run 12): each SRAM clock buffer stands
  beside its SRAM and reaches its tree net through a chain of BUFx12f of
  at most 90 um each, `scan_clk` gets a port buffer and one halfway to the
  tree root, and tree-buffer loads beyond 85 um get a buffer of their own.
  On run 12's routed layout every clock-net input pin (5,389 in shift)
  reads at most 56.0 ps at TT (`u_tone_gen/rounded_q[13]`), 67.3 ps at SS
  (`u_occ_dsp/_20_/A`) and 52.3 ps at FF; run 09 had 148.5 ps at TT.
  `make flow-clock-checks` holds it to 60 ps at TT, and its fault (the
  buffer ahead of the latest `dsp_clk` sink swapped for HB1xp67) was seen
  failing on run 10's layout (264.5 ps).
- `make signoff` runs our own checks beside the sign-off command and fails
  when either fails (run 11: own checks 2,488 s beside a 1,484 s sign-off
  run, niced beside another route).
- The count gate on main (`2ce3102`): run 11 reads 340.2 ps at SS.

## What is open

- Release 1.1 (row `orx_cal:slack:hold/shift/FF` in `signoff/pending`).
  Run 12 fails sign-off's `slack` by one path: `scan_in[7]`
  into the scan input of `u_tone_gen/u_sine_table/g_port[2].magnitude[1]`,
  -0.4 ps of hold in `shift` at FF (every other mode and corner meets hold
  and setup: func +23.5 ps setup at SS and +9.9 ps hold at FF). The routed
  ECO repaired hold to 10 ps under the flow constraints, so the flow's
  budget for this input and sign-off's differ by more than 10 ps here; the
  `scan_clk` tree now starts about 36 ps later at the port (port buffer and
  the buffer halfway to the root), which moves the shift input budgets.
  Not yet found why the two constraint sets part; the next step is an ECO
  hold pass under sign-off's own shift constraints, then one clean run and
  the release.
- `dsp_clk` insertion margin: 341.2 ps at SS on run 12 (8.8 ps to the
  limit; run 09 344.2, run 11 340.2), short of the 10 ps aim. With the
  SRAM hops off the tree nets no gate branch comes late and the clock step
  moves none; the latest sink is now `u_equalizer/coef_active[13]`, behind
  the coefficient gate, whose branch the clock step padded with a BUFx4
  because on the global route it came 12 to 23 ps before the ungated
  flops (312.5 to 323.6 against 335.2 to 358.4 ps). After routing the
  padded branch is the latest. A pad that aims at the middle of the
  ungated range rather than anywhere inside it is the next change.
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
- No release has been tagged from run 09 or run 12; release 1.0 stays the
  tagged release.
- The views' check let a port with an expected hold difference pass when
  its difference was under 4 ps (run 11, where the faulty arc slipped
  through the hold row); since `aa29e28` such a port is held to its
  expectation. On run 12 the own checks pass whole (1,242 s beside a
  952 s sign-off run).
