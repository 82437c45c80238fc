"""Run-time copy of a kit Liberty file in which the antenna diode's pin carries no fanout load.

Sign-off counts antenna diodes as capacitance and not as fanout, while the resizer counts
every load pin against the library's fanout limit of 8.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cell = re.search(r"cell \(sg13g2_antennanp\) \{.*?pin \(A\) \{\n", text, re.S)
if cell is None:
    sys.exit(f"{source}: no sg13g2_antennanp pin A")
text = text[:cell.end()] + "      fanout_load : 0;\n" + text[cell.end():]
open(target, "w").write(text)
