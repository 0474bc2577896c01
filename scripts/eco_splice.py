#!/usr/bin/env python3
# ECO net splice
"""Writes the edited DEF with the wiring of the ECO's nets taken from the session that routed them alone."""

import argparse
import re
import sys


def fail(message):
    print(f"eco_splice: FAIL, {message}")
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    if start is None:
        fail(f"no {name} section")
    end = text.index(f"\nEND {name}", start.end())
    return start.start(), start.end(), end


# Split a DEF section into its entries, keyed by name without escapes
def entries(body):
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(?:.|\n)*?;\s*$", body, re.M):
        name = match.group(1).replace("\\", "")
        found[name] = match.group(0)
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    nets = [line.strip() for line in open(arguments.nets) if line.strip() and not line.startswith("#")]

    # Take each ECO net's routed entry, which must join the same pins as the edited one
    _, body_start, body_end = section(edited, "NETS")
    edited_nets, _ = entries(edited[body_start:body_end])
    _, routed_start, routed_end = section(routed, "NETS")
    routed_nets, routed_order = entries(routed[routed_start:routed_end])
    wired = sorted(name for name in routed_order if "+ ROUTED" in routed_nets[name])
    if wired != sorted(nets):
        fail(f"the routed session has regular wires on {len(wired)} nets, not on the {len(nets)} ECO nets")
    pins = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    replaced = edited[body_start:body_end]
    for name in nets:
        if name not in edited_nets:
            fail(f"the ECO net {name} is not in the edited DEF")
        old, new = edited_nets[name], routed_nets[name]
        head_old = old.split("+ ROUTED")[0]
        head_new = new.split("+ ROUTED")[0]
        if sorted(pins.findall(head_old)) != sorted(pins.findall(head_new)):
            fail(f"the routed net {name} joins other pins than the edited one")
        if "+ ROUTED" not in new:
            fail(f"the routed net {name} has no wires")
        if "+ ROUTED" in old:
            fail(f"the edited net {name} still has wires")
        if replaced.count(old) != 1:
            fail(f"the edited entry of {name} is not unique")
        replaced = replaced.replace(old, new)
    text = edited[:body_start] + replaced + edited[body_end:]

    # Add the vias that the router made for the ECO's nets
    vias_start, vias_body, vias_end = section(text, "VIAS")
    known, known_order = entries(text[vias_body:vias_end])
    r_start, r_body, r_end = section(routed, "VIAS")
    made, made_order = entries(routed[r_body:r_end])
    used = set()
    for name in nets:
        used.update(re.findall(r"\)\s+(\S+)", routed_nets[name].split("+ ROUTED", 1)[1]))
    added = [name for name in made_order if name in used and name not in known]
    for name in used & set(known):
        if name in made and made[name].split() != known[name].split():
            fail(f"the via {name} differs between the two DEFs")
    if added:
        count = len(known_order) + len(added)
        text = (text[:vias_start] + f"VIAS {count} ;" + text[vias_body:vias_end].rstrip("\n") + "\n" +
                "\n".join(made[name] for name in added) + text[vias_end:])
    with open(arguments.out, "w") as output:
        output.write(text)
    print(f"eco_splice: {len(nets)} ECO nets spliced from {arguments.routed}, {len(added)} vias added")


if __name__ == "__main__":
    main()
