# deliberate test bug: a functional input of the top reaches a scan chain in
# shift mode. The first flop whose scan input comes straight from another
# flop takes fb_valid there instead, so the check's X on the functional
# inputs must show in that chain.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"SDFHx\d+_ASAP7_75t_\w+ +(\S+) +\((.*?)\);", text, re.S))
pins = [dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)", flop.group(2)))
        for flop in flops]
drivers = {flop_pins["QN"] for flop_pins in pins}

follower = next(index for index, flop_pins in enumerate(pins) if flop_pins["SI"] in drivers)
flop = flops[follower]
patched = re.sub(r"\.SI\(.*?\)", ".SI(fb_valid)", flop.group(0))
text = text[:flop.start()] + patched + text[flop.end():]
open(target, "w").write(text)
print(f"fb_valid drives the scan input of {flop.group(1)}")
