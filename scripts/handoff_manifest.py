#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import textwrap

KINDS = [
    (".odb", "OpenROAD database, the final one"),
    (".gds", "layout, the final GDS"),
    (".lef", "abstract, write_abstract_lef -bloat_occupied_layers"),
    (".v", "netlist, the final Verilog"),
    ("_SS.lib", "timing view at SS"),
    ("_TT.lib", "timing view at TT"),
    ("_FF.lib", "timing view at FF"),
    ("_SS.spef", "parasitics for SS"),
    ("_TT.spef", "parasitics for TT"),
    ("_FF.spef", "parasitics for FF"),
    ("_func.sdc", "constraints, functional mode"),
    ("_shift.sdc", "constraints, scan shift mode"),
    ("_func_exceptions.txt", "timing exceptions and their reasons, functional mode"),
    ("_shift_exceptions.txt", "timing exceptions and their reasons, scan shift mode"),
]

NOTES = """\
The kit's extraction rules hold one RC corner, so the three SPEF files are
the same extraction of the final layout, written under each corner's name.

Each timing view is written in a session that loads its corner alone, from
the functional constraints with set_driving_cell left out. The forwarded
clock outputs ({clocks}) carry one positive unate combinational arc from
core_clk each, so that a generated clock defined on one of them takes its
latency from core_clk.

The SDC files are written by write_sdc after the level's own constraints are
read on the routed layout with propagated clocks. They source no other file.
A port delay given against a clock's mean arrival refers to the register
whose clock arrival is nearest that mean (-reference_pin).

write_sdc drops every comment, so each mode's exceptions file lists the
exceptions and case analyses of the source constraints with the reason
written above each one there. It is generated from the source at every
hand-off.
"""

BLOCK_NOTE = """
Every {block} instance is timed by the {block} timing view of this hand-off
at the same corner.
"""


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        fail("git cannot read the tree: " + head.stderr + status.stderr)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("level")
    parser.add_argument("--run", required=True)
    parser.add_argument("--forwarded-clocks", required=True)
    parser.add_argument("--block")
    parser.add_argument("--eco")
    parser.add_argument("--spare-list", metavar="GENERATOR")
    arguments = parser.parse_args()

    kinds = list(KINDS)
    if arguments.spare_list is not None:
        if not arguments.spare_list.strip():
            fail("--spare-list names no generator")
        kinds.append(("_spares.csv", f"spare cells, written by {arguments.spare_list}"))
    if arguments.eco:
        kinds.append(("_eco_wiring.txt", "the ECO's wiring file"))
        kinds.append(("_eco_nets.txt", "nets and layers that the ECO rewired, written by scripts/rerouted_nets.tcl"))

    rows = []
    for suffix, kind in kinds:
        name = arguments.level + suffix
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        rows.append((name, os.path.getsize(path), kind))

    expected = {name for name, _, _ in rows} | {"manifest.txt"}
    others = sorted(set(os.listdir(arguments.folder)) - expected)
    if others:
        fail(f"{arguments.folder} holds files that are not views: {' '.join(others)}")

    width = max(len(name) for name, _, _ in rows)
    lines = [
        f"Hand-off views of {arguments.level}",
        "",
        f"commit  {commit()}",
        f"run     {arguments.run}",
    ]
    if arguments.eco:
        lines.append(f"eco     {arguments.eco}")
    lines += [
        "",
        f"{'file':<{width}}  {'bytes':>11}  view",
    ]
    lines += [f"{name:<{width}}  {size:>11}  {kind}" for name, size, kind in rows]
    notes = NOTES.format(clocks=arguments.forwarded_clocks)
    if arguments.block:
        notes += BLOCK_NOTE.format(block=arguments.block)
    lines += [""] + [textwrap.fill(" ".join(paragraph.split()), 76, break_on_hyphens=False) + "\n" for paragraph in notes.split("\n\n")]
    with open(os.path.join(arguments.folder, "manifest.txt"), "w") as manifest:
        manifest.write("\n".join(lines))


main()
