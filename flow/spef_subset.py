#!/usr/bin/env python3
"""Funchal-SDE: copy an extraction (SPEF) without the nets named in a list.

The clean-up stage lays the extraction of its routed database over every net
whose pins its repairs left as they were (a resized driver keeps its wire), so
that the next repair round sees those nets' routed wires again instead of the
placement estimates that the resizer put on every net it touched. Nets whose
pins changed keep their estimates; their old wires are no longer theirs.

A changed net that must be routed round an SRAM is given a wire of its detour
length instead: DETOURS lists such nets (name, length in um, driver pin, load
pins), and each becomes a net of two nodes joined by the wire's resistance,
with half the wire's capacitance at each, at the given values per um.

usage: spef_subset.py SOURCE NAMES OUTPUT [DETOURS OHM_PER_UM PF_PER_UM]
"""
import re
import sys


UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def spef_name(name, name_map):
    """The source's token for a database name, or the name escaped as the source escapes"""
    plain = name.replace("\\", "")
    if plain in name_map:
        return "*" + name_map[plain]
    return re.sub(r"([.\[\]/])", r"\\\1", plain)


def pin_name(pin, name_map):
    instance, _, terminal = pin.rpartition(":")
    return f"{spef_name(instance, name_map)}:{terminal}"


def detour_net(fields, name_map, c_unit, r_unit, ohm_per_um, pf_per_um):
    name, length, driver, loads = fields[0], float(fields[1]), fields[2], fields[3:]
    net = spef_name(name, name_map)
    cap = length * pf_per_um / c_unit
    res = length * ohm_per_um / r_unit
    lines = [f"*D_NET {net} {cap:.6g}", "*CONN", f"*I {pin_name(driver, name_map)} O"]
    lines += [f"*I {pin_name(load, name_map)} I" for load in loads]
    lines += ["*CAP", f"1 {net}:1 {cap / 2:.6g}", f"2 {net}:2 {cap / 2:.6g}", "*RES",
              f"1 {pin_name(driver, name_map)} {net}:1 {1.0 / r_unit:.6g}",
              f"2 {net}:1 {net}:2 {res:.6g}"]
    lines += [f"{index + 3} {net}:2 {pin_name(load, name_map)} {1.0 / r_unit:.6g}"
              for index, load in enumerate(loads)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def main():
    if len(sys.argv) not in (4, 7):
        print(__doc__.strip().splitlines()[-1])
        return 2
    source, names_file, output = sys.argv[1:4]
    with open(names_file) as handle:
        drop = {line.strip().replace("\\", "") for line in handle if line.strip()}

    name_map = {}
    plain_map = {}
    units = {}
    map_entry = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
    unit_entry = re.compile(r"^\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)\s*$")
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
                    plain_map[match.group(2).replace("\\", "")] = match.group(1)
                match = unit_entry.match(line)
                if match:
                    if match.group(3).upper() not in UNITS:
                        print(f"spef_subset: unparsed line: {line.strip()}")
                        return 1
                    units[match.group(1)] = float(match.group(2)) * UNITS[match.group(3).upper()]
            if not skipping:
                fout.write(line)
            elif line.startswith("*END"):
                skipping = False
        detours = 0
        if len(sys.argv) == 7:
            if set(units) != {"C_UNIT", "R_UNIT"}:
                print(f"spef_subset: {source} gives no C_UNIT or R_UNIT")
                return 1
            with open(sys.argv[4]) as handle:
                for line in handle:
                    fields = line.split()
                    if not fields:
                        continue
                    if len(fields) < 4:
                        print(f"spef_subset: unparsed detour line: {line.strip()}")
                        return 1
                    fout.write("\n" + detour_net(fields, plain_map, units["C_UNIT"], units["R_UNIT"],
                                                 float(sys.argv[5]), float(sys.argv[6])))
                    detours += 1
    if skipping:
        print(f"spef_subset: {source} ends inside a net")
        return 1
    if kept == 0:
        print(f"spef_subset: no net of {source} kept")
        return 1
    print(f"spef_subset: {output}: {kept} nets kept, {dropped} left out of {len(drop)} named, "
          f"{detours} laid round an SRAM")
    return 0


if __name__ == "__main__":
    sys.exit(main())
