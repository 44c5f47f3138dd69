#!/usr/bin/env python3
"""Holds the flow's clock and cell reports to the specification's limits.

Exits 1 on a miss, or on a report that is missing or cannot be read.
"""

import re
import sys

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
SLVT_LIMIT_PCT = 32.0
# slew at every input pin on a clock net, held at TT as the specification
# holds clock slew; the other corners are reported beside it
CLOCK_SLEW_LIMIT_PS = 60.0
CLOCK_SLEW_CORNER = "tt"
START_UTILIZATION_PCT = 53.0

# insertion delay is judged on the fast clocks wherever they clock registers
INSERTION_CLOCKS = {"func": ["dsp_clk", "orx_clk"], "capture": ["dsp_clk", "orx_clk"], "shift": []}
DOMAINS = {"func": ["dsp_clk", "orx_clk", "hclk"], "shift": ["scan_clk"], "capture": ["dsp_clk", "orx_clk", "scan_clk"]}

NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def line(check, where, figure, limit, verdict, detail=""):
    print(f"{check:<12} {where:<28} {figure:>10} {limit:>12}  {verdict:<4}  {detail}".rstrip())


def read_clocks(lines):
    header = re.match(r"Clock latency of (\S+) in (\S+) at (\S+), (.+) \(ps\)$", lines[0])
    if not header:
        raise ReportError("first line is not a clock latency title")
    stage, mode, corner = header.group(1), header.group(2), header.group(3)
    if mode not in DOMAINS:
        raise ReportError(f"unknown mode {mode}")
    if lines[1].split() != ["clock", "sinks", "latest", "earliest", "skew", "root_flops", "root_latest"]:
        raise ReportError("no table header on line 2")

    value = rf"({NUMBER}|-)"
    clocks = {}
    index = 2
    while index < len(lines) and lines[index].strip():
        row = re.match(rf"(\S+)\s+(\d+)\s+{value}\s+{value}\s+{value}\s+(\d+)\s+{value}$", lines[index])
        if not row:
            raise ReportError(f"line {index + 1} is not a clock row: {lines[index]!r}")
        name = row.group(1)
        sinks, roots = int(row.group(2)), int(row.group(6))
        latest, earliest, skew, root_latest = (None if row.group(n) == "-" else float(row.group(n)) for n in (3, 4, 5, 7))
        if (sinks > 0) != (skew is not None) or (roots > 0) != (root_latest is not None) or sinks + roots < 1:
            raise ReportError(f"clock row of {name} does not match its sink counts")
        if sinks and abs(latest - earliest - skew) > 0.15:
            raise ReportError(f"clock row of {name} does not add up")
        clocks[name] = {"sinks": sinks, "latest": latest, "earliest": earliest, "skew": skew, "root_latest": root_latest}
        index += 1

    # worst sinks, the slew at clock-net input pins, and the register clock
    # pins that no clock reaches
    sinks = {}
    unclocked = None
    slew = None
    slew_pins = []
    for text in lines[index:]:
        total = re.match(rf"Clock-net input pins: (\d+), worst slew ({NUMBER}) ps$", text)
        if total:
            slew = {"pins": int(total.group(1)), "worst": float(total.group(2))}
        listed = re.match(rf"slew\s+({NUMBER})\s+(\S+) (\S+)$", text)
        if listed:
            slew_pins.append((float(listed.group(1)), listed.group(2), listed.group(3)))
        entry = re.match(rf"(\S+)\s+(latest|earliest)\s+({NUMBER})\s+(\S+)$", text)
        if entry:
            sinks.setdefault((entry.group(1), entry.group(2)), entry.group(4))
        count = re.match(r"Register clock pins reached by no clock: (\d+)$", text)
        if count:
            unclocked = int(count.group(1))
    if unclocked is None:
        raise ReportError("no count of unclocked register pins")
    if slew is None or slew["pins"] < 1:
        raise ReportError("no slew of clock-net input pins")
    if not slew_pins or abs(slew_pins[0][0] - slew["worst"]) > 0.05:
        raise ReportError("worst clock-net input pin not listed")
    for name in clocks:
        if clocks[name]["sinks"] and ((name, "latest") not in sinks or (name, "earliest") not in sinks):
            raise ReportError(f"no worst sinks listed for {name}")

    missing = [name for name in DOMAINS[mode] if name not in clocks or not clocks[name]["sinks"]]
    if missing:
        raise ReportError(f"{' and '.join(missing)} reach no register beyond the clock roots in {mode}")
    return stage, mode, corner, clocks, sinks, unclocked, (slew, slew_pins)


