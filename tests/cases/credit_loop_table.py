#!/usr/bin/env python3
# ============================================================================
# credit_loop_table.py : credit loop table from the workload logs
# ============================================================================

import argparse
import re
import textwrap
import sys
from pathlib import Path

LEVELS = [("pbuf_top", "Base"), ("pbuf_top_2p", "Two-port pool")]
SIMULATORS = [("verilator", "Verilator"), ("sim", "simulator")]

STALL_LINE = re.compile(r"the return path ran out of credits in (\d+) memory controller cycles")
LOOP_LINE = re.compile(r"^- credit loop: (\d+) cells, (\d+) credits, (\d+) open at the end, "
                       r"longest (\d+) mc_clk cycles at cycle (\d+), (\d+) errors$")
NOTICE_LINE = re.compile(r"^- notice queues: (\d+), largest occupancy (\d+); bank_hold cycles (\d+) and (\d+), "
                         r"assertions (\d+) and (\d+)$")
EXIT_LINE = re.compile(r"^- exit (\d+)$")


class LogError(Exception):
    pass


# Reading one run
def read_run(path, level):
    if not path.is_file():
        raise LogError(f"{path}: missing")
    lines = path.read_text(errors="replace").splitlines()

    verdicts = [line for line in lines if not line.startswith("- ") and not line.startswith(" ")]
    if not verdicts:
        raise LogError(f"{path}: empty")
    verdict = verdicts[-1]
    if verdict == "BENCH PASS":
        passed = True
    elif re.match(r"^BENCH FAIL: \d+ checks failed$", verdict):
        passed = False
    else:
        raise LogError(f"{path}: no verdict, last line '{verdict}'")

    stalls = [int(match.group(1)) for line in lines for match in [STALL_LINE.search(line)] if match]
    if len(stalls) > 1:
        raise LogError(f"{path}: {len(stalls)} credit stall lines")
    if passed and stalls:
        raise LogError(f"{path}: a pass with a credit stall line")

    exits = [int(match.group(1)) for line in lines for match in [EXIT_LINE.match(line)] if match]
    if len(exits) != 1:
        raise LogError(f"{path}: no exit status")

    loops = [match for line in lines for match in [LOOP_LINE.match(line)] if match]
    if len(loops) != 1:
        raise LogError(f"{path}: {len(loops)} credit loop lines, one expected")
    cells, credits, still_open, longest, _, errors = (int(value) for value in loops[0].groups())
    if errors != 0 or still_open != 0 or cells != credits or cells == 0:
        raise LogError(f"{path}: credit loop monitor reports {cells} cells, {credits} credits, "
                       f"{still_open} open, {errors} errors")

    notices = [match for line in lines for match in [NOTICE_LINE.match(line)] if match]
    if level == "pbuf_top_2p":
        if len(notices) != 1 or int(notices[0].group(1)) != 8:
            raise LogError(f"{path}: no line of eight notice queue monitors")
        notice = tuple(int(value) for value in notices[0].groups()[1:])
    else:
        if notices or "- notice queues: none" not in lines:
            raise LogError(f"{path}: notice queue monitors on the base")
        notice = None

    # A bench failure other than the credit check, or a failed assertion, is
    # shown apart from a credit stall
    other = (not passed and not stalls) or (exits[0] != 0 and passed)
    return {"passed": passed, "stalls": stalls[0] if stalls else 0, "exit": exits[0],
            "longest": longest, "cells": cells, "notice": notice, "other": other}


