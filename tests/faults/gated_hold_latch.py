import re

from damage import fail, layout_file, rewrite

path = layout_file("final.v")
text = path.read_text()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

latch = None
gates = {}
for match in instance.finditer(text):
    name = match[2].lstrip("\\")
    if match[1] == "sg13g2_dllrq_1" and latch is None and re.fullmatch(r"u_\w+\.u_input_hold\..*", name):
        latch = match
    elif match[1] == "sg13g2_slgcp_1":
        gates[name] = dict(pin.findall(match[3]))
if latch is None:
    fail(f"no input hold latch in {path}")

# the capture gate of the latch's own wrapper, whose clock stays low while no read is pending
wrapper = latch[2].lstrip("\\").split(".")[0]
gate = f"{wrapper}.u_capture_gate.u_cell"
if gate not in gates or not gates[gate].get("GCLK", "").strip():
    fail(f"no capture gate {gate} with an output in {path}")
gated = gates[gate]["GCLK"].strip()
old = dict(pin.findall(latch[3])).get("GATE_N", "").strip()
body = re.sub(r"\.GATE_N\([^()]*\)", f".GATE_N({gated})", latch[3], count=1)
if not old or body == latch[3]:
    fail(f"the gate of {latch[2]} could not be rewritten")
rewrite(path, [text[:latch.start(3)], body, text[latch.end(3):]])
print(f"GATE_N of {latch[2]} moved from {old} to {gated}, the output of {gate}")
