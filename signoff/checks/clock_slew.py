#!/usr/bin/env python3
# ============================================================================
# clock_slew.py : clock network slew against the clock path limit
# ============================================================================

import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")

LIMIT = re.compile(r"^LIMIT (func|shift) (\S+) (none|[0-9.eE+-]+)$")
PARASITICS = re.compile(r"^PARASITICS (extracted|estimated)$")
SLEW = re.compile(r"^SLEW (func|shift) (slow|typical|fast) (\S+) ([0-9.eE+-]+) (none|[0-9.eE+-]+) (\S+) (\d+)$")


def fail(level, stage, reason):
    print(f"FAIL clock_slew {level} {stage}: {reason}")
    return 1


def main():
    if len(sys.argv) != 4:
        print("FAIL clock_slew: usage clock_slew.py LEVEL STAGE 'MEASUREMENT COMMAND'")
        return 1
    level, stage, command = sys.argv[1:]

    run = subprocess.run(command, shell=True, capture_output=True, text=True)
    print(run.stdout, end="")
    print(run.stderr, end="", file=sys.stderr)

    # Every line that the measurement writes for this check must parse
    limits = {}
    slews = {}
    parasitics = None
    for line in run.stdout.splitlines():
        if line.startswith("ERROR "):
            return fail(level, stage, line[6:])
        if line.startswith("PARASITICS"):
            match = PARASITICS.match(line)
            if not match:
                return fail(level, stage, f"unparsed line: {line}")
            parasitics = match.group(1)
        elif line.startswith("LIMIT"):
            match = LIMIT.match(line)
            if not match:
                return fail(level, stage, f"unparsed line: {line}")
            mode, clock, value = match.groups()
            limits.setdefault(mode, {})[clock] = None if value == "none" else float(value)
        elif line.startswith("SLEW"):
            match = SLEW.match(line)
            if not match:
                return fail(level, stage, f"unparsed line: {line}")
            mode, corner, pin, slew, limit, clocks, pins = match.groups()
            slews[(mode, corner)] = (pin, float(slew), None if limit == "none" else float(limit), clocks, int(pins))
    if run.returncode != 0:
        return fail(level, stage, f"measurement ended with exit status {run.returncode}")

    # Parasitics, a limit on every clock of both modes, and a figure at every corner of both modes
    if parasitics is None:
        return fail(level, stage, "no parasitics read")
    for mode in MODES:
        if not limits.get(mode):
            return fail(level, stage, f"no clock found in the {mode} constraints")
        missing = sorted(clock for clock, value in limits[mode].items() if value is None)
        if missing:
            return fail(level, stage, f"the {mode} constraints set no clock path limit on {', '.join(missing)}")
        for corner in CORNERS:
            if (mode, corner) not in slews:
                return fail(level, stage, f"no slew measured in mode {mode} at the {corner} corner")
            if slews[(mode, corner)][2] is None:
                return fail(level, stage, f"no limit for {slews[(mode, corner)][0]} in mode {mode}")

    # The worst pin of all is the one furthest over, or nearest, its limit
    def excess(key):
        pin, slew, limit, clocks, pins = slews[key]
        return slew - limit

    worst = max(slews, key=excess)
    pin, slew, limit, clocks, pins = slews[worst]
    mode, corner = worst
    over = [f"{m} {c} {slews[(m, c)][0]} {slews[(m, c)][1]:.1f} ps" for m, c in sorted(slews) if excess((m, c)) > 0]
    counts = ", ".join(f"{m} {slews[(m, 'slow')][4]}" for m in MODES)
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} clock_slew {level} {stage}: worst {pin} {slew:.1f} ps against {limit:.1f} ps ({clocks}), "
          f"{corner} corner, {mode} mode; clock network pins {counts}, {parasitics} parasitics"
          + (f"; over: {'; '.join(over)}" if over else ""))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
