#!/usr/bin/env python3
"""Per-lane capture figures from the JSON paths that lane_skew.tcl writes for each corner."""

import argparse
import json
import pathlib
import sys

WINDOW_PS = 100.0
SPREAD_PS = 40.0


def capture_figures(path_file):
    text = pathlib.Path(path_file).read_text()
    checks = json.loads(text)["checks"]
    if len(checks) != 1:
        raise ValueError(f"{path_file}: expected one path, found {len(checks)}")
    check = checks[0]
    source = check["source_path"]
    target = check["target_clock_path"]
    if not source[-1]["pin"].endswith("/D") or not target[-1]["pin"].endswith("/CLK"):
        raise ValueError(f"{path_file}: path does not end at a capture flop")
    data_ps = (source[-1]["arrival"] - source[0]["arrival"]) * 1e12
    clock_ps = (target[-1]["arrival"] - target[0]["arrival"]) * 1e12
    return data_ps, clock_ps, source[-1]["instance"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner_dirs", nargs="+", help="one folder of JSON paths per corner")
    parser.add_argument("--window", type=float, default=WINDOW_PS, help="limit on data minus clock, ps")
    parser.add_argument("--spread", type=float, default=SPREAD_PS, help="limit on a lane's bit spread, ps")
    args = parser.parse_args()

    failures = []
    rows = []
    for corner_dir in args.corner_dirs:
        corner = pathlib.Path(corner_dir).name
        for band in "ab":
            worst_window = 0.0
            for lane in range(8):
                bits = [f"adc_{band}_data_{10 * lane + k}" for k in range(10)] + [f"adc_{band}_over_{lane}"]
                offsets = []
                for bit in bits:
                    for delay in ("max", "min"):
                        data_ps, clock_ps, _ = capture_figures(pathlib.Path(corner_dir) / f"{bit}_{delay}.json")
                        offsets.append(data_ps - clock_ps)
                low = min(offsets)
                high = max(offsets)
                spread = high - low
                worst_window = max(worst_window, abs(low), abs(high))
                rows.append((corner, band, lane, low, high, spread))
                if abs(low) > args.window or abs(high) > args.window:
                    failures.append(f"{corner} band {band} lane {lane}: data minus clock {low:.1f} to {high:.1f} ps")
                if spread > args.spread:
                    failures.append(f"{corner} band {band} lane {lane}: bit spread {spread:.1f} ps")
            for delay in ("max", "min"):
                data_ps, clock_ps, _ = capture_figures(pathlib.Path(corner_dir) / f"adc_{band}_marker_{delay}.json")
                if abs(data_ps - clock_ps) > args.window:
                    failures.append(f"{corner} band {band} marker: data minus clock {data_ps - clock_ps:.1f} ps")

    print(f"{'corner':8} {'band':4} {'lane':4} {'min ps':>8} {'max ps':>8} {'spread ps':>9}")
    for corner, band, lane, low, high, spread in rows:
        print(f"{corner:8} {band:4} {lane:4} {low:8.1f} {high:8.1f} {spread:9.1f}")
    worst = max(max(abs(r[3]), abs(r[4])) for r in rows)
    spread = max(r[5] for r in rows)
    print(f"FIGURE lane_window_ps {worst:.1f}")
    print(f"FIGURE lane_spread_ps {spread:.1f}")
    for line in failures:
        print("FAIL " + line)
    print("LANE SKEW " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
