#!/usr/bin/env python3
"""Copy a SPEF with some nets renamed in its name map.

A net that shares its name with a cell is renamed in the database before
the SPEF is read, since the reader takes NAME:NODE for a cell's pin. The
name map then holds the old name twice, once for the cell and once for the
net; only the entry that a *D_NET refers to is renamed.

usage: spef_rename_nets.py IN OUT OLD=NEW...
"""

import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    renames = {}
    for pair in sys.argv[3:]:
        old, sep, new = pair.partition("=")
        if not sep or not old or not new:
            sys.exit(f"spef_rename_nets.py: bad pair {pair!r}")
        renames[old] = new

    # Indices that name nets
    nets = set()
    with open(source) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                nets.add(line.split()[1])

    done = set()
    with open(source) as handle, open(target, "w") as out:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    index, name = fields
                    if name in renames and index in nets:
                        line = f"{index} {renames[name]}\n"
                        done.add(name)
                else:
                    in_map = False
            out.write(line)
    missing = sorted(set(renames) - done)
    if missing:
        sys.exit(f"spef_rename_nets.py: no net entry for {', '.join(missing)}")
    print(f"spef_rename_nets.py: {len(done)} nets renamed in {target}")


if __name__ == "__main__":
    main()
