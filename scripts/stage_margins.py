#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

# stage, its report, the setting that holds its margin
STAGES = [
    ("placement", "place_timing.txt", "PLACE_SETUP_MARGIN"),
    ("clock tree", "cts_timing.txt", "CTS_SETUP_MARGIN"),
]
ROUTED = ("global route", "global_route_timing.txt", "GRT_SETUP_MARGIN")
SIGNOFF_WINDOW_PS = 20.0


class Missing(Exception):
    pass


def settings(path):
    values = {}
    for line in open(path):
        if match := re.match(r"\s*([A-Z_]+)\s*\??=\s*(\S.*?)\s*$", line):
            values[match[1]] = match[2]
    return values


def margin(values, name, path):
    if name not in values:
        raise Missing(f"{path} sets no {name}")
    try:
        return float(values[name])
    except ValueError:
        raise Missing(f"{name} = {values[name]} in {path} is not a number of ps")


def stage_wns(path, corner, stated):
    """Setup worst slack in ps at the corner, from a stage report of the flow."""
    if not os.path.isfile(path):
        raise Missing(f"no report {path}")
    text = open(path).read()
    title = text.splitlines()[0] if text else ""
    if match := re.search(r"setup margin (-?[\d.]+) ps", title):
        if float(match[1]) != stated:
            raise Missing(f"{path} was made with a setup margin of {match[1]} ps, the settings give {stated:g}")
    table = re.search(r"^corner\s+setup_wns_ps\s+setup_tns_ps\s+hold_wns_ps\s*$", text, re.M)
    if table:
        for line in text[table.end():].splitlines()[1:]:
            fields = line.split()
            if len(fields) == 4 and fields[0] == corner:
                return float(fields[1])
            if len(fields) != 4 or not re.fullmatch(r"-?[\d.]+", fields[1]):
                break
        raise Missing(f"{path} has no setup row for corner {corner}")
    if match := re.search(r"^worst slack max (-?[\d.]+)\s*$", text, re.M):
        return float(match[1])
    raise Missing(f"{path} has no setup worst slack")


def signoff_wns(path, mode, corner):
    if not os.path.isfile(path):
        raise Missing(f"no sign-off report {path}")
    report = json.load(open(path))
    if "slack" in report.get("not_run", []) or "slack" not in report.get("checks", {}):
        raise Missing(f"{path} holds no run of the check slack")
    name = f"setup_slack_{mode}_{corner}_ns"
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{path} has no figure {name}")
    return 1000.0 * value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--signoff-mode", default="func")
    parser.add_argument("--signoff-corner", default="SS")
    args = parser.parse_args()

    try:
        values = settings(args.settings)
        routed_margin = margin(values, ROUTED[2], args.settings)
        routed = stage_wns(os.path.join(args.reports, ROUTED[1]), args.corner, routed_margin)
        rows = []
        for stage, report, name in STAGES:
            stated = margin(values, name, args.settings)
            wns = stage_wns(os.path.join(args.reports, report), args.corner, stated)
            rows.append((stage, stated, wns, wns - routed))
    except (Missing, OSError, ValueError) as error:
        sys.exit(f"stage_margins: FAIL, {error}")

    failed = []
    print(f"setup worst slack at {args.corner}, routed estimate from {ROUTED[1]}")
    print(f"{'stage':14} {'margin ps':>9} {'wns ps':>9} {'loss to routed ps':>18} {'covered':>8}")
    for stage, stated, wns, loss in rows:
        covered = loss <= stated
        print(f"{stage:14} {stated:9.1f} {wns:9.1f} {loss:18.1f} {'yes' if covered else 'no':>8}")
        if not covered:
            failed.append(f"{stage} lost {loss:.1f} ps against a margin of {stated:g} ps")
    print(f"{ROUTED[0]:14} {routed_margin:9.1f} {routed:9.1f}")

    # the sign-off row comes last, so that the stages are shown before a run exists
    try:
        signoff = signoff_wns(args.signoff, args.signoff_mode, args.signoff_corner)
    except (Missing, OSError, ValueError) as error:
        failed.append(str(error))
    else:
        difference = signoff - routed
        print(f"{'sign-off':14} {'':9} {signoff:9.1f} {difference:18.1f} "
              f"{'yes' if abs(difference) <= SIGNOFF_WINDOW_PS else 'no':>8}")
        print(f"sign-off: {args.signoff_mode} at {args.signoff_corner} with extracted parasitics, {args.signoff}")
        if abs(difference) > SIGNOFF_WINDOW_PS:
            failed.append(f"sign-off lands {difference:+.1f} ps from the routed estimate, outside {SIGNOFF_WINDOW_PS:g} ps")
    if failed:
        sys.exit("stage_margins: FAIL, " + "; ".join(failed))
    print("stage_margins: PASS")


if __name__ == "__main__":
    main()
