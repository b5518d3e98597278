# deliberate test bug: the top's driver of u_bank1's clock pin becomes the kit's weakest hold buffer.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

bank = re.search(r"^ sig_bank u_bank1 \((.*?)\);", text, re.M | re.S)
net = re.search(r"\.clk\(([^)]*)\)", bank.group(1)).group(1).strip()
driver = re.search(r"^ (\w+) (\S+) \((?:(?!\);).)*\.Y\(" + re.escape(net) + r" ?\)", text, re.M | re.S)
swapped = driver.group(0).replace(driver.group(1), "HB1xp67_ASAP7_75t_R", 1)
open(target, "w").write(text.replace(driver.group(0), swapped))
print(f"{driver.group(2)}: {driver.group(1)} to HB1xp67_ASAP7_75t_R, driving u_bank1/clk on {net}")
