import re
import sys

# Swaps the scan input nets of the first scan flop in the netlist and of the one halfway down the
# list, so that at least one chain changes its length while every flop still shifts.
source, target = sys.argv[1:3]
text = open(source).read()
inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(inputs) < 2:
    sys.exit(f"{source} has fewer than two scan inputs")
first = inputs[0]
second = inputs[len(inputs) // 2]
if first.group(1).strip() == second.group(1).strip():
    sys.exit(f"the scan inputs chosen in {source} share the net {first.group(1)}")
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
        + text[second.end(1):])
open(target, "w").write(text)
print(f"swapped scan input nets {first.group(1).strip()} and {second.group(1).strip()}")
