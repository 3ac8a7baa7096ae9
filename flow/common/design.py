#!/usr/bin/env python3
"""Print one entry of a design JSON for make: the top, or the files."""
import json
import sys

design = json.load(open(sys.argv[1]))
key = sys.argv[2]
value = design[key]
print(" ".join(value) if isinstance(value, list) else value)
