#!/usr/bin/env python3
"""Compare the port slacks that a top reads from the views with the block's own.

usage: check_port_slack.py KNOWN REPORTS PAIR...

REPORTS holds ports_PAIR_block.txt and ports_PAIR_top.txt from
flow/scripts/views_ports.tcl for each PAIR (MODE_CORNER).

A known difference gives either a range (low_ps, high_ps) or an expected
value for each port: expected = "latest_arrival" is the early derate times
the port's latest arrival without derates, less its earliest arrival with
them, from the arrival lines of the block's report.
"""

import sys
import tomllib
from pathlib import Path

# port groups by interface, each a list of port or bus names
GROUPS = {
    "orx_in": ["rx_valid", "rx_i", "rx_q"],
    "tones": ["tone_valid", "tone_i", "tone_q"],
    "learner_in": ["lrn_ready"],
    "learner_out": ["lrn_valid", "lrn_i", "lrn_q"],
    "ahb_in": ["ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"],
    "ahb_out": ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "irq"],
    "resets": ["ahb_hresetn", "dsp_rst_n", "orx_rst_n"],
    "scan_in": ["scan_in"],
    "scan_out": ["scan_out"],
    "test_pins": ["scan_en", "scan_mode", "scan_pulses"],
    "clocks": ["dsp_clk", "orx_clk", "hclk", "scan_clk"],
}
GROUP_OF = {name: group for group, names in GROUPS.items() for name in names}


class ReportError(Exception):
    pass


def read_report(path, side, pair):
    """{(port, check): slack or None} and {port: (late, early, early derated)}
    from one report, which must be whole. Only a block's report has arrivals."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    mode, corner = pair.split("_")
    if not lines or lines[0].split() != ["#", side, mode, corner.lower()]:
        raise ReportError(f"{path}: not a {side} report of {mode} at {corner}")
    if lines[-1] != "# end":
        raise ReportError(f"{path}: cut short, no end line")
    slacks, arrivals = {}, {}
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if side == "block" and len(words) == 7 and words[1:3] == ["output", "arrival"]:
            try:
                arrivals[words[0]] = tuple(float(value) for value in words[3:6])
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable arrival line '{line}'")
            continue
        if len(words) != 5 or words[1] not in ("input", "output") or words[2] not in ("setup", "hold"):
            raise ReportError(f"{path}:{number}: unreadable line '{line}'")
        port, _, check, value, _ = words
        try:
            slacks[(port, check)] = None if value == "-" else float(value)
        except ValueError:
            raise ReportError(f"{path}:{number}: unreadable slack '{value}'")
    return slacks, arrivals


def expected_difference(entry, port, arrivals):
    """A known difference's expected value at a port, or None for a range entry.

    latest_arrival: the model's clock-to-output table of each edge holds the
    latest arrival without derates, which a top derates early, while the
    block's hold counts from its earliest arrival with derates. The early
    derate is the ratio of the block's earliest arrivals with and without.
    """
    if "expected" not in entry:
        return None
    if port not in arrivals:
        raise ReportError(f"{entry['name']}: no arrival line for {port} in the block's report")
    late, early, derated = arrivals[port]
    if early <= 0:
        raise ReportError(f"{entry['name']}: earliest arrival {early} ps at {port}")
    return derated / early * late - derated


def matches(entry, port, group, check, mode, corner):
    """Whether a known difference covers a port's check, by its group or its own name."""
    named = group in entry.get("groups", []) or port.split("[")[0] in entry.get("ports", [])
    return (named and check in entry["checks"]
            and mode in entry.get("modes", [mode]) and corner in entry.get("corners", [corner]))


