# deliberate test bug: the nominal view of a partition loses the capacitance
# of its output pin mt_hit, so the clock-to-output tables of that pin can no
# longer be read at the load they were measured at; rewrite_view in
# flow/lib/views.tcl must refuse the view.
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r'(pin\("mt_hit"\) \{\n\s*direction : output;\n)\s*capacitance : [-0-9.eE+]+;\n', r"\1", text)
if count != 1:
    sys.exit("views_output_pin_capacitance: pin mt_hit with its capacitance not found in " + path)
open(path, "w").write(text)
