"""Slack drift of the post-route ECO on endpoints whose nets it did not route again, and on those whose
nets also kept their capacitance."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

AIM_PS = 3.0
COUPLING_THRESHOLD_FF = 0.1


def session(args, mode, database, prefix, extra):
    environment = dict(os.environ, KIT_DIR=args.kit, IN_DB=database, NUM_CORES=str(args.threads), MODE=mode,
                       OUT_PREFIX=prefix, SDC_FUNC=args.sdc, **extra)
    log = prefix + f".{mode}.log"
    with open(log, "w") as handle:
        result = subprocess.run([args.openroad, "-exit", "-no_splash", "-threads", str(args.threads),
                                 os.path.join(os.path.dirname(__file__), "eco_drift.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"eco_drift: FAIL, the {mode} session on {database} stopped (rc {result.returncode}), see {log}")


def read_table(path, columns):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                sys.exit(f"eco_drift: FAIL, unparsed line in {path}: {line[:80]!r}")
            table[fields[0]] = fields[1] if columns == 2 else (float(fields[1]), float(fields[2]))
    return table


def net_capacitances(path):
    """Total capacitance in fF of every net of a SPEF file, by name without escapes."""
    names = {}
    capacitances = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                capacitances[names.get(fields[1], fields[1])] = float(fields[2]) * 1000.0
            elif not capacitances:
                match = re.match(r"^(\*\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
    if not names or not capacitances:
        sys.exit(f"eco_drift: FAIL, no name map or no nets read from {path}")
    return capacitances


def moves(before, after, touched):
    setup = []
    hold = []
    for pin, (new_setup, new_hold) in after.items():
        if pin in touched or pin not in before:
            continue
        old_setup, old_hold = before[pin]
        setup.append((new_setup - old_setup, pin))
        hold.append((new_hold - old_hold, pin))
    lines = []
    for kind, changes in (("setup", setup), ("hold", hold)):
        sizes = sorted(abs(change) for change, pin in changes)
        over = sum(1 for size in sizes if size > AIM_PS)
        worst = max(changes, key=lambda item: abs(item[0])) if changes else (0.0, "")
        percentile = sizes[int(0.99 * len(sizes))] if sizes else 0.0
        lines.append(f"  {kind}: {over} moved by more than {AIM_PS:.0f} ps, largest {worst[0]:+.1f} ps ({worst[1]}), "
                     f"99th percentile {percentile:.1f} ps")
    return len(setup), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--eco-spef", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for path in (args.routed, args.eco, args.eco_spef):
        if not os.path.exists(path):
            sys.exit(f"eco_drift: FAIL, {path} is missing")
    os.makedirs(args.out, exist_ok=True)
    routed = os.path.join(args.out, "routed")
    eco = os.path.join(args.out, "eco")
    routed_spef = routed + ".spef"
    if os.path.exists(routed_spef):
        os.remove(routed_spef)

    # both blocks at once, the routed one extracted with the flow's rules
    with ThreadPoolExecutor(2) as pool:
        jobs = [pool.submit(session, args, "state", args.routed, routed, {"SPEF": routed_spef}),
                pool.submit(session, args, "state", args.eco, eco, {"SPEF": args.eco_spef})]
        for job in jobs:
            job.result()
    wires_before = read_table(routed + ".wires", 2)
    wires_after = read_table(eco + ".wires", 2)
    slacks_before = read_table(routed + ".slacks", 3)
    slacks_after = read_table(eco + ".slacks", 3)

    # Nets with a new wire, and nets that kept theirs but whose capacitance moved by more than the
    # extraction's coupling threshold, since a neighbour was routed again.
    rerouted = {name for name, wire in wires_after.items() if wires_before.get(name) != wire}
    before = net_capacitances(routed_spef)
    after = net_capacitances(args.eco_spef)
    coupled = set()
    for name in set(wires_after) - rerouted:
        key = name.replace("\\", "")
        if key in before and key in after and abs(after[key] - before[key]) > COUPLING_THRESHOLD_FF:
            coupled.add(name)
    lists = {"rerouted": sorted(rerouted), "coupled": sorted(rerouted | coupled)}
    for name, nets in lists.items():
        with open(os.path.join(args.out, name + ".nets"), "w") as handle:
            handle.write("\n".join(nets))
    with ThreadPoolExecutor(2) as pool:
        jobs = [pool.submit(session, args, "fanout", args.eco, os.path.join(args.out, name),
                            {"NETS": os.path.join(args.out, name + ".nets")}) for name in lists]
        for job in jobs:
            job.result()
    touched = {}
    for name in lists:
        with open(os.path.join(args.out, name + ".touched")) as handle:
            touched[name] = set(handle.read().split("\n"))

    report = [f"eco_drift: {args.routed} against {args.eco}, worst of SS and FF, aim {AIM_PS:.0f} ps",
              f"nets with a new wire {len(rerouted)}, held nets whose capacitance moved by over {COUPLING_THRESHOLD_FF} fF "
              f"{len(coupled)}, endpoints {len(slacks_after)}"]
    for name, title in (("rerouted", "outside the fan-out of every net with a new wire"),
                        ("coupled", "outside the fan-out of those nets and of the held nets whose capacitance moved")):
        count, lines = moves(slacks_before, slacks_after, touched[name])
        report.append(f"{count} endpoints {title}")
        report.extend(lines)
    text = "\n".join(report)
    with open(os.path.join(args.out, "eco_drift.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
