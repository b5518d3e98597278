# deliberate test bug: the top netlist names bank copy 3 u_bank_spare, so flat timing has no u_bank3 and a partition it cannot classify.
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"\bsig_bank\s+u_bank3\s*\(", "sig_bank u_bank_spare (", text)
if count != 1:
    sys.exit(f"{path}: {count} instances of sig_bank named u_bank3")
open(path, "w").write(text)
