#!/usr/bin/env python3
# Deliberate test bug: swaps the two counter inputs (A2, B2) of every
# passes_N gate in a routed DEF of the ECO'd pair, so that each pin reads the
# other pin's pass counter.
import re
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()
pattern = re.compile(r"\( (eco_cap_passes_gate_passes_\d+) (A2|B2) \)")
swaps = len(pattern.findall(text))
if swaps != 32:
    sys.exit(f"{path}: found {swaps} counter inputs of passes gates, not 32")
text = pattern.sub(lambda match: f"( {match.group(1)} {'B2' if match.group(2) == 'A2' else 'A2'} )", text)
with open(path, "w") as stream:
    stream.write(text)
print(f"{path}: swapped the counter inputs of 16 passes gates")
