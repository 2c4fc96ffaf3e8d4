#!/usr/bin/env python3
import argparse
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SECTIONS = ("SLACK", "INSERTION", "DOMAIN SKEW", "CROSSING SKEW")
HEADERS = ("check ", "domain ", "launch ")


class Unparsed(Exception):
    pass


def read_report(path):
    report = {"damage": [], "misses": [], "slack": {},
              "insertion": {}, "domains": {}, "crossings": {}, "result": None}
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith(HEADERS):
            continue
        if line in SECTIONS:
            section = line
        elif line.startswith("WATCHED CROSSING SKEW ") and len(words) == 4:
            # The pairs of the registers that the run watched on their own
            # (flat_timing.sh --watch); the table keeps to the whole design.
            section = "WATCHED"
            report["watched"] = {"pattern": words[3], "pairs": {}}
        elif line.startswith("FLAT TIMING "):
            report["title"] = words[2:]
        elif words[0] in ("netlist", "parasitics") and len(words) == 3:
            report[words[0], words[1]] = words[2]
        elif words[0] in ("constraints", "lanes") and len(words) == 2:
            report[words[0]] = words[1]
        elif words[0] == "domains" and len(words) == 4:
            report["domains file"] = words[3]
        elif words[0] == "ESTIMATE":
            report["ideal"] = report.get("ideal") or words[1:] == ["ideal", "clocks"]
        elif words[0] == "annotation":
            report["annotation"] = line
        elif words[0] == "damage":
            report["damage"].append(line)
        elif words[0] == "MISS":
            report["misses"].append(line[5:])
        elif words[0] == "REGISTERS":
            report["registers"] = int(words[1])
        elif words[0] == "RESULT":
            report["result"] = words[1]
        elif section == "SLACK" and len(words) == 7:
            check, launch, capture, endpoints, slack, start, end = words
            report["slack"][(check, launch, capture)] = (int(endpoints), float(slack), start, end)
        elif section == "INSERTION" and len(words) == 8:
            report["insertion"][words[0]] = words[1:]
        elif section == "DOMAIN SKEW" and len(words) == 9:
            report["domains"][words[0]] = words[1:]
        elif section == "CROSSING SKEW" and len(words) == 10:
            launch, capture, pairs, low, high, worst, limit, result, start, end = words
            report["crossings"][(launch, capture)] = (int(pairs), float(low), float(high),
                                                     float(worst), result, start, end)
        elif section == "WATCHED" and len(words) == 10:
            launch, capture, pairs, low, high, worst, limit, result, start, end = words
            report["watched"]["pairs"][(launch, capture)] = (int(pairs), float(worst), result)
        else:
            raise Unparsed(f"{path}:{number}: {line}")
    if "title" not in report:
        raise Unparsed(f"{path}: no FLAT TIMING line")
    if report["result"] is None:
        raise Unparsed(f"{path}: no RESULT line, the session did not finish")
    return report


def figure(value):
    return "" if value is None else f"{value:+.1f}"


def literal(text):
    return text if text in (None, "none") else f"``{text}``"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path, nargs="?", default=Path("build/flat/tr"))
    parser.add_argument("--out", type=Path, default=Path("doc/clock_pairs.rst"))
    options = parser.parse_args()

    reports = {}
    try:
        for mode in MODES:
            for corner in CORNERS:
                path = options.reports / f"{mode}_{corner}.rpt"
                if not path.is_file():
                    raise Unparsed(f"{path}: missing")
                reports[mode, corner] = read_report(path)
    except (Unparsed, ValueError) as error:
        print(f"clock_pairs: {error}", file=sys.stderr)
        return 1

    designs = {report["title"][0] for report in reports.values()}
    if designs != {"deveron_tr"}:
        print(f"clock_pairs: the reports time {', '.join(sorted(designs))}, not the top",
              file=sys.stderr)
        return 1
    damaged = [key for key, report in reports.items() if report["damage"]]
    if damaged:
        print(f"clock_pairs: the {damaged[0][0]} {damaged[0][1]} report comes from a damaged run",
              file=sys.stderr)
        return 1

    # SLACK TABLE
    rows = []
    for mode in MODES:
        pairs = sorted({key[1:] for corner in CORNERS for key in reports[mode, corner]["slack"]}
                       | {key for corner in CORNERS for key in reports[mode, corner]["crossings"]},
                       key=lambda pair: (pair[0] != "clk", pair))
        for launch, capture in pairs:
            row = [mode, f"``{launch}``", f"``{capture}``"]
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    found = reports[mode, corner]["slack"].get((check, launch, capture))
                    row.append(figure(found[1]) if found else "")
            for corner in CORNERS:
                crossing = reports[mode, corner]["crossings"].get((launch, capture))
                row.append(figure(crossing[3]) if crossing else "")
            rows.append(row)

    levels = []
    for design in ("deveron_tr", "deveron_lane"):
        row = [f"``{design}``", literal(reports["func", "SS"].get(("netlist", design)))]
        for corner in CORNERS:
            row.append(literal(reports["func", corner].get(("parasitics", design))))
        levels.append(row)

    verdicts = []
    for corner in CORNERS:
        said = []
        for mode in MODES:
            report = reports[mode, corner]
            count = len(report["misses"])
            said.append(f"the {mode} session " + ("passed" if report["result"] == "PASS" else
                        f"failed with {count} miss{'es' if count != 1 else ''}"))
        verdicts.append(f"At {corner} {said[0]} and {said[1]}.")

    lines = [
        ".. Generated by make clock-pairs (scripts/clock_pairs.py) from the flat timing",
        f"   reports in {options.reports}. Rerun it rather than edit this file.",
        "",
        "Clock pairs",
        "===========",
        "",
        "This table gives the worst setup and hold slack of each clock pair in each",
        "direction, from the flat timing of the top with its eight lanes, in both modes",
        "and at both corners. A pair is a launch clock and a capture clock, and in shift",
        "every register is on ``clk``. The skew columns give the worst skew at the",
        "crossing register pairs between ``clk`` and a divided clock, which is the",
        "capture register's clock arrival less the launch register's. The limit is",
        "100 ps either way. In shift the registers keep their functional domains for",
        "the skew, so its rows there name those domains and have no slack.",
        "",
        textwrap.fill(" ".join(verdicts), 79),
        "",
    ]
    reasons = []
    if any(report.get("ideal") for report in reports.values()):
        reasons.append("The clocks were ideal, as the top has no clock tree yet, so nothing"
                       " of the tree was measured and the skew columns are empty.")
    if any(report.get(("parasitics", design)) == "none" for report in reports.values()
           for design in ("deveron_tr", "deveron_lane")):
        reasons.append("Parasitics were missing for at least one level, whose wires count"
                       " as ideal.")
    if reasons:
        lines += [textwrap.fill(" ".join(["These figures are an estimate."] + reasons), 79), ""]
    lines += table(["mode", "launch", "capture", "setup SS (ps)", "hold SS (ps)",
                    "setup FF (ps)", "hold FF (ps)", "skew SS (ps)", "skew FF (ps)"], rows)
    lines += ["", "The sessions read these netlists and parasitics.", ""]
    lines += table(["level", "netlist", "parasitics SS", "parasitics FF"], levels)

    misses = [f"{mode} {corner}: {miss}" for (mode, corner), report in reports.items()
              for miss in report["misses"]]
    if misses:
        lines += ["", "Misses", "------", "", "The sessions reported these misses::", ""]
        lines += [f"   {miss}" for miss in misses]
    options.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
