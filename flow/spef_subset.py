#!/usr/bin/env python3
"""Funchal-SDE: copy an extraction (SPEF) without the nets named in a list.

The clean-up stage lays the extraction of its routed database over every net
whose pins its repairs left as they were (a resized driver keeps its wire), so
that the next repair round sees those nets' routed wires again instead of the
placement estimates that the resizer put on every net it touched. Nets whose
pins changed keep their estimates; their old wires are no longer theirs.

usage: spef_subset.py SOURCE NAMES OUTPUT
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    source, names_file, output = sys.argv[1:]
    with open(names_file) as handle:
        drop = {line.strip().replace("\\", "") for line in handle if line.strip()}

    name_map = {}
    map_entry = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
    kept = dropped = 0
    seen_net = False
    skipping = False
    with open(source) as fin, open(output, "w") as fout:
        for line in fin:
            if line.startswith("*D_NET"):
                seen_net = True
                fields = line.split()
                if len(fields) < 3:
                    print(f"spef_subset: unparsed line: {line.strip()}")
                    return 1
                token = fields[1]
                name = name_map.get(token[1:], token) if token.startswith("*") else token
                skipping = name.replace("\\", "") in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif not seen_net:
                match = map_entry.match(line)
                if match:
                    name_map[match.group(1)] = match.group(2)
            if not skipping:
                fout.write(line)
            elif line.startswith("*END"):
                skipping = False
    if skipping:
        print(f"spef_subset: {source} ends inside a net")
        return 1
    if kept == 0:
        print(f"spef_subset: no net of {source} kept")
        return 1
    print(f"spef_subset: {output}: {kept} nets kept, {dropped} left out of {len(drop)} named")
    return 0


if __name__ == "__main__":
    sys.exit(main())
