# deliberate test bug: a chain of 80 buffers ahead of one correlator register breaks setup in flat timing.
import re
import sys

path = sys.argv[1]
text = open(path).read()

flop = re.search(r"DFFHQNx1_ASAP7_75t_\w+ \S+ \(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\)", text)
net = flop.group(1).strip()
head = text[:flop.start(1)] + "fault_chain[80]" + text[flop.end(1):]

chain = ["  wire [80:0] fault_chain;", f"  assign fault_chain[0] = {net} ;"]
for i in range(80):
    chain.append(f"  BUFx2_ASAP7_75t_R fault_buffer_{i} (.A(fault_chain[{i}]), .Y(fault_chain[{i + 1}]));")
end = head.rindex("endmodule")
open(path, "w").write(head[:end] + "\n".join(chain) + "\n" + head[end:])
