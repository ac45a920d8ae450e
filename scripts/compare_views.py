#!/usr/bin/env python3
"""Compare the committed copy of a block's hand-off views with a rebuilt set.

Each file is split into numbers and the text between them. The text must be
the same token for token, apart from lines that only carry a date; every
number must lie within an absolute or a relative tolerance of its
counterpart. A missing file, a file that ends early or any difference beyond
the tolerances fails the comparison. The largest differences are printed, so
that a failure says where the rebuilt views moved.

Usage: compare_views.py COMMITTED_DIR BUILT_DIR FILE... [--abs A] [--rel R]
Prints 'compare-views: PASS' on its last line when every file agrees.
"""

import argparse
import os
import re
import sys

NUMBER = re.compile(r"[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")
DATE_LINE = re.compile(r"^\s*(date\s*:|#.*\b(19|20)\d\d\b)", re.IGNORECASE)


def tokens(path):
    """Return the list of (kind, value, line) tokens of a file."""
    result = []
    with open(path, encoding="utf-8", errors="strict") as handle:
        for number, line in enumerate(handle, 1):
            if DATE_LINE.match(line):
                continue
            position = 0
            for match in NUMBER.finditer(line):
                text = line[position:match.start()].split()
                result.extend(("text", word, number) for word in text)
                result.append(("number", float(match.group()), number))
                position = match.end()
            result.extend(("text", word, number) for word in line[position:].split())
    return result


def compare(committed, built, absolute, relative):
    """Return (problems, worst differences) of two files."""
    left = tokens(committed)
    right = tokens(built)
    problems = []
    worst = []
    for index, (a, b) in enumerate(zip(left, right)):
        if a[0] != b[0] or (a[0] == "text" and a[1] != b[1]):
            problems.append(f"line {a[2]} (built line {b[2]}): '{a[1]}' against '{b[1]}'")
            return problems, worst
        if a[0] == "number":
            difference = abs(a[1] - b[1])
            limit = max(absolute, relative * max(abs(a[1]), abs(b[1])))
            if difference > 0:
                worst.append((difference, a[2], a[1], b[1]))
            if difference > limit:
                problems.append(f"line {a[2]}: {a[1]:g} against {b[1]:g} (difference {difference:g}, limit {limit:g})")
    if len(left) != len(right):
        problems.append(f"{len(left)} tokens against {len(right)}: one file ends early")
    worst.sort(reverse=True)
    return problems, worst[:3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("committed")
    parser.add_argument("built")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--abs", type=float, default=0.0, dest="absolute",
                        help="absolute tolerance on every number (default 0)")
    parser.add_argument("--rel", type=float, default=0.0, dest="relative",
                        help="relative tolerance on every number (default 0)")
    args = parser.parse_args()
    failed = False
    for name in args.files:
        committed = os.path.join(args.committed, name)
        built = os.path.join(args.built, name)
        missing = [path for path in (committed, built) if not os.path.isfile(path)]
        if missing:
            print(f"{name}: FAIL {' and '.join(missing)} missing")
            failed = True
            continue
        problems, worst = compare(committed, built, args.absolute, args.relative)
        shown = ", ".join(f"line {line}: {a:g} against {b:g}" for _, line, a, b in worst) or "none"
        if problems:
            failed = True
            print(f"{name}: FAIL {len(problems)} differences beyond the tolerances; first: {problems[0]}")
        else:
            print(f"{name}: same within the tolerances; largest differences: {shown}")
    print("compare-views: FAIL" if failed else "compare-views: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
