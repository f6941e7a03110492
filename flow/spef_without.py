"""A SPEF without the nets that a list names: spef_without.py SPEF NET_LIST OUT

The abort ECO reads the base's extracted SPEF, in which a start net whose pins the ECO changed
would keep the base's wires. Those nets are left out here, so that they take placement estimates.
Names are compared without their escapes. A listed net that the SPEF lacks, such as one that had
no wires in the base, is counted and takes estimates anyway.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(spef_path, list_path, out_path):
    wanted = {plain(line.strip()) for line in open(list_path) if line.strip()}
    names = {}
    skipped = set()
    skipping = False
    section = None
    with open(spef_path) as spef, open(out_path, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                else:
                    section = None
            if line.startswith("*D_NET "):
                key = line.split()[1]
                name = names.get(key, plain(key))
                skipping = name in wanted
                if skipping:
                    skipped.add(name)
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = wanted - skipped
    print(f"spef_without.py: {len(skipped)} nets left out, {len(missing)} listed nets not in the SPEF")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
