#!/usr/bin/env python3
"""What a change of all layers did to a routed layout, against its start.

usage: eco_change_report.py START.def FINAL.def CHANGE_DIR

Counts the cells added, removed, resized and moved (fill aside) and the
nets rerouted, and reads the change's chain and leaf records from
CHANGE_DIR. Fails if a start cell was removed, resized or moved, or if the
chains' lengths spread further than at the start.
"""
import re
import sys

FILL = re.compile(r"^sky130_fd_sc_hd__(decap|fill)_")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def components(text):
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        found[name] = (master, place.groups() if place else None)
    return found


def nets(text):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        body = match.group(2)
        routing = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
        found[match.group(1)] = routing
    return found


def main():
    start_path, final_path, change_dir = sys.argv[1:4]
    start_text = open(start_path).read()
    final_text = open(final_path).read()
    start = {name: entry for name, entry in components(start_text).items() if not FILL.match(entry[0])}
    final = {name: entry for name, entry in components(final_text).items() if not FILL.match(entry[0])}

    removed = sorted(name for name in start if name not in final)
    added = sorted(name for name in final if name not in start)
    resized = sorted(name for name in start if name in final and final[name][0] != start[name][0])
    moved = sorted(name for name in start if name in final and final[name][1] != start[name][1])
    added_flops = [name for name in added if "__sdf" in final[name][0]]

    start_nets = nets(start_text)
    final_nets = nets(final_text)
    rerouted = [name for name in start_nets if name in final_nets and final_nets[name] != start_nets[name]]
    new_nets = [name for name in final_nets if name not in start_nets]

    print(f"cells added      {len(added)} ({len(added_flops)} flops)")
    print(f"cells removed    {len(removed)}")
    print(f"cells resized    {len(resized)}")
    print(f"cells moved      {len(moved)}")
    print(f"nets rerouted    {len(rerouted)} of the start's {len(start_nets)}, and {len(new_nets)} new nets")

    chains = [line.split() for line in open(f"{change_dir}/eco_chains.txt").read().splitlines() if line.strip()]
    before = [int(row[1]) for row in chains]
    after = [int(row[2]) for row in chains]
    print(f"scan chains      {len(chains)} clk_core chains from {min(before)}-{max(before)} to {min(after)}-{max(after)} flops")
    for row in sorted(chains, key=lambda row: int(row[0])):
        print(f"  chain {row[0]:>2}: {row[1]} -> {row[2]} (+{row[3]})")
    leaves = [line.split() for line in open(f"{change_dir}/eco_leaves.txt").read().splitlines() if line.strip()]
    # the third column names the copied leaf, with /trunk for a buffer of
    # its own on a trunk beside that leaf and /parent for a copy on a copy
    # of the leaf's driver
    copies = [row for row in leaves if "/" not in row[2]]
    parents = [row for row in leaves if row[2].endswith("/parent")]
    trunks = [row for row in leaves if row[2].endswith("/trunk")]
    print(f"clock leaves     {len(leaves)} new leaf buffers take {sum(int(row[3]) for row in leaves)} flops "
          f"(at most {max(int(row[3]) for row in leaves)} each): {len(copies) + len(parents)} copies of "
          f"{len(set(row[2].split('/')[0] for row in copies + parents))} leaf buffers ({len(parents)} of them on "
          f"copies of their leaves' drivers) and {len(trunks)} among their flops on "
          f"trunks beside {len(set(row[2].split('/')[0] for row in trunks))} leaf buffers")

    failures = []
    if removed:
        failures.append(f"{len(removed)} start cells removed, first {removed[0]}")
    if resized:
        failures.append(f"{len(resized)} start cells resized, first {resized[0]}")
    if moved:
        failures.append(f"{len(moved)} start cells moved, first {moved[0]}")
    if max(after) - min(after) > max(before) - min(before):
        failures.append(f"chain lengths spread by {max(after) - min(after)}, the start by {max(before) - min(before)}")
    for failure in failures:
        print(f"FAIL eco change: {failure}")
    if failures:
        sys.exit(1)
    print("eco change: PASS")


if __name__ == "__main__":
    main()
