# deliberate test bug: one scan flop of the bank is bypassed, so its chain is one flop short.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"SDFHx\d+_ASAP7_75t_\w+ +(\S+) +\((.*?)\);", text, re.S))
pins = [dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)", flop.group(2)))
        for flop in flops]
drivers = {flop_pins["QN"]: index for index, flop_pins in enumerate(pins)}

# the first flop whose scan input comes straight from another flop takes that
# flop's scan input instead
follower = next(index for index, flop_pins in enumerate(pins) if flop_pins["SI"] in drivers)
skipped = drivers[pins[follower]["SI"]]
flop = flops[follower]
patched = re.sub(r"\.SI\(.*?\)", lambda match: f".SI({pins[skipped]['SI']} )", flop.group(0))
text = text[:flop.start()] + patched + text[flop.end():]
open(target, "w").write(text)
print(f"bypassed {flops[skipped].group(1)} ahead of {flop.group(1)}")
