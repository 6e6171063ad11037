"""Puts the held nets of an ECO route back as plain nets.

Usage: eco_splice.py HELD_DEF ROUTED_DEF HELD_NETS OUT_DEF

The routed DEF is the scratch session's, with every cell that the ECO and
its antenna rounds placed and the new wires of the routed nets. Its special
nets that stand for held nets are dropped, and their entries, wires and all,
are taken from the DEF that the scratch session read.
"""

import re
import sys


def sections(lines):
    """Start and end line of every DEF section with entries."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        head = re.match(r"(SPECIALNETS|NETS|COMPONENTS|VIAS|PINS)\s+(\d+)\s*;", line)
        if head:
            start = (head.group(1), number)
        elif start and line.strip() == "END " + start[0]:
            found[start[0]] = (start[1], number)
            start = None
    return found


def entries(lines, first, last):
    """Entries of a section by name, each a list of lines."""
    result = {}
    order = []
    current = None
    for line in lines[first + 1 : last]:
        if current is None:
            head = re.match(r"\s*-\s+(\S+)", line)
            if not head:
                raise SystemExit(f"eco_splice: unparsed line in a section: {line.strip()[:80]}")
            current = head.group(1)
            result[current] = []
            order.append(current)
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"eco_splice: entry {current} has no end")
    return result, order


def main():
    held_def, routed_def, held_list, out_def = sys.argv[1:5]
    with open(held_def) as source:
        held_lines = source.read().splitlines(keepends=True)
    with open(routed_def) as source:
        routed_lines = source.read().splitlines(keepends=True)
    with open(held_list) as source:
        held = [name for name in source.read().split()]

    held_sections = sections(held_lines)
    routed_sections = sections(routed_lines)
    for name in ("NETS", "SPECIALNETS"):
        if name not in held_sections or name not in routed_sections:
            raise SystemExit(f"eco_splice: no {name} section")
    held_nets, _ = entries(held_lines, *held_sections["NETS"])
    special_nets, special_order = entries(routed_lines, *routed_sections["SPECIALNETS"])
    routed_nets, routed_order = entries(routed_lines, *routed_sections["NETS"])

    # The DEF writer puts a special net's pin connections and shapes under
    # SPECIALNETS and its cell connections under NETS.
    missing = [name for name in held if name not in held_nets or name not in special_nets or name not in routed_nets]
    if missing:
        raise SystemExit(f"eco_splice: {len(missing)} held nets not found in both DEFs, such as {missing[0]}")

    # A held net whose connections changed in the scratch session would
    # lose that change here.
    def connections(entry):
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(entry).split("+")[0]))

    for name in held:
        if connections(held_nets[name]) != connections(routed_nets[name]):
            raise SystemExit(f"eco_splice: held net {name} changed its connections in the scratch session")

    # Every other net that came in with wires must leave with them, or the
    # database gets an open net (217 in run r10's bank).
    def wired(entry):
        return any(re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", line) for line in entry)

    held_set = set(held)
    lost = [name for name in held_nets if name not in held_set and wired(held_nets[name])
            and (name not in routed_nets or not wired(routed_nets[name]))]
    if lost:
        raise SystemExit(f"eco_splice: {len(lost)} nets lost their wires in the scratch session, such as "
                         f"{' '.join(lost[:5])}")
    special_keep = [name for name in special_order if name not in held_set]
    nets_out = routed_order

    first, last = routed_sections["SPECIALNETS"]
    nets_first, nets_last = routed_sections["NETS"]
    if not first < last < nets_first < nets_last:
        raise SystemExit("eco_splice: SPECIALNETS does not come before NETS")
    out = routed_lines[:first]
    out.append(f"SPECIALNETS {len(special_keep)} ;\n")
    for name in special_keep:
        out.extend(special_nets[name])
    out.extend(routed_lines[last:nets_first])
    out.append(f"NETS {len(nets_out)} ;\n")
    for name in routed_order:
        out.extend(held_nets[name] if name in held_set else routed_nets[name])
    out.extend(routed_lines[nets_last:])
    with open(out_def, "w") as sink:
        sink.writelines(out)
    print(f"eco_splice: {len(routed_order) - len(held)} nets from the ECO route, {len(held)} held nets put back, "
          f"{len(special_keep)} special nets kept")


if __name__ == "__main__":
    main()
