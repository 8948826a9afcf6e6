"""Cells that an ECO added, removed, resized or moved, from two DEF files; fails where an unchanged cell moved.

With --vt-twins it also fails on a cell added or removed, or resized to anything but its twin of another Vt."""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    found[name] = (master, status, int(x), int(y), orient)
    return found


def vt_base(master):
    return re.sub(r"_(R|L|SL)$", "", master)


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--vt-twins"]
    twins_only = len(arguments) < len(sys.argv) - 1
    before = components(arguments[0])
    after = components(arguments[1])
    filler = re.compile(r"^FILLER_|_fill_")
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0, "status": 0, "locked moved": 0, "not twins": 0}
    for name, old in before.items():
        if filler.search(name) or filler.search(old[0]):
            continue
        new = after.get(name)
        if new is None:
            counts["removed"] += 1
            print(f"removed {name} {old[0]}")
            continue
        if new[0] != old[0]:
            counts["resized"] += 1
            print(f"resized {name} {old[0]} {new[0]}")
            if vt_base(new[0]) != vt_base(old[0]):
                counts["not twins"] += 1
        elif new[2:] != old[2:]:
            counts["moved"] += 1
            print(f"moved {name} {old[2:]} {new[2:]}")
        if new[1] != old[1]:
            counts["status"] += 1
            print(f"status {name} {old[1]} {new[1]}")
        if old[1] in ("LOCKED", "FIXED") and new[1:] != old[1:]:
            counts["locked moved"] += 1
    for name, new in after.items():
        if name not in before and not (filler.search(name) or filler.search(new[0])):
            counts["added"] += 1
            print(f"added {name} {new[0]}")
    locked = sum(1 for value in before.values() if value[1] in ("LOCKED", "FIXED"))
    print(f"{len(before)} and {len(after)} cells; {locked} locked or fixed before; " +
          ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    failed = counts["locked moved"] or counts["moved"]
    # Vt recovery only swaps a cell for its twin of another Vt
    if twins_only:
        failed = failed or counts["added"] or counts["removed"] or counts["not twins"]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
