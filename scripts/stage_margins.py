#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import sys

# stage, its report, the setting that holds its margin
STAGES = [
    ("placement", "place_timing.txt", "PLACE_SETUP_MARGIN"),
    ("clock tree", "cts_timing.txt", "CTS_SETUP_MARGIN"),
    ("global route", "global_route_timing.txt", "GRT_SETUP_MARGIN"),
]
SIGNOFF_WINDOW_PS = 20.0


class Missing(Exception):
    pass


def settings(path):
    if not os.path.isfile(path):
        raise Missing(f"no settings file {path}")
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
    match = re.search(r"setup margin (-?[\d.]+) ps", title)
    if not match:
        raise Missing(f"{path} does not state its setup margin in its title line")
    if float(match[1]) != stated:
        raise Missing(f"{path} was made with a setup margin of {match[1]} ps, the settings give {stated:g}")

    table = re.search(r"^corner\s+setup_wns_ps\s+setup_tns_ps\s+hold_wns_ps\s*$", text, re.M)
    if table:
        for line in text[table.end():].splitlines()[1:]:
            fields = line.split()
            if len(fields) != 4 or not re.fullmatch(r"-?[\d.]+", fields[1]):
                break
            if fields[0] == corner:
                return float(fields[1])
        raise Missing(f"{path} has no setup row for corner {corner}")

    # placement times one corner only
    if match := re.search(r"^worst slack max (-?[\d.]+)\s*$", text, re.M):
        return float(match[1])
    raise Missing(f"{path} has no setup worst slack")


def signoff_wns(path, mode, corner, database):
    if not os.path.isfile(path):
        raise Missing(f"no sign-off report {path}")
    report = json.load(open(path))
    if "slack" in report.get("not_run", []) or "slack" not in report.get("checks", {}):
        raise Missing(f"{path} holds no run of the check slack")
    name = f"setup_slack_{mode}_{corner}_ns"
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{path} has no figure {name}")

    # A sign-off run of an older database would compare two different layouts.
    if database:
        if not os.path.isfile(database):
            raise Missing(f"no database {database}")
        inputs = report.get("inputs", {})
        judged = [digest for input_path, digest in inputs.items()
                  if os.path.basename(input_path) == os.path.basename(database)]
        if not judged:
            raise Missing(f"{path} names no input {os.path.basename(database)}")
        digest = hashlib.sha256()
        with open(database, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        if digest.hexdigest() not in judged:
            raise Missing(f"{path} was run on another {os.path.basename(database)} than {database}")
    return 1000.0 * value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--database")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--signoff-mode", default="func")
    parser.add_argument("--signoff-corner", default="SS")
    args = parser.parse_args()

    try:
        values = settings(args.settings)
        rows = []
        for stage, report, name in STAGES:
            stated = margin(values, name, args.settings)
            rows.append((stage, stated, stage_wns(os.path.join(args.reports, report), args.corner, stated)))
    except (Missing, OSError, ValueError) as error:
        sys.exit(f"stage_margins: FAIL, {error}")

    failed = []
    print(f"setup worst slack at {args.corner} from {args.reports}, margins from {args.settings}")
    print(f"{'stage':14} {'margin ps':>9} {'wns ps':>9} {'loss to next ps':>16} {'covered':>8}")
    for (stage, stated, wns), (_, _, next_wns) in zip(rows[:2], rows[1:]):
        loss = wns - next_wns
        covered = loss <= stated
        print(f"{stage:14} {stated:9.1f} {wns:9.1f} {loss:16.1f} {'yes' if covered else 'no':>8}")
        if not covered:
            failed.append(f"{stage} lost {loss:.1f} ps against a margin of {stated:g} ps")

    # the sign-off row comes last, so that the stages are shown before a run exists
    stage, routed_margin, routed = rows[2]
    try:
        signoff = signoff_wns(args.signoff, args.signoff_mode, args.signoff_corner, args.database)
    except (Missing, OSError, ValueError) as error:
        print(f"{stage:14} {routed_margin:9.1f} {routed:9.1f}")
        failed.append(str(error))
    else:
        loss = routed - signoff
        print(f"{stage:14} {routed_margin:9.1f} {routed:9.1f} {loss:16.1f} {'yes' if abs(loss) <= SIGNOFF_WINDOW_PS else 'no':>8}")
        print(f"{'sign-off':14} {'':9} {signoff:9.1f}")
        print(f"sign-off: {args.signoff_mode} at {args.signoff_corner} with extracted parasitics, {args.signoff}")
        print(f"the global route's loss to sign-off is judged against a window of {SIGNOFF_WINDOW_PS:g} ps, not its margin")
        if abs(loss) > SIGNOFF_WINDOW_PS:
            failed.append(f"sign-off lands {-loss:+.1f} ps from the routed estimate, outside {SIGNOFF_WINDOW_PS:g} ps")
    if failed:
        sys.exit("stage_margins: FAIL, " + "; ".join(failed))
    print("stage_margins: PASS")


if __name__ == "__main__":
    main()
