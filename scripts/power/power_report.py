#!/usr/bin/env python3
"""Power report for hand-off, from the figures of a sign-off run."""
import argparse
import hashlib
import json
import os
import sys

PARTS = [
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential cells"),
    ("combinational_power_mw", "combinational cells"),
    ("macro_power_mw", "SRAM macros"),
    ("pad_power_mw", "pad cells"),
]


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path = os.path.join(args.run, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    with open(path) as handle:
        report = json.load(handle)

    # The run must have been made on this database
    digest = hashlib.sha256()
    with open(args.db, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    inputs = report.get("inputs", {})
    if digest.hexdigest() not in [value for key, value in inputs.items() if key.endswith(".odb")]:
        fail(f"the sign-off run in {args.run} was not made on {args.db}")

    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{path} has no power check")
    figures = {key: entry.get("value") for key, entry in power.get("figures", {}).items()}
    missing = [key for key in ["power_mw", "workload_ns", "workload_energy_nj"] + [key for key, _ in PARTS] if key not in figures]
    if missing:
        fail(f"{path} lacks the power figures {', '.join(missing)}")
    total = next((item for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        fail(f"{path} has no power total")

    lines = [
        "gic power at the sign-off workload",
        "",
        f"sign-off run: {args.run}, power check: {power.get('status', 'unknown')}",
        f"conditions: {total.get('text', '')}",
        f"workload: {figures['workload_ns']:.0f} ns",
        "",
        f"{'part':<22}{'mW':>10}",
    ]
    for index, (key, label) in enumerate(PARTS):
        if index == 3:
            lines.append(f"{'sum by kind':<22}{sum(figures[key] for key, _ in PARTS[:3]):>10.2f}")
            lines.append("")
        lines.append(f"{label:<22}{figures[key]:>10.2f}")
    lines.append(f"{'sum by group':<22}{sum(figures[key] for key, _ in PARTS[3:]):>10.2f}")
    lines.append("")
    lines.append(f"{'total':<22}{figures['power_mw']:>10.2f}")
    lines.append(f"{'energy of the workload':<22}{figures['workload_energy_nj'] / 1000:>10.2f} uJ")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
