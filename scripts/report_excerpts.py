#!/usr/bin/env python3
"""Worst paths and IR drop of one sign-off run, from its output folder."""
import argparse
import json
import re
import sys
from pathlib import Path

STARTPOINT = re.compile(r"Startpoint: (\S+)( \(.*\))?")
ENDPOINT = re.compile(r"Endpoint: (\S+)( \(.*\))?")
SLACK = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*")
# drop/NET items of the ir check, as in "0.25432 % (at most 3), 3.05 mV at u_core/x (812.4, 1033.9)"
DROP = re.compile(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)")
# report_checks prints 4 digits, the figure is kept to 6
ROUNDING_NS = 0.00051


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def worst_path(report):
    """(slack, startpoint, endpoint) of the worst path in a report_checks report."""
    if not report.is_file():
        raise Unreadable(f"{report} is missing")
    paths = []
    start = end = None
    for line_number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report}:{line_number}"
        if line.startswith("Startpoint:"):
            match = STARTPOINT.fullmatch(line)
            if not match or start is not None:
                raise Unreadable(f"{where}: cannot read '{line}'")
            start = match[1]
        elif line.startswith("Endpoint:"):
            match = ENDPOINT.fullmatch(line)
            if not match or start is None or end is not None:
                raise Unreadable(f"{where}: cannot read '{line}'")
            end = match[1]
        elif "slack" in line:
            match = SLACK.fullmatch(line)
            if not match or end is None:
                raise Unreadable(f"{where}: cannot read '{line}'")
            paths.append((number(match[1], where), start, end))
            start = end = None
    if start is not None:
        raise Unreadable(f"{report}: the last path has no slack line")
    if not paths:
        raise Unreadable(f"{report} holds no path")
    return min(paths)


def timing_rows(folder, verdict, modes, corners, problems):
    figures = verdict["figures"]
    rows = []
    for mode in modes:
        for corner in corners:
            session = folder / "timing" / mode / corner
            if not session.is_dir():
                problems.append(f"{session} is missing: mode {mode} was not timed at {corner}")
                continue
            for check in ("setup", "hold"):
                report = session / f"{check}.rpt"
                name = f"{check}_slack_{mode}_{corner}_ns"
                try:
                    slack, start, end = worst_path(report)
                    if name not in figures:
                        raise Unreadable(f"report.json has no figure {name}")
                    if abs(figures[name] - slack) > ROUNDING_NS:
                        raise Unreadable(f"{report} gives {slack:.4f} ns, report.json's {name} {figures[name]:.4f} ns")
                except Unreadable as problem:
                    problems.append(str(problem))
                    continue
                rows.append([mode, corner, check, f"{slack:.4f}", start, end])
    return rows


def ir_rows(verdict, rails, problems):
    ir = verdict["checks"].get("ir")
    if ir is None:
        problems.append("report.json has no ir check")
        return []
    items = {item["name"]: item for item in ir["items"]}
    rows = []
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"report.json's ir check has no item drop/{rail}")
            continue
        match = DROP.fullmatch(item["text"])
        if not match:
            problems.append(f"report.json, ir drop/{rail}: cannot read '{item['text']}'")
            continue
        where = f"report.json, ir drop/{rail}"
        share, limit, millivolts, x, y = (number(match[index], where) for index in (1, 2, 3, 5, 6))
        rows.append([rail, f"{share:g}", f"{limit:g}", f"{millivolts:g}", match[4], f"{x:g}", f"{y:g}", item["status"]])
    worst = verdict["figures"].get("ir_drop_pct")
    if worst is None:
        problems.append("report.json has no figure ir_drop_pct")
    elif rows and abs(max(float(row[1]) for row in rows) - worst) > 1e-4 * max(worst, 1e-3):
        problems.append(f"the items' worst drop is not report.json's ir_drop_pct of {worst:g} %")
    return rows


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder")
    parser.add_argument("out", help="output stem: writes STEM_timing.txt and STEM_ir.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--rails", nargs="+", required=True)
    args = parser.parse_args()

    # A failed run must leave no excerpt from an earlier one.
    outputs = [Path(f"{args.out}_timing.txt"), Path(f"{args.out}_ir.txt")]
    for output in outputs:
        output.unlink(missing_ok=True)

    summary = args.signoff / "report.json"
    if not summary.is_file():
        sys.exit(f"report_excerpts: {summary} is missing")
    try:
        verdict = json.loads(summary.read_text())
    except json.JSONDecodeError as error:
        sys.exit(f"report_excerpts: cannot read {summary}: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in verdict:
            sys.exit(f"report_excerpts: {summary} has no '{key}'")

    problems = []
    timing = timing_rows(args.signoff, verdict, args.modes, args.corners, problems)
    ir = ir_rows(verdict, args.rails, problems)
    if problems:
        for problem in problems:
            print(f"report_excerpts: {problem}", file=sys.stderr)
        count = f"{len(problems)} problem" + "s" * (len(problems) > 1)
        sys.exit(f"report_excerpts: FAIL, {count} in {args.signoff}")

    title = f"{verdict.get('name', args.signoff.name)}, sign-off verdict {verdict['verdict']} ({args.signoff})"
    lines = [f"Worst setup and hold path of each mode and corner: {title}", ""]
    lines += table(["mode", "corner", "check", "slack_ns", "startpoint", "endpoint"], timing)
    outputs[0].parent.mkdir(parents=True, exist_ok=True)
    outputs[0].write_text("\n".join(lines) + "\n")

    lines = [f"Static IR drop of each rail at its worst instance: {title}", ""]
    lines += table(["rail", "drop_pct", "limit_pct", "drop_mv", "instance", "x_um", "y_um", "status"], ir)
    outputs[1].write_text("\n".join(lines) + "\n")
    print(f"report_excerpts: {len(timing)} paths and {len(ir)} rails, in {outputs[0]} and {outputs[1]}")


main()
