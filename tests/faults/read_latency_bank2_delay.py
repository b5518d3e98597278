# deliberate test bug: the read valid of bank 2 reaches the crossbar one cycle late.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

bank = re.search(r"^  sig_bank u_bank2 \(.*?^  \);", text, re.S | re.M)
valid = re.search(r"\.rd_valid\((.*?)\)", bank.group(0))
net = valid.group(1).strip()
patched = bank.group(0).replace(valid.group(0), ".rd_valid(fault_valid_early)")

delay = f"""  wire fault_valid_early;
  wire fault_valid_inverted;
  INVx1_ASAP7_75t_R fault_inverter (.A(fault_valid_early), .Y(fault_valid_inverted));
  DFFHQNx1_ASAP7_75t_R fault_delay (.CLK(clk), .D(fault_valid_inverted), .QN({net} ));
"""
first_bank = text.index("  sig_bank u_bank0 (")
text = text[:first_bank] + delay + text[first_bank:].replace(bank.group(0), patched)
open(target, "w").write(text)
