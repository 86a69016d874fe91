# ============================================================================
# compare_wires.py : untouched nets' routed wires before and after an ECO
# ============================================================================
# Usage: compare_wires.py BEFORE.def AFTER.def
#
# A net is touched when it is new or gone, when its pins changed, or when
# one of its cells is new or gone, or has another place or a master other
# than its threshold-voltage twin: the ECO reroutes exactly those. Every
# other net, supplies included, must keep each routed statement. Fails
# listing the nets that moved.

import re
import sys

STATEMENT = re.compile(r"\s+NEW\s+")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER) ")
TWIN = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def sections(path):
    """COMPONENTS, NETS and SPECIALNETS of a DEF as statements ending in ';'."""
    found = {}
    name = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    name = words[0]
                    found[name] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[name].append(" ".join(statement))
                statement = []
    return found


def cells(statements):
    """Master, with twins alike, and place of each component."""
    table = {}
    for text in statements:
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", text)
        table[words[1]] = (TWIN.sub("", words[2]), place.groups()[1:] if place else None)
    return table


def nets(statements):
    """Pins and the sorted routed statements of each net."""
    table = {}
    for text in statements:
        name = text.split()[1]
        wiring = WIRING.search(text)
        head = text[:wiring.start()] if wiring else text
        pins = frozenset(PIN.findall(head.split(" + ")[0]))
        routes = STATEMENT.split(text[wiring.start():].rstrip(" ;")) if wiring else []
        table[name] = (pins, sorted(" ".join(route.split()) for route in routes))
    return table


def main():
    before_file, after_file = sys.argv[1], sys.argv[2]
    before, after = sections(before_file), sections(after_file)

    cells_before, cells_after = cells(before["COMPONENTS"]), cells(after["COMPONENTS"])
    changed_cells = {name for name in cells_before.keys() | cells_after.keys()
                     if cells_before.get(name) != cells_after.get(name)}

    nets_before = nets(before["NETS"]) | nets(before.get("SPECIALNETS", []))
    nets_after = nets(after["NETS"]) | nets(after.get("SPECIALNETS", []))
    supplies = {text.split()[1] for text in before.get("SPECIALNETS", [])}

    touched = set(nets_before.keys() ^ nets_after.keys())
    moved = []
    compared = 0
    for name in sorted(nets_before.keys() & nets_after.keys()):
        pins_before, routes_before = nets_before[name]
        pins_after, routes_after = nets_after[name]
        if name not in supplies and (pins_before != pins_after or
                                     any(cell in changed_cells for cell, _ in pins_before | pins_after)):
            touched.add(name)
            continue
        compared += 1
        if routes_before != routes_after:
            lost = sorted(set(routes_before) - set(routes_after))
            gained = sorted(set(routes_after) - set(routes_before))
            moved.append((name, lost, gained))

    for name, lost, gained in moved:
        print(f"MOVED: {name}: {len(lost)} statements gone, {len(gained)} new")
        for text in lost[:3]:
            print(f"  - {text}")
        for text in gained[:3]:
            print(f"  + {text}")
    print(f"compare_wires: {compared} nets compared, {len(touched)} touched by the ECO, "
          f"{len(changed_cells)} cells new, removed or changed, {len(moved)} moved")
    if moved:
        print(f"FAIL: {len(moved)} untouched nets moved")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
