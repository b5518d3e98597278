# deliberate test bug: the bank's early view loses the hold checks of its read request inputs, so the view times no hold through them while flat timing does.
import re
import sys

path = sys.argv[1]
text = open(path).read()

check = re.compile(r"\n      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : hold_rising;\n.*?\n      \}", re.S)
removed = 0


def strip(pin):
    global removed
    body, count = check.subn("", pin.group(0))
    removed += count
    return body


text = re.sub(r"pin\(\"rq_[^\"]*\"\) \{.*?\n    \}", strip, text, flags=re.S)
if removed == 0:
    sys.exit(f"{path}: no hold check on a read request input")
open(path, "w").write(text)
