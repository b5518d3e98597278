# deliberate test bug: the clock leaf buffer with the most loads becomes the kit's weakest hold buffer.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

leaves = re.finditer(r"^ (BUF\w+) (clkbuf_leaf_\w+) \(\.A\([^)]*\),\s*\.Y\(([^)]*)\)\);", text, re.M)
loads = {leaf: len(re.findall(r"\(" + re.escape(leaf.group(3).strip()) + r" ?\)", text)) for leaf in leaves}
worst = max(loads, key=loads.get)
swapped = worst.group(0).replace(worst.group(1), "HB1xp67_ASAP7_75t_R", 1)
open(target, "w").write(text.replace(worst.group(0), swapped))
print(f"{worst.group(2)}: {worst.group(1)} to HB1xp67_ASAP7_75t_R, {loads[worst] - 1} loads")
