# ============================================================================
# wire_fault.py : routed DEF with one untouched net's segment shifted
# ============================================================================
# Usage: wire_fault.py BEFORE.def AFTER.def FAULTY.def
#
# Copies AFTER.def and moves one straight segment of the first net that is
# the same in both files by 36 nm, one track of M2 and M3, across its
# direction. The net's name is printed as "shifted: NAME".

import re
import sys

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M\d+ )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$")


def net_entries(path):
    """Text of each entry of the NETS section."""
    entries = {}
    inside = False
    lines = []
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            lines.append(line)
            if line.rstrip().endswith(";"):
                entries[lines[0].split()[1]] = "".join(lines)
                lines = []
    return entries


def shifted(line):
    """The segment one track across its direction, or None."""
    match = SEGMENT.match(line)
    if not match:
        return None
    head, x, y, next_x, next_y, tail = match.groups()
    if next_y == "*":
        return f"{head}( {x} {int(y) + 36} ) ( {next_x} * ){tail}\n"
    if next_x == "*":
        return f"{head}( {int(x) + 36} {y} ) ( * {next_y} ){tail}\n"
    return None


def main():
    before_file, after_file, faulty_file = sys.argv[1:4]
    before = net_entries(before_file)
    target = None
    for name, text in net_entries(after_file).items():
        if before.get(name) == text and any(shifted(line) for line in text.splitlines(True)):
            target = name
            break
    if target is None:
        print("wire_fault: no untouched routed net found")
        return 1

    in_nets = False
    inside = False
    done = False
    with open(after_file) as source, open(faulty_file, "w") as faulty:
        for line in source:
            in_nets = in_nets or line.startswith("NETS ")
            if in_nets and not done and line.split()[:2] == ["-", target]:
                inside = True
            if inside and not done and shifted(line):
                line = shifted(line)
                done = True
            faulty.write(line)
    print(f"shifted: {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
