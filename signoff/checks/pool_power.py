#!/usr/bin/env python3
# ============================================================================
# pool_power.py : gated pool power against release 1.4's
# ============================================================================

import json
import re
import sys
from pathlib import Path

# Release 1.4 at the sign-off workload (run R23): the 32 pool files' instance power, without the configuration's
# fixed 2.5 mW a file, and the block's power
RELEASE_POOL_MW  = 176.58
RELEASE_BLOCK_MW = 373.45

POOL_SHARE_LIMIT = 0.40
BLOCK_SAVING_MW  = 100.0

POOL_FILES  = 32
POOL_GATES  = 64
POOL_FIXED  = 2.5

POOL_CELL   = "fakeregfile_128x64"
RETURN_CELL = "fakeregfile_64x64"
GATE_NAME   = re.compile(r"^u_pool\.u_pool_col\d_bank\d_half\d_[rw]clk_gate\.u_icg$")


def fail(level, message):
    print(f"FAIL pool_power {level}: {message}")
    return 1


def main():
    level = sys.argv[1]
    folder = Path(sys.argv[2])
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"

    try:
        lines = table.read_text().splitlines()
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        return fail(level, f"cannot read the sign-off power run in {folder} ({error})")

    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        return fail(level, f"unexpected header in {table}: {header}")
    total_column = header.index("total_w")

    # Instance power by group, in mW
    groups = {"pool": 0.0, "gates": 0.0, "return": 0.0}
    counts = {"pool": 0, "gates": 0, "return": 0}
    instance_mw = 0.0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            power_mw = 1e3 * float(fields[total_column])
        except (IndexError, ValueError):
            return fail(level, f"unparsed line {number} of {table}: {line!r}")
        instance_mw += power_mw
        name = fields[0]
        cell = fields[1]
        if cell == POOL_CELL:
            group = "pool"
        elif cell == RETURN_CELL:
            group = "return"
        elif GATE_NAME.match(name):
            group = "gates"
        else:
            continue
        groups[group] += power_mw
        counts[group] += 1

    if counts["pool"] != POOL_FILES or counts["gates"] != POOL_GATES:
        return fail(level, f"found {counts['pool']} pool files and {counts['gates']} pool gates in {table}, "
                           f"expected {POOL_FILES} and {POOL_GATES}")

    try:
        block_mw = float(figures["power_mw"])
        macro_mw = float(figures["macro_power_mw"])
        clock_mw = float(figures["clock_power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        return fail(level, f"power figure missing in {report} ({error})")

    # The block's figure adds the fixed figure of each pool file and the partitions' power to the instances
    fixed_mw = POOL_FILES * POOL_FIXED
    other_macro_mw = macro_mw - fixed_mw - groups["pool"] - groups["return"]
    rest_mw = block_mw - groups["pool"] - groups["gates"] - fixed_mw - groups["return"] - other_macro_mw - \
        (clock_mw - groups["gates"])

    print(f"Pool files, instance power   {groups['pool']:8.2f} mW")
    print(f"Pool gates                   {groups['gates']:8.2f} mW")
    print(f"Pool files, fixed figure     {fixed_mw:8.2f} mW")
    print(f"Return files                 {groups['return']:8.2f} mW")
    print(f"Other macros and partitions  {other_macro_mw:8.2f} mW")
    print(f"Clock network without gates  {clock_mw - groups['gates']:8.2f} mW")
    print(f"Rest                         {rest_mw:8.2f} mW")
    print(f"Block                        {block_mw:8.2f} mW")
    print(f"Instance power read          {instance_mw:8.2f} mW")

    pool_mw = groups["pool"] + groups["gates"]
    pool_limit = POOL_SHARE_LIMIT * RELEASE_POOL_MW
    block_limit = RELEASE_BLOCK_MW - BLOCK_SAVING_MW
    share = pool_mw / RELEASE_POOL_MW
    passed = pool_mw <= pool_limit and block_mw <= block_limit
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} pool_power {level}: pool files and gates {pool_mw:.2f} mW, {100 * share:.1f} % of release "
          f"1.4's {RELEASE_POOL_MW:.2f} mW (limit {100 * POOL_SHARE_LIMIT:.0f} %); block {block_mw:.2f} mW "
          f"(limit {block_limit:.2f} mW)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