# Simple tables
def table(headers, rows, spans=None):
    columns = len(headers)
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(columns)]
    if spans:
        for title, first, count in spans:
            width = sum(widths[first:first + count]) + 2 * (count - 1)
            if len(title) > width:
                widths[first + count - 1] += len(title) - width
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    if spans:
        line, dashes, column = [], [], 0
        for title, first, count in spans:
            while column < first:
                line.append(" " * widths[column])
                dashes.append(" " * widths[column])
                column += 1
            width = sum(widths[first:first + count]) + 2 * (count - 1)
            line.append(title.ljust(width))
            dashes.append("-" * width)
            column = first + count
        text.append("  ".join(line).rstrip())
        text.append("  ".join(dashes).rstrip())
    text.append("  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip())
    text.append(rule)
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def verdict(run):
    word = "pass" if run["passed"] else "fail"
    if run["exit"] != 0:
        word += f" (exit {run['exit']})"
    return word


def main():
    parser = argparse.ArgumentParser(description="credit loop table from the workload logs")
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--seeds", required=True, type=int, nargs="+")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    runs = {}
    problems = []
    for level, _ in LEVELS:
        for simulator, _ in SIMULATORS:
            for seed in arguments.seeds:
                path = arguments.logs / level / f"{simulator}_{seed}.log"
                try:
                    runs[level, simulator, seed] = read_run(path, level)
                except LogError as error:
                    problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"credit-loop: {problem}", file=sys.stderr)
        print("credit-loop: FAIL, no table written", file=sys.stderr)
        return 1

    # Loop table
    headers = ["Seed"]
    spans = []
    for level, level_name in LEVELS:
        for simulator, simulator_name in SIMULATORS:
            spans.append((f"{level_name}, {simulator_name}", len(headers), 3))
            headers += ["Verdict", "Stalls", "Loop"]
    rows = []
    for seed in arguments.seeds:
        row = [str(seed)]
        for level, _ in LEVELS:
            for simulator, _ in SIMULATORS:
                run = runs[level, simulator, seed]
                row += [verdict(run), str(run["stalls"]), str(run["longest"])]
        rows.append(row)
    loop_table = table(headers, rows, spans)

    # Notice queues of the two-port pool
    headers = ["Seed"]
    spans = []
    for simulator, simulator_name in SIMULATORS:
        spans.append((simulator_name.capitalize(), len(headers), 3))
        headers += ["Largest queue", "Hold cycles", "Holds"]
    rows = []
    for seed in arguments.seeds:
        row = [str(seed)]
        for simulator, _ in SIMULATORS:
            largest, cycles_0, cycles_1, starts_0, starts_1 = runs["pbuf_top_2p", simulator, seed]["notice"]
            row += [str(largest), f"{cycles_0}, {cycles_1}", f"{starts_0}, {starts_1}"]
        rows.append(row)
    notice_table = table(headers, rows, spans)

    # Each figure is read from the log of the run that made it
    failing = sorted((level, simulator, seed) for (level, simulator, seed), run in runs.items()
                     if not run["passed"] or run["exit"] != 0)
    groups = []
    for level, level_name in LEVELS:
        for simulator, simulator_name in SIMULATORS:
            seeds = [str(seed) for key_level, key_simulator, seed in sorted(failing, key=lambda key: key[2])
                     if (key_level, key_simulator) == (level, simulator)]
            if seeds:
                listed = seeds[0] if len(seeds) == 1 else ", ".join(seeds[:-1]) + " and " + seeds[-1]
                groups.append(f"{level_name.lower()} in {simulator_name} with seed{'s' if len(seeds) > 1 else ''} "
                              f"{listed}")
    summary = "; ".join(groups) if groups else "none"
    seeds = f"{arguments.seeds[0]} to {arguments.seeds[-1]}"

    text = f"""\
===========================
Return credit loop, by seed
===========================

.. This file is written by tests/cases/credit_loop_table.py (make credit-loop) from the logs of the
   workload runs. Edit the script, not this file.

The workload run was made with seeds {seeds} on the base and on the two-port
pool, in Verilator and in the simulator, with the credit loop monitor of
``tests/cases/credit_loop_monitor.sv`` bound to the top. The verdict is the
bench's, with the run's exit status where it is not 0. Stalls are the
``mc_clk`` cycles in which the bench's return credit check found the
controller out of credits in the measured window (0 when the check passes).
Loop is the longest credit loop of the whole run in ``mc_clk`` cycles, from
a cell's ``mcr_valid`` cycle to the ``mcr_credit`` pulse that returns its
credit, with credits assigned to cells in the order taken.

{loop_table}

{textwrap.fill(f"Runs that failed or exited with a non-zero status: {summary}.", 76)}

The next table gives, for the two-port pool, the largest number of notices
stored in one cluster's notice queue (18 places), and for bank queues 0 and
1 the cycles with ``bank_hold`` asserted and the number of times it was
asserted.

{notice_table}
"""
    arguments.out.write_text(text)
    print(f"credit-loop: {len(runs)} runs read, table written to {arguments.out}")
    print(f"credit-loop: failing runs: {summary}")

    # The two-port pool must pass every run
    derivative_failing = [key for key in failing if key[0] == "pbuf_top_2p"]
    if derivative_failing:
        print(f"credit-loop: FAIL, {len(derivative_failing)} runs of pbuf_top_2p failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