def compare(pair, block, top, arrivals, known, tolerance):
    """Rows (pair, group, check, count, block worst, top worst, low, high, verdict) and failures.

    A port's difference is the top's slack minus the block's. It passes within
    the tolerance, or within the range of a known difference for its check,
    or within the tolerance of a known difference's expected value.
    """
    mode, corner = pair.split("_")
    if set(block) != set(top):
        missing = sorted({port for port, _ in set(block) ^ set(top)})
        raise ReportError(f"{pair}: the reports list different ports: {' '.join(missing[:8])}")
    rows, failures = [], []
    for group in GROUPS:
        for check in ("setup", "hold"):
            keys = [key for key in block if key[1] == check and GROUP_OF.get(key[0].split("[")[0]) == group]
            timed = [key for key in keys if block[key] is not None or top[key] is not None]
            if not keys:
                continue
            differences, verdicts, deviations = [], set(), []
            for key in timed:
                if block[key] is None or top[key] is None:
                    side = "top" if top[key] is None else "block"
                    failures.append(((pair, group, check), float("inf"), f"{pair} {key[0]} {check}: untimed at the {side} only"))
                    verdicts.add("FAIL")
                    continue
                difference = top[key] - block[key]
                differences.append(difference)
                # A port with an expected difference is held to it, so that a
                # difference that should be large cannot pass for being small.
                held = any(expected_difference(entry, key[0], arrivals) is not None
                           for entry in known if matches(entry, key[0], group, check, mode, corner))
                if abs(difference) <= tolerance and not held:
                    continue
                entries, expected = [], []
                for entry in known:
                    if not matches(entry, key[0], group, check, mode, corner):
                        continue
                    value = expected_difference(entry, key[0], arrivals)
                    if value is None and entry["low_ps"] <= difference <= entry["high_ps"]:
                        entries.append(entry)
                    elif value is not None:
                        expected.append(value)
                        if abs(difference - value) <= tolerance:
                            entries.append(entry)
                            deviations.append(difference - value)
                if entries:
                    verdicts.add(entries[0]["name"])
                else:
                    against = "".join(f", expected {value:+.2f} ps" for value in expected)
                    failures.append(((pair, group, check), difference,
                                     f"{pair} {key[0]} {check}: top {top[key]:.2f} ps against the block's "
                                     f"{block[key]:.2f} ps, a difference of {difference:+.2f} ps{against}"))
                    verdicts.add("FAIL")
            worst = [min((side[key] for key in timed if side[key] is not None), default=None) for side in (block, top)]
            verdict = "FAIL" if "FAIL" in verdicts else " ".join(sorted(verdicts)) or "PASS"
            if deviations and verdict != "FAIL":
                verdict += f" (off expected {min(deviations):+.2f}..{max(deviations):+.2f})"
            if not timed:
                verdict = "untimed"
            rows.append((pair, group, check, len(keys), *worst,
                         min(differences, default=None), max(differences, default=None), verdict))
    return rows, failures


def text(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.2f}" if signed else f"{value:.2f}"


def main():
    known_path, reports = sys.argv[1:3]
    pairs = sys.argv[3:]
    try:
        known = tomllib.loads(Path(known_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {known_path}: {error}")
        return 1
    if not isinstance(known.get("tolerance_ps"), (int, float)):
        print(f"ERROR {known_path}: no tolerance_ps")
        return 1
    tolerance = known["tolerance_ps"]
    entries = known.get("difference", [])
    for entry in entries:
        groups, ports = entry.get("groups", []), entry.get("ports", [])
        if not groups + ports or set(groups) - set(GROUPS) or set(ports) - set(GROUP_OF) or not entry.get("reason"):
            print(f"ERROR {known_path}: {entry.get('name')} names an unknown group or port, or gives no reason")
            return 1
        ranged = isinstance(entry.get("low_ps"), (int, float)) and isinstance(entry.get("high_ps"), (int, float))
        if ranged == ("expected" in entry) or entry.get("expected", "latest_arrival") != "latest_arrival":
            print(f"ERROR {known_path}: {entry.get('name')} needs either low_ps and high_ps or expected = \"latest_arrival\"")
            return 1

    print(f"{'pair':<12} {'group':<12} {'check':<6} {'ports':>5} {'block':>9} {'top':>9} {'difference (ps)':>17}  verdict")
    failures, errors, used = [], [], set()
    for pair in pairs:
        try:
            block, arrivals = read_report(f"{reports}/ports_{pair}_block.txt", "block", pair)
            top, _ = read_report(f"{reports}/ports_{pair}_top.txt", "top", pair)
            for port, _ in block:
                if port.split("[")[0] not in GROUP_OF:
                    raise ReportError(f"{pair}: port {port} is in no group")
            rows, found = compare(pair, block, top, arrivals, entries, tolerance)
        except ReportError as error:
            errors.append(str(error))
            continue
        failures += found
        for pair_name, group, check, count, block_worst, top_worst, low, high, verdict in rows:
            span = "-" if low is None else f"{text(low, True)}..{text(high, True)}"
            print(f"{pair_name:<12} {group:<12} {check:<6} {count:>5} {text(block_worst):>9} {text(top_worst):>9} "
                  f"{span:>17}  {verdict}")
            used.update(verdict.split(" (")[0].split())

    # the three worst ports of each failing group and check
    shown = {}
    for group_key, difference, failure in sorted(failures, key=lambda item: -abs(item[1])):
        shown.setdefault(group_key, []).append(failure)
    for group_key, lines in shown.items():
        for failure in lines[:3]:
            print(f"FAIL {failure}")
        if len(lines) > 3:
            print(f"FAIL {' '.join(group_key)}: {len(lines) - 3} more port{'s' if len(lines) > 4 else ''}")
    for error in errors:
        print(f"ERROR {error}")
    for entry in entries:
        if entry["name"] not in used:
            print(f"note: known difference {entry['name']} was not needed")
    if failures or errors:
        print(f"check_port_slack: FAIL, {len(failures)} ports beyond the known differences, {len(errors)} errors")
        return 1
    print(f"check_port_slack: PASS, {len(pairs)} mode and corner pairs within {tolerance} ps or a known difference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
