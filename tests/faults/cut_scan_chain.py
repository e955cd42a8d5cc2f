import re

from damage import fail, layout_file, rewrite

path = layout_file("final.v")
text = path.read_text()
flop = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

flops = []
outputs = set()
for match in flop.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match[3])}
    flops.append((match, pins))
    outputs.add(pins.get("Q"))

# the first flop in the file whose scan input comes straight from another flop
for match, pins in flops:
    if pins.get("SCD") in outputs:
        break
else:
    fail(f"no scan flop of {path} takes its scan input from another flop")

body = match[3].replace(f".SCD({pins['SCD']}", ".SCD(1'b0", 1)
if body == match[3]:
    fail(f"the scan input of {match[2]} could not be rewritten")
rewrite(path, [text[:match.start(3)], body, text[match.end(3):]])
print(f"scan input of {match[2]} ({match[1]}) cut from {pins['SCD']} and tied low")
