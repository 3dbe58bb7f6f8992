#!/usr/bin/env python3
"""Routed timing summary: every mode at both corners, the SRAM pins, and scan_en at the SE pins in capture mode at both
corners, must have no negative slack."""
import re
import sys

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow", "fast")
WHOLE = re.compile(r"^mode (\S+) +corner (\S+) +worst setup slack +(\S+) ps +TNS +\S+ ps +worst hold slack +(\S+) ps$")
SRAM = re.compile(r"^mode (\S+) +corner (\S+) +SRAM pins setup +(\S+) ps +hold +(\S+) ps$")
SCAN_EN = re.compile(r"^mode (\S+) +corner (\S+) +scan_en SE pins setup +(\S+) ps +hold +(\S+) ps +pins +\d+$")
NAMES = {"whole": "design", "sram": "SRAM pins", "scan_en": "scan_en at the SE pins"}

path = sys.argv[1]
try:
    lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
except OSError as error:
    sys.exit(f"FAIL final timing: {error}")

seen = {}
failures = []
for line in lines:
    for kind, pattern in (("whole", WHOLE), ("sram", SRAM), ("scan_en", SCAN_EN)):
        match = pattern.match(line)
        if match:
            break
    else:
        failures.append(f"unparsed line: {line}")
        continue
    mode, corner, setup, hold = match.groups()
    try:
        setup, hold = float(setup), float(hold)
    except ValueError:
        failures.append(f"unparsed figure: {line}")
        continue
    seen[(kind, mode, corner)] = (setup, hold)
    # A figure printed with a minus sign is negative even where it rounds to zero (run r15: -0.0 for -0.028 ps)
    if match.group(3).startswith("-") or match.group(4).startswith("-"):
        failures.append(f"{mode} {corner} {NAMES[kind]}: setup {setup} ps, hold {hold} ps")

for kind in ("whole", "sram"):
    for mode in MODES:
        for corner in CORNERS:
            if (kind, mode, corner) not in seen:
                failures.append(f"no {kind} figure for {mode} at the {corner} corner")
for corner in CORNERS:
    if ("scan_en", "capture", corner) not in seen:
        failures.append(f"no scan_en figure for capture at the {corner} corner")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"PASS final timing: {len(seen)} figures, none negative")
