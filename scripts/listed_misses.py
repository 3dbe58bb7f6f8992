#!/usr/bin/env python3
"""Misses of one of our checks against the pending list: a FAIL line counts as open only while the pending list
(signoff/pending, or the third argument) lists it under PREFIX_<item> with a figure that the measured one does not
exceed. Any other FAIL, and any listed row that no FAIL matches, fails."""
import re
import sys

log_path, prefix = sys.argv[1], sys.argv[2]
pending_path = sys.argv[3] if len(sys.argv) > 3 else "signoff/pending"
FIGURE = re.compile(r"(-?\d+(?:\.\d+)?)%")

try:
    log = open(log_path).read().splitlines()
    pending = open(pending_path).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL {error}")

rows = {}
for row in pending:
    key, _, text = row.partition("  ")
    if key.startswith(prefix + "_"):
        rows[key[len(prefix) + 1:]] = text

status = 0
matched = set()
for line in log:
    if not line.startswith("FAIL "):
        continue
    item = line.split()[1]
    measured = FIGURE.search(line)
    listed = FIGURE.search(rows.get(item, ""))
    if item in rows and measured and listed and float(measured.group(1)) <= float(listed.group(1)):
        matched.add(item)
        print(f"OPEN {line[5:]}, listed as {prefix}_{item} ({listed.group(0)})")
    else:
        status = 1
        print(line + ("" if item not in rows else f", over the figure listed as {prefix}_{item}"))
for item in sorted(set(rows) - matched):
    status = 1
    print(f"FAIL {prefix}_{item} is listed in signoff/pending, but the check no longer misses it: remove the row")
sys.exit(status)
