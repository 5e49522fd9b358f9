#!/usr/bin/env python3
# Testbench figures against their targets

import sys

# Figure, kind, lower bound, upper bound
FIGURES = [
    ("upstream_payload_pct", float, 90.0, 100.0),
    ("downstream_payload_pct", float, 0.0, 100.0),
    ("header_latency_cycles", int, 1, 17),
]


def main(paths):
    if not paths:
        print("usage: check_figures.py LOG...")
        print("FIGURES FAIL: no log given")
        return 1

    problems = []
    values = {name: [] for name, _, _, _ in FIGURES}
    kinds = {name: kind for name, kind, _, _ in FIGURES}

    # Read each log and its verdict
    for path in paths:
        print(f"Reading {path}")
        try:
            with open(path, encoding="utf-8", errors="replace") as log:
                lines = log.read().splitlines()
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        if not any(line.strip() == "BENCH PASS" for line in lines) or \
                any("BENCH FAIL" in line for line in lines):
            problems.append(f"{path}: the run did not pass, so its figures do not count")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0] != "FIGURE":
                continue
            if len(fields) < 2 or fields[1] not in values:
                continue
            name = fields[1]
            try:
                if len(fields) != 3:
                    raise ValueError
                value = kinds[name](fields[2])
            except ValueError:
                problems.append(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            print(f"  {name} {value}")
            values[name].append(value)

    # Hold the worst value of each figure to its bounds
    for name, _, low, high in FIGURES:
        found = values[name]
        if not found:
            problems.append(f"{name}: missing")
            continue
        worst = max(found) if name == "header_latency_cycles" else min(found)
        verdict = "ok" if low <= worst <= high else "out of bounds"
        print(f"{name:24s} {worst:8} limits {low} to {high}: {verdict}")
        if verdict != "ok":
            problems.append(f"{name}: {worst} is outside {low} to {high}")

    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        print(f"FIGURES FAIL: {len(problems)} problems")
        return 1
    print("FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
