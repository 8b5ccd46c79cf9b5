#!/usr/bin/env python3
"""Passes a project check's log only when every rule that failed is listed, with the same wrong items, in the
known-miss table. A rule that prints no list of wrong items is listed with the whole text of its line."""
import argparse
import re
import sys
from pathlib import Path

FAIL_LINE = re.compile(r"^FAIL (\S+): .*?(?:, \d+ wrong: (.*))?$")


def read_table(path, check):
    listed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("check\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            sys.exit(f"known_misses: {path}:{number}: not four fields with a reason")
        if fields[0] == check:
            listed[fields[1]] = fields[2]
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", help="name of the check, as in the table and its closing line")
    parser.add_argument("log")
    parser.add_argument("--table", default="tests/known_misses.tsv")
    parser.add_argument("--rules", help="comma-separated rules to judge; default every rule in the log")
    arguments = parser.parse_args()
    listed = read_table(arguments.table, arguments.check)
    text = Path(arguments.log).read_text() if Path(arguments.log).is_file() else ""
    if not arguments.rules and not re.search(rf"^{re.escape(arguments.check)}: (PASS|FAIL)$", text, re.M):
        print(f"known_misses: FAIL, {arguments.log} has no closing line of {arguments.check}")
        return 1
    rules = set(arguments.rules.split(",")) if arguments.rules else None
    unlisted = []
    known = []
    for line in text.splitlines():
        if not line.startswith("FAIL "):
            continue
        found = FAIL_LINE.match(line)
        rule = found[1].rstrip(":") if found else line.split()[1].rstrip(":")
        if rules is not None and rule not in rules:
            continue
        if found and found[2]:
            wrong = found[2]
        else:
            wrong = line.split(": ", 1)[1] if ": " in line else None
        if rule in listed and wrong == listed[rule]:
            known.append(f"{rule} ({wrong})")
        else:
            unlisted.append(line)
    for line in unlisted:
        print(f"known_misses: not listed: {line}")
    if unlisted:
        print(f"known_misses: FAIL, {len(unlisted)} failed rules of {arguments.check} are not listed as known")
        return 1
    print(f"known_misses: PASS, {arguments.check} fails only where the table lists a known miss: "
          f"{', '.join(known) if known else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