def judge_clocks(lines):
    stage, mode, corner, clocks, sinks, unclocked, (slew, slew_pins) = read_clocks(lines)
    misses = 0
    where = f"{stage} {mode} {corner}"

    for name in INSERTION_CLOCKS[mode]:
        figures = [clocks[name]["latest"], clocks[name]["root_latest"]]
        latest = max(figure for figure in figures if figure is not None)
        verdict = "PASS" if latest <= INSERTION_LIMIT_PS else "MISS"
        misses += verdict == "MISS"
        line("insertion", f"{where} {name}", f"{latest:.1f} ps", f"<= {INSERTION_LIMIT_PS:.0f} ps", verdict,
             sinks[(name, "latest")] if latest == clocks[name]["latest"] else "a flop of the clock root")

    for name in sorted(clocks):
        skew = clocks[name]["skew"]
        if skew is None:
            continue
        verdict = "PASS" if skew <= SKEW_LIMIT_PS else "MISS"
        misses += verdict == "MISS"
        line("skew", f"{where} {name}", f"{skew:.1f} ps", f"<= {SKEW_LIMIT_PS:.0f} ps", verdict,
             f"{sinks[(name, 'latest')]} against {sinks[(name, 'earliest')]}")

    worst, pin, cell = slew_pins[0]
    if corner == CLOCK_SLEW_CORNER:
        verdict = "PASS" if worst <= CLOCK_SLEW_LIMIT_PS else "MISS"
        misses += verdict == "MISS"
        limit = f"<= {CLOCK_SLEW_LIMIT_PS:.0f} ps"
    else:
        verdict, limit = "INFO", f"{CLOCK_SLEW_CORNER} only"
    line("tree_slew", where, f"{worst:.1f} ps", limit, verdict, f"{pin} ({cell}), worst of {slew['pins']:,} pins")

    # A register that no clock reaches has no latency, so the figures above
    # would leave it out unseen.
    if unclocked:
        misses += 1
        line("unclocked", where, f"{unclocked}", "0", "MISS", "register clock pins reached by no clock")
    return misses


def judge_cells(lines):
    header = re.match(r"Standard cells of (\S+) by flavour", lines[0])
    if not header:
        raise ReportError("first line is not a cell flavour title")
    stage = header.group(1)

    counts = {}
    for text in lines[2:7]:
        row = re.match(rf"(LVT|RVT|SLVT|other|all)\s+(\d+)\s+({NUMBER})$", text)
        if not row:
            raise ReportError(f"not a flavour row: {text!r}")
        counts[row.group(1)] = (int(row.group(2)), float(row.group(3)))
    if set(counts) != {"LVT", "RVT", "SLVT", "other", "all"}:
        raise ReportError("flavour table incomplete")
    total = counts["all"][0]
    if total < 1 or sum(counts[name][0] for name in ("LVT", "RVT", "SLVT", "other")) != total:
        raise ReportError("flavour counts do not add up")

    values = {}
    for text in lines[7:]:
        pair = re.match(rf"(\w+) ({NUMBER})(?: (%|um2))?$", text)
        if pair:
            values[pair.group(1)] = float(pair.group(2))
    wanted = ["slvt_share_by_count", "slvt_share_by_area", "core_corners", "core_area", "standard_cell_area",
              "macro_area", "utilization"]
    missing = [name for name in wanted if name not in values]
    if missing:
        raise ReportError(f"no {', '.join(missing)}")
    share = values["slvt_share_by_count"]
    if abs(share - 100.0 * counts["SLVT"][0] / total) > 0.01:
        raise ReportError("SLVT share does not match its counts")

    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "MISS"
    line("slvt_share", stage, f"{share:.2f} %", f"<= {SLVT_LIMIT_PCT:.0f} %", verdict,
         f"{counts['SLVT'][0]:,} of {total:,} cells, {values['slvt_share_by_area']:.2f} % by area")

    # utilization has a target at the start only, which the floorplan check holds
    line("utilization", stage, f"{values['utilization']:.2f} %", f"{START_UTILIZATION_PCT:.0f} % start", "INFO",
         f"{values['core_area']:,.0f} um2 core with {values['core_corners']:.0f} corners")
    return verdict == "MISS"


def main(paths):
    if not paths:
        print("check_clock_limits: no reports given")
        return 1
    misses = 0
    errors = 0
    for path in paths:
        try:
            with open(path) as report:
                lines = report.read().splitlines()
            if not lines:
                raise ReportError("empty")
            if lines[0].startswith("Clock latency"):
                misses += judge_clocks(lines)
            elif lines[0].startswith("Standard cells"):
                misses += judge_cells(lines)
            else:
                raise ReportError("neither a clock nor a cell report")
        except (OSError, ReportError, IndexError) as error:
            errors += 1
            print(f"ERROR {path}: {error}")
    print(f"check_clock_limits: {len(paths)} reports, {misses} misses, {errors} unreadable")
    return 1 if misses or errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
