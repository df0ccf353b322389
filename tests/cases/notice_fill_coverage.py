#!/usr/bin/env python3
# ============================================================================
# notice_fill_coverage.py : bank hold and read side points in coverage data
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

READ_SIDE = "rtl/top_2p/pbuf_return_read.sv"
POOL = "rtl/top_2p/pbuf_pool_2p.sv"
NOTICE_QUEUE = "rtl/top_2p/pbuf_notice_queue.sv"
ALTERNATION_TEXT = "(readable == 2'b11) ? !last_bank_q"
POINT_LINE = re.compile(r"^C '(.*)' (\d+)$")


class CoverageError(Exception):
    pass


# Verilator's coverage file: one point a line, fields split by \x01 and \x02
def read_points(path):
    if not path.is_file():
        raise CoverageError(f"{path}: missing")
    points = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if number == 1 and line.startswith("# SystemC::Coverage"):
            continue
        match = POINT_LINE.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line")
        fields = {}
        for field in match.group(1).split("\x01"):
            if field:
                key, _, value = field.partition("\x02")
                fields[key] = value
        for key in ("f", "l", "t", "o", "h"):
            if key not in fields:
                raise CoverageError(f"{path}:{number}: point without '{key}'")
        fields["count"] = int(match.group(2))
        points.append(fields)
    if not points:
        raise CoverageError(f"{path}: no points")
    return points


def source_line(root, name, text):
    lines = (root / name).read_text().splitlines()
    found = [number for number, line in enumerate(lines, 1) if text in line]
    if len(found) != 1:
        raise CoverageError(f"{name}: {len(found)} lines hold '{text}', one expected")
    return found[0]


def select(points, name, kind, item, line=None):
    chosen = [point for point in points
              if point["f"] == name and point["t"] == kind and point["o"] == item
              and (line is None or int(point["l"]) == line)]
    if not chosen:
        raise CoverageError(f"no {kind} point '{item}' in {name}" + (f" line {line}" if line else ""))
    return chosen


# Lines and branches of one file, with the instances of a module merged
def summary(points, name):
    merged = defaultdict(int)
    for point in points:
        if point["f"] == name and point["t"] in ("line", "branch"):
            merged[point["t"], point["l"], point["o"], point.get("n", "")] += point["count"]
    figures = []
    for kind in ("line", "branch"):
        total = [count for key, count in merged.items() if key[0] == kind]
        hit = [count for count in total if count > 0]
        figures.append(f"{len(hit)} of {len(total)} {kind} points")
    return ", ".join(figures)


def main():
    parser = argparse.ArgumentParser(description="bank hold and read side points in coverage data")
    parser.add_argument("coverage", type=Path)
    parser.add_argument("--root", type=Path, default=Path("."))
    arguments = parser.parse_args()

    try:
        points = read_points(arguments.coverage)
        alternation_line = source_line(arguments.root, READ_SIDE, ALTERNATION_TEXT)
        required = []
        for point in select(points, READ_SIDE, "branch", "cond_then", alternation_line):
            required.append((f"{READ_SIDE}:{alternation_line} both bank queues ready (?: then)", point["count"]))
        for bank in (0, 1):
            for edge in ("0->1", "1->0"):
                for point in select(points, POOL, "toggle", f"bank_hold_q[{bank}]:{edge}"):
                    required.append((f"{POOL} bank_hold_q[{bank}] {edge}", point["count"]))

        # Verilator merges the queues of a generate loop into one point
        queues = select(points, NOTICE_QUEUE, "toggle", "room:1->0")
        required.append((f"{NOTICE_QUEUE} room 1->0, a queue short of places", sum(point["count"] for point in queues)))
    except (CoverageError, OSError, ValueError) as error:
        print(f"notice-fill-coverage: {error}", file=sys.stderr)
        print("notice-fill-coverage: FAIL, the points could not be read", file=sys.stderr)
        return 1

    for label, count in required:
        print(f"notice-fill-coverage: {'hit' if count > 0 else 'NOT HIT'} {count:6d}  {label}")
    for name in (READ_SIDE, POOL, NOTICE_QUEUE):
        print(f"notice-fill-coverage: {name}: {summary(points, name)}")

    missed = [label for label, count in required if count == 0]
    if missed:
        print(f"notice-fill-coverage: FAIL, {len(missed)} of {len(required)} points not hit", file=sys.stderr)
        return 1
    print(f"notice-fill-coverage: PASS, {len(required)} of {len(required)} points hit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
