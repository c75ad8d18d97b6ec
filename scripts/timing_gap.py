"""Split the setup slack change between two views of the same endpoints into its parts."""
import argparse
import json
import statistics
import sys


def parts(check):
    launch_path = check.get("source_clock_path", [])
    launch = launch_path[-1]["arrival"] - launch_path[0]["arrival"] if launch_path else 0.0
    start = launch_path[-1]["arrival"] if launch_path else 0.0
    wire = cell = 0.0
    previous = None
    for point in check["source_path"]:
        step = point["arrival"] - (previous["arrival"] if previous else start)
        if previous is not None and point.get("instance") != previous.get("instance"):
            wire += step
        else:
            cell += step
        previous = point
    capture_path = check.get("target_clock_path", [])
    capture = capture_path[-1]["arrival"] - capture_path[0]["arrival"] if capture_path else 0.0
    return {
        "slack": check["slack"],
        "launch clock": launch,
        "data cell": cell,
        "data wire": wire,
        "capture clock": capture,
        "crpr": check.get("crpr", 0.0),
        "setup": check.get("margin", 0.0),
    }


def load(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"timing_gap: {path} holds no JSON report")
    checks = json.loads(text[start:])["checks"]
    return {check["endpoint"]: parts(check) for check in checks if check.get("type") == "check"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--endpoints", help="write the extracted view's endpoints for the estimate run")
    args = parser.parse_args()
    extracted = load(args.extracted)
    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            for name in extracted:
                handle.write(name.replace("[", "\\[").replace("]", "\\]") + "\n")
        return
    estimate = load(args.estimate)
    common = [name for name in extracted if name in estimate]
    missing = len(extracted) - len(common)
    if not common or missing:
        sys.exit(f"timing_gap: {missing} of {len(extracted)} endpoints missing from the estimate")
    keys = ["slack", "launch clock", "data cell", "data wire", "capture clock", "crpr", "setup"]
    print(f"{len(common)} endpoints, extracted minus estimate in ps (mean, median, worst endpoint)")
    worst = min(common, key=lambda name: extracted[name]["slack"])
    for key in keys:
        deltas = [(extracted[n][key] - estimate[n][key]) * 1e12 for n in common]
        print(f"  {key:14s} {statistics.mean(deltas):8.1f} {statistics.median(deltas):8.1f} "
              f"{(extracted[worst][key] - estimate[worst][key]) * 1e12:8.1f}")
    print(f"worst endpoint {worst}: extracted {extracted[worst]['slack'] * 1e12:.1f} ps, "
          f"estimate {estimate[worst]['slack'] * 1e12:.1f} ps")


if __name__ == "__main__":
    main()
