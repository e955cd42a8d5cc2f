# Release 1.4 is placed and routed anew inside release 1.3's outline. The chip is wired to the
# block as release 1.3 has it, so the ports, their pin shapes, their order along each edge and
# the outline stay. Cells, clock tree and wires are new.
[frozen]
start = "build/start/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out anew inside release 1.3's outline, and the chip keeps its wiring to the block's ports, pins and pin order"
