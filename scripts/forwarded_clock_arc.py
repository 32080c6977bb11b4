#!/usr/bin/env python3
"""Give a forwarded clock output of a timing view one combinational arc.

OpenSTA's write_timing_model writes the path from a clock input to an output
as clock-to-output arcs, one for each clock edge (rising_edge, falling_edge).
The lane's tx_clk is core_clk through a clock gate whose enable is tied high,
so it is a clock path, and the top's generated clock on it can take its
latency only through a combinational arc. This script rewrites the named
output pin of the view in place: the rise of the rising_edge arc and the fall
of the falling_edge arc become one positive unate combinational arc. Each
other table of the two arcs (a rise after the falling edge, a fall after the
rising edge) is the clock period away from any real edge and is dropped.

Usage: forwarded_clock_arc.py LIB PIN...
"""
import re
import sys


def fail(message):
    raise SystemExit(f"forwarded_clock_arc: {message}")


def block_end(text, start):
    """Index just past the brace that closes the block opening at start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def tables(arc_text):
    """The arc's tables by name: cell_rise, rise_transition and so on."""
    found = {}
    for match in re.finditer(r"(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", arc_text):
        end = block_end(arc_text, match.start())
        found[match.group(1)] = arc_text[match.start():end]
    return found


def rewrite(text, path, pin):
    """The library text with the pin's two edge arcs joined into one."""
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        fail(f"no pin {pin} in {path}")
    pin_start, pin_end = match.start(), block_end(text, match.start())
    pin_text = text[pin_start:pin_end]

    arcs = {}
    for timing in re.finditer(r"timing\(\)\s*\{", pin_text):
        end = block_end(pin_text, timing.start())
        arc = pin_text[timing.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        if not kind or not related:
            fail(f"an arc of {pin} has no timing_type or related_pin")
        if kind.group(1) in arcs:
            fail(f"{pin} has two {kind.group(1)} arcs")
        arcs[kind.group(1)] = (timing.start(), end, related.group(1), tables(arc))
    if set(arcs) != {"rising_edge", "falling_edge"}:
        fail(f"{pin} has arcs {sorted(arcs)}, not one rising_edge and one falling_edge")
    rising, falling = arcs["rising_edge"], arcs["falling_edge"]
    if rising[2] != falling[2]:
        fail(f"{pin}'s arcs start from {rising[2]} and {falling[2]}")
    for arc, names in ((rising, ("cell_rise", "rise_transition")), (falling, ("cell_fall", "fall_transition"))):
        for name in names:
            if name not in arc[3]:
                fail(f"{pin}'s arc has no {name}")

    indent = "      "
    body = "\n".join(indent + "  " + table for table in (
        rising[3]["cell_rise"], rising[3]["rise_transition"],
        falling[3]["cell_fall"], falling[3]["fall_transition"]))
    arc = (f'timing() {{\n{indent}  related_pin : "{rising[2]}";\n'
           f"{indent}  timing_type : combinational;\n{indent}  timing_sense : positive_unate;\n"
           f"{body}\n{indent}}}")
    first, last = sorted((rising[:2], falling[:2]))
    new_pin = pin_text[:first[0]] + arc + pin_text[first[1]:last[0]].rstrip() + pin_text[last[1]:]
    return text[:pin_start] + new_pin + text[pin_end:]


def main():
    if len(sys.argv) < 3:
        fail("usage: forwarded_clock_arc.py LIB PIN...")
    path, pins = sys.argv[1], sys.argv[2:]
    text = open(path).read()
    for pin in pins:
        text = rewrite(text, path, pin)
    comment = re.compile(r'comment\s*:\s*"";')
    if not comment.search(text):
        fail(f"{path} has no empty comment attribute")
    each = " each" if len(pins) > 1 else ""
    text = comment.sub(f'comment : "{" ".join(pins)} rewritten as one combinational arc{each} by scripts/forwarded_clock_arc.py";', text, count=1)
    open(path, "w").write(text)


main()
