import re
import sys

# the wires of the net on u_wbuf_0's rd_out[5] taken away, its connections kept
source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
pattern = re.compile(r"(\n    - \S+ [^\n]*\( u_wbuf_0\.u_macro rd_out\[5\] \)[^\n]*?)(\n      \+ ROUTED .*?;)", re.S)
changed, count = pattern.subn(lambda match: match.group(1) + " ;", text, count=1)
if count != 1:
    sys.exit("no routed net on u_wbuf_0.u_macro rd_out[5]")
with open(target, "w") as stream:
    stream.write(changed)
