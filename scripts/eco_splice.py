#!/usr/bin/env python3
"""Put the routing of the changed nets into the layout that holds the rest."""
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.index(f"\nEND {name}", start.end())
    return start, end


def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def main():
    layout_path, routed_path, nets_path, output_path = sys.argv[1:5]
    layout = open(layout_path).read()
    routed = open(routed_path).read()
    changed = set()
    for path in nets_path.split(","):
        changed.update(open(path).read().split())

    start, end = section(routed, "NETS")
    routed_nets = entries(routed[start.end():end])
    missing = [name for name in changed if name not in routed_nets and name.replace("\\", "") not in routed_nets]
    if missing:
        sys.exit(f"eco splice: {len(missing)} changed nets not in {routed_path}, first {sorted(missing)[:3]}")

    # vias that the router made for the new wires
    via_start, via_end = section(routed, "VIAS")
    routed_vias = entries(routed[via_start.end():via_end])
    layout_via_start, layout_via_end = section(layout, "VIAS")
    layout_vias = entries(layout[layout_via_start.end():layout_via_end])
    added_vias = [text for name, text in routed_vias.items() if name not in layout_vias]
    if added_vias:
        body = layout[layout_via_start.end():layout_via_end].rstrip("\n") + "\n" + "\n".join(text.strip("\n") for text in added_vias)
        count = len(layout_vias) + len(added_vias)
        layout = layout[:layout_via_start.start()] + f"VIAS {count} ;\n" + body + layout[layout_via_end:]

    start, end = section(layout, "NETS")
    body = layout[start.end():end]
    replaced = 0

    def swap(match):
        nonlocal replaced
        name = match.group(1)
        if name in changed or name.replace("\\", "") in changed:
            replaced += 1
            return routed_nets[name]
        return match.group(0)

    body = re.sub(r"^\s*- (\S+)(.*?;)\s*$", swap, body, flags=re.M | re.S)
    if replaced != len(changed):
        sys.exit(f"eco splice: replaced {replaced} nets, {len(changed)} changed")
    open(output_path, "w").write(layout[:start.end()] + body + layout[end:])
    print(f"eco splice: {replaced} nets rerouted, {len(added_vias)} vias added")


main()
