#!/usr/bin/env python3
# Wiring splice of an ECO route (the B0 slice, the top's respace stage)

import argparse
import re
import sys

# The level that the messages name
LEVEL = "slice"


def fail(message):
    print(f"{LEVEL}: FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as stream:
            return stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(lines, name):
    """Return the first and last line index of a DEF section, or None."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            return start, index
    return None


def entries(lines, bounds):
    """Split a section body into its '- name ...' entries, in order."""
    found = {}
    order = []
    if bounds is None:
        return found, order
    current = None
    for line in lines[bounds[0] + 1:bounds[1]]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            if current in found:
                fail(f"entry {current} appears twice")
            found[current] = []
            order.append(current)
        if current is None:
            fail(f"line outside an entry: {line}")
        found[current].append(line)
    return found, order


def connections(entry):
    """The pins of a net entry, up to its first option."""
    text = " ".join(entry)
    return re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])


def replace_section(lines, name, found, order):
    bounds = section(lines, name)
    body = [line for key in order for line in found[key]]
    header = f"{name} {len(order)} ;"
    return lines[:bounds[0]] + [header] + body + lines[bounds[1]:]


def main():
    parser = argparse.ArgumentParser(description="Splice the nets of a routing session into the DEF that it started from")
    parser.add_argument("--eco", required=True, help="DEF that the routing session read, changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="list of changed nets")
    parser.add_argument("--a0", required=True, help="DEF before the change (A0), to check that nothing else moved")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", default="slice", help="level named in the messages")
    args = parser.parse_args()
    global LEVEL
    LEVEL = args.level

    eco = read_def(args.eco)
    routed = read_def(args.routed)
    a0 = read_def(args.a0)
    try:
        changed = set(open(args.changed).read().split())
    except OSError as error:
        fail(f"cannot read {args.changed}: {error}")
    if not changed:
        fail(f"{args.changed} lists no nets")

    # Check that every section that the ECO must keep matches A0
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
        eco_bounds = section(eco, name)
        a0_bounds = section(a0, name)
        if (eco_bounds is None) != (a0_bounds is None):
            fail(f"section {name} is in only one of the base and the ECO")
        if eco_bounds is None:
            continue
        if eco[eco_bounds[0]:eco_bounds[1] + 1] != a0[a0_bounds[0]:a0_bounds[1] + 1]:
            fail(f"section {name} differs from the base")
        print(f"{LEVEL}: {name} equal to the base, {eco[eco_bounds[0]].split()[1]} entries")

    # Take the routed vias that the ECO lacks
    eco_vias, via_order = entries(eco, section(eco, "VIAS"))
    routed_vias, routed_via_order = entries(routed, section(routed, "VIAS"))
    added = 0
    for name in routed_via_order:
        if name not in eco_vias:
            eco_vias[name] = routed_vias[name]
            via_order.append(name)
            added += 1
        elif eco_vias[name] != routed_vias[name]:
            fail(f"via {name} differs between the two sessions")
    print(f"{LEVEL}: {len(via_order)} vias, {added} added by the ECO route")

    # Splice the changed nets and check the held ones against A0
    eco_nets, net_order = entries(eco, section(eco, "NETS"))
    routed_nets, _ = entries(routed, section(routed, "NETS"))
    a0_nets, _ = entries(a0, section(a0, "NETS"))
    for name in changed:
        if name not in eco_nets:
            fail(f"changed net {name} is not in the ECO DEF")
        if name not in routed_nets:
            fail(f"changed net {name} is not in the routed DEF")
        if connections(routed_nets[name]) != connections(eco_nets[name]):
            fail(f"net {name} has other pins in the routed DEF")
        eco_nets[name] = routed_nets[name]
    # Held nets sit in the routed DEF's NETS for their pins, with their wires
    # under SPECIALNETS
    wired = sorted(name for name in set(routed_nets) - changed
                   if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", " ".join(routed_nets[name])))
    if wired:
        fail(f"the routed DEF holds regular wires of {len(wired)} nets that are not changed, first {wired[0]}")
    held = [name for name in net_order if name not in changed]
    moved = [name for name in held if eco_nets[name] != a0_nets.get(name)]
    if moved:
        fail(f"{len(moved)} held nets differ from the base, first {moved[0]}")
    gone = sorted(set(a0_nets) - set(eco_nets))
    if gone:
        fail(f"{len(gone)} nets of the base are missing, first {gone[0]}")
    print(f"{LEVEL}: {len(held)} nets held equal to the base, {len(changed)} changed nets spliced")

    out = replace_section(eco, "VIAS", eco_vias, via_order)
    out = replace_section(out, "NETS", eco_nets, net_order)
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"{LEVEL}: wrote {args.out}")


if __name__ == "__main__":
    main()
