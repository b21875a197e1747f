#!/usr/bin/env python3
"""Timing model copy with every table value scaled."""

import re
import sys

factor, source, target = float(sys.argv[1]), sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()


# Scale the numbers of one table line
def scale(line):
    return re.sub(r"-?[0-9]+(\.[0-9]+)?", lambda number: f"{float(number.group()) * factor:.4f}", line.group())


# Table values start with values( and go on in quoted lines
text, count = re.subn(r'^\s*(values\(|").*$', scale, text, flags=re.MULTILINE)
if count == 0:
    sys.exit(f"scale_model: no table values in {source}")
with open(target, "w") as handle:
    handle.write(text)
print(f"scale_model: {count} table lines of {source} scaled by {factor}")
