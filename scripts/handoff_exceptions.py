#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

# Every constant set by set_case_analysis removes the paths through its pin,
# so each one is listed with the exceptions proper.
EXCEPTIONS = {
    "set_multicycle_path",
    "set_false_path",
    "set_max_delay",
    "set_min_delay",
    "set_clock_groups",
    "set_case_analysis",
    "set_disable_timing",
}


def commands(path):
    """(line number, text) of every command line, continuations joined."""
    with open(path) as source:
        lines = source.read().split("\n")
    found = []
    number = 0
    while number < len(lines):
        first = number
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number].strip()
        found.append((first + 1, text.strip()))
        number += 1
    return found


def is_heading(comment):
    return any(letter.isalpha() for letter in comment) and comment == comment.upper()


def reason(lines, index):
    """The comment nearest above lines[index] in its paragraph, headings left out."""
    comment = []
    index -= 1
    while index >= 0 and lines[index][1] and not lines[index][1].startswith("#"):
        index -= 1
    while index >= 0 and lines[index][1].startswith("#"):
        text = lines[index][1].lstrip("#").strip()
        if not is_heading(text):
            comment.insert(0, text)
        index -= 1
    return " ".join(comment)


def scan(path, sources, entries, faults, variables):
    sources.append(path)
    lines = commands(path)
    for index, (number, text) in enumerate(lines):
        words = text.split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "set" and len(words) > 2:
            variables[words[1]] = text.split(None, 2)[2]
        elif words[0] == "source":
            target = words[-1]
            if "$" in target or "[" in target or not os.path.isfile(target):
                faults.append(f"{where}: cannot follow 'source {target}'")
            else:
                scan(target, sources, entries, faults, variables)
        elif words[0] in EXCEPTIONS:
            why = reason(lines, index)
            used = [f"${name} is {variables[name]}" for name in re.findall(r"\$(\w+)", text) if name in variables]
            if why:
                entries.append((where, text, why, used))
            else:
                faults.append(f"{where}: {words[0]} has no reason comment above it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("output")
    arguments = parser.parse_args()

    sources, entries, faults = [], [], []
    scan(arguments.sdc, sources, entries, faults, {})
    if faults:
        for fault in faults:
            print(f"handoff_exceptions: {fault}", file=sys.stderr)
        sys.exit(1)

    lines = [
        f"Timing exceptions of {arguments.sdc}",
        "",
        textwrap.fill(
            "The hand-off SDC of this mode holds these commands as write_sdc "
            "gives them, with every name resolved, commands of equal value "
            "merged and no comment. Each one is listed here as the source "
            "writes it, under the reason written above it there. Every "
            "set_case_analysis is listed, as a constant removes the paths "
            "through its pin.", 76, break_on_hyphens=False),
        "",
        "Files read: " + ", ".join(sources),
    ]

    # Commands that share one comment are listed under it once.
    previous = None
    for where, text, why, used in entries:
        if why != previous:
            lines += ["", textwrap.fill(why, 76, break_on_hyphens=False)]
            previous = why
        lines += [f"    {where}", f"        {text}"] + [f"        where {value}" for value in used]
    if not entries:
        lines += ["", "No exception is set in this mode."]

    with open(arguments.output, "w") as notes:
        notes.write("\n".join(lines) + "\n")


main()
