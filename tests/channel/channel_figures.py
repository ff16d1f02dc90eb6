#!/usr/bin/env python3
# ------------------------------------------------------------
# channel_figures.py   bit errors and deviation of channel runs
# ------------------------------------------------------------
"""Sum the +channel_report lines of testbench logs into the figures of the
test channel: errors, events, bursts, slips, lock, the worst track against
the bound, and the slicer deviation, errors, events and gain by
interpolator phase."""

import argparse
import math
import re
import sys

TRACK = re.compile(r"^track (\d): channel (\d+) bits, (\d+) errors, (\d+) events, (\d+) bursts, "
                   r"(\d+) slips, longest (\d+), lock at output (-?\d+), offset ([-0-9.]+)$")
PHASE = re.compile(r"^phase +(\d+): (\d+) outputs, sum (-?\d+), squares (\d+), peak (\d+), rms [0-9.]+$")
PHASE_ERRORS = re.compile(r"^phase +(\d+): (\d+) bit errors, (\d+) events, gain sum (\d+)$")
OFFSET = re.compile(r"^afe offset (-?\d+) codes$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")

# at most 1 bit error in this many decided bits per track
BOUND_BITS = 1000


def read_log(path):
    tracks = []
    phases = {}
    phase_errors = {}
    offsets = []
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = TRACK.match(line)
            if match:
                values = match.groups()
                tracks.append({"track": int(values[0]), "bits": int(values[1]), "errors": int(values[2]),
                               "events": int(values[3]), "bursts": int(values[4]), "slips": int(values[5]),
                               "longest": int(values[6]), "lock": int(values[7]), "offset": float(values[8])})
                continue
            match = PHASE.match(line)
            if match:
                p, count, total, squares, peak = (int(v) for v in match.groups())
                phases[p] = (count, total, squares, peak)
                continue
            match = PHASE_ERRORS.match(line)
            if match:
                p, errors, events, gain = (int(v) for v in match.groups())
                phase_errors[p] = (errors, events, gain)
                continue
            match = OFFSET.match(line)
            if match:
                offsets.append(int(match.group(1)))
                continue
            match = VERDICT.match(line)
            if match:
                verdict = match.group(1)
    return tracks, phases, phase_errors, offsets, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    # every log must hold eight tracks, 32 phases of each kind, one offset
    # and a verdict, and its errors by phase must add up to its tracks'
    failures = []
    failing_runs = []
    tracks = []
    offsets = set()
    phases = [[0, 0, 0, 0] for _ in range(32)]
    phase_errors = [[0, 0, 0] for _ in range(32)]
    for path in args.logs:
        run_tracks, run_phases, run_errors, run_offsets, verdict = read_log(path)
        if len(run_tracks) != 8 or len(run_phases) != 32 or len(run_errors) != 32 or len(run_offsets) != 1 \
                or verdict is None:
            failures.append(f"{path}: {len(run_tracks)} track lines, {len(run_phases)} phase lines, "
                            f"{len(run_errors)} phase error lines, {len(run_offsets)} offset lines, verdict {verdict}")
            continue
        if sum(e[0] for e in run_errors.values()) != sum(t["errors"] for t in run_tracks) or \
                sum(e[1] for e in run_errors.values()) != sum(t["events"] for t in run_tracks):
            failures.append(f"{path}: errors or events by phase do not add up to those of the tracks")
            continue
        offsets.add(run_offsets[0])
        if verdict != "PASS":
            failing_runs.append(path)
        for entry in run_tracks:
            entry["log"] = path
        tracks.extend(run_tracks)
        for p, (count, total, squares, peak) in run_phases.items():
            phases[p][0] += count
            phases[p][1] += total
            phases[p][2] += squares
            phases[p][3] = max(phases[p][3], peak)
        for p, values in run_errors.items():
            for i, value in enumerate(values):
                phase_errors[p][i] += value
    for line in failures:
        print(f"unreadable: {line}")
    if len(offsets) > 1:
        print(f"unreadable: the logs were run at different offsets {sorted(offsets)}")
    if failures or len(offsets) > 1 or not tracks:
        print("channel figures: FAIL")
        return 1

    # error figures
    bits = sum(t["bits"] for t in tracks)
    errors = sum(t["errors"] for t in tracks)
    print(f"afe offset          {offsets.pop()} codes")
    print(f"runs                {len(tracks) // 8}")
    print(f"runs failing        {len(failing_runs)}")
    print(f"tracks              {len(tracks)}")
    print(f"compared bits       {bits}")
    print(f"bit errors          {errors}")
    print(f"error rate          {errors / bits:.2e}")
    print(f"error events        {sum(t['events'] for t in tracks)}")
    print(f"bursts over 8 bits  {sum(t['bursts'] for t in tracks)}")
    print(f"cycle slips         {sum(t['slips'] for t in tracks)}")
    print(f"longest event       {max(t['longest'] for t in tracks)}")
    locks = sorted(t["lock"] for t in tracks)
    print(f"lock, longest       {locks[-1]} outputs")
    print(f"lock, median        {locks[len(locks) // 2]} outputs")
    print(f"tracks not locked   {sum(1 for t in tracks if t['lock'] < 0)}")
    worst = max(tracks, key=lambda t: t["errors"] / t["bits"] if t["bits"] else 1.0)
    over = [t for t in tracks if t["bits"] == 0 or t["errors"] * BOUND_BITS > t["bits"]]
    print(f"worst track rate    {worst['errors'] / worst['bits'] if worst['bits'] else 1.0:.2e} "
          f"({worst['errors']} in {worst['bits']}, {worst['log']} track {worst['track']})")
    print(f"tracks over bound   {len(over)} (1 error in {BOUND_BITS} bits)")
    for path in failing_runs:
        print(f"failing run: {path}")
    for entry in tracks:
        if entry["errors"]:
            print(f"errors: {entry['log']} track {entry['track']}: {entry['errors']} errors, "
                  f"{entry['events']} events, {entry['bursts']} bursts, {entry['slips']} slips, "
                  f"longest {entry['longest']}, offset {entry['offset']:.5f}"
                  f"{', over the bound' if entry in over else ''}")

    # deviation, errors and gain by phase
    print("phase  outputs    mean    rms  peak  errors  events   gain")
    for p, (count, total, squares, peak) in enumerate(phases):
        errors, events, gain = phase_errors[p]
        if count == 0:
            print(f"{p:5d}  {0:8d}       -      -     -  {errors:6d}  {events:6d}      -")
            continue
        print(f"{p:5d}  {count:8d}  {total / count:6.2f}  {math.sqrt(squares / count):5.2f}  {peak:4d}  "
              f"{errors:6d}  {events:6d}  {gain / count / 256:5.3f}")
    print("channel figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
