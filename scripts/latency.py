#!/usr/bin/env python3
"""Input-to-output latency of every checked frame in the bench logs."""

import argparse
import json
import pathlib
import re
import sys

LAG = 4
LIMIT_LINES = 12
LIMIT_CYCLES = 64

STARTED = re.compile(r"frame (\d+): (\d+) x (\d+) from pix cycle (\d+), line period (\d+)$")
CUT = re.compile(r"frame (\d+): (\d+) x (\d+) from pix cycle (\d+), cut by a stream error or a reset: "
                 r"its output is not specified and is not compared$")
COMPARED = re.compile(r"frame (\d+): (\d+) x (\d+) compared with the model, (\d+) mismatches, latency (\d+) cycles$")
DELAY = re.compile(r"DELAY measured as (\d+) cycles")


def run_names(design):
    names = []
    for plusargs in json.loads(design.read_text())["bench"]["plusargs"]:
        names.append(",".join(word.lstrip("+") for word in plusargs.split()))
    return names


def check_run(name, path):
    """Problems of one run's log, and a summary line."""
    if not path.is_file():
        return [f"{path} is missing"], None
    lines = path.read_text(errors="replace").splitlines()
    problems = []
    periods = {}
    latencies = {}
    delays = set()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        found = DELAY.match(text)
        if found:
            delays.add(int(found.group(1)))
            continue
        if not text.startswith("frame "):
            continue
        found = STARTED.match(text)
        if found:
            periods[int(found.group(1))] = int(found.group(5))
            continue
        if CUT.match(text):
            continue
        found = COMPARED.match(text)
        if found:
            latencies[int(found.group(1))] = int(found.group(5))
            continue
        problems.append(f"{path.name}:{number}: unparsed frame line: {text}")

    if "BENCH PASS" not in (line.strip() for line in lines) or any("BENCH FAIL" in line for line in lines):
        problems.append(f"{path.name}: the run did not pass")
    if not latencies:
        problems.append(f"{path.name}: no frame was compared, so no latency was measured")
    if len(delays) != 1:
        problems.append(f"{path.name}: {len(delays)} DELAY lines, expected one")

    offsets = set()
    for frame, latency in sorted(latencies.items()):
        if frame not in periods:
            problems.append(f"{path.name}: frame {frame} has a latency but no line period")
            continue
        period = periods[frame]
        limit = LIMIT_LINES * period + LIMIT_CYCLES
        if latency > limit:
            problems.append(f"{path.name}: frame {frame} latency {latency} cycles exceeds {limit} "
                            f"(12 lines of {period} cycles plus 64)")
        offsets.add(latency - LAG * period)
    if len(offsets) > 1:
        problems.append(f"{path.name}: latency minus {LAG} line periods varies over the frames: {sorted(offsets)}")
    elif offsets and delays and offsets != delays:
        problems.append(f"{path.name}: latency minus {LAG} line periods is {offsets.pop()}, "
                        f"but the bench measured DELAY as {delays.pop()}")

    if not latencies or not periods:
        return problems, None
    checked = [frame for frame in latencies if frame in periods]
    low = min(latencies[frame] for frame in checked)
    high = max(latencies[frame] for frame in checked)
    margin = min(LIMIT_LINES * periods[frame] + LIMIT_CYCLES - latencies[frame] for frame in checked)
    line_periods = sorted({periods[frame] for frame in checked})
    if len(line_periods) == 1:
        summary = f"{name}: {len(checked)} frames, line period {line_periods[0]}, latency {low} cycles"
    else:
        summary = (f"{name}: {len(checked)} frames, line periods {line_periods[0]} to {line_periods[-1]}, "
                   f"latency {low} to {high} cycles")
    summary += f" ({LAG} line periods plus {min(offsets)}), at least {margin} cycles under the limit"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Check the latency that the bench runs measured.")
    parser.add_argument("logs", nargs="?", default="build/signoff/bench/bench", help="folder of the run logs")
    parser.add_argument("--design", default="design.json", help="design file that lists the runs")
    args = parser.parse_args()

    folder = pathlib.Path(args.logs)
    failures = 0
    for name in run_names(pathlib.Path(args.design)):
        problems, summary = check_run(name, folder / f"run.{name}.log")
        for problem in problems:
            print(f"LATENCY FAIL {problem}")
        if summary and not problems:
            print(f"LATENCY PASS {summary}")
        failures += bool(problems)
    if failures:
        print(f"LATENCY FAIL: {failures} runs in {folder}")
        return 1
    print(f"LATENCY PASS: every checked frame in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
