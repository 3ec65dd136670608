#!/usr/bin/env python3
"""Metal-only change against its base: only the changed nets may differ."""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    parts = {}
    for name in ("DIEAREA", "ROWS", "PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
        if name == "DIEAREA":
            parts[name] = re.search(r"^DIEAREA .*$", text, re.M).group(0)
        elif name == "ROWS":
            parts[name] = "\n".join(re.findall(r"^ROW .*$", text, re.M))
        else:
            start = re.search(rf"^{name} \d+ ;\n", text, re.M)
            end = text.index(f"\nEND {name}", start.end())
            parts[name] = text[start.end():end]
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", parts["NETS"], re.M | re.S):
        body = match.group(2)
        split = body.find("+ ROUTED")
        connections = body if split < 0 else body[:split]
        wiring = "" if split < 0 else " ".join(body[split:].split())
        nets[match.group(1).replace("\\", "")] = (" ".join(connections.split()), wiring)
    return parts, nets, units


def wire_length(wiring, units):
    total = 0
    for segment in re.split(r"\bNEW\b|\+ ROUTED", wiring):
        previous = None
        for x, y in POINT.findall(segment):
            if previous:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                total += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return total / units


def main():
    base_path, changed_path, nets_path, released_path, drc_path = sys.argv[1:6]
    base, base_nets, units = read_def(base_path)
    changed, changed_nets, _ = read_def(changed_path)
    edited = {name.replace("\\", "") for name in open(nets_path).read().split()}
    released = {name.replace("\\", "") for name in open(released_path).read().split()}
    expected = edited | released
    failures = []

    for part in ("DIEAREA", "ROWS", "PINS", "COMPONENTS", "SPECIALNETS"):
        same = base[part] == changed[part]
        print(f"{part.lower()}: {'unchanged' if same else 'CHANGED'}")
        if not same:
            failures.append(part.lower())

    rerouted = {name for name, (_, wiring) in changed_nets.items()
                if name not in base_nets or base_nets[name][1] != wiring}
    removed = sorted(set(base_nets) - set(changed_nets))
    unexpected = sorted(rerouted - expected)
    unrouted = sorted(name for name in expected - rerouted if name in changed_nets and changed_nets[name][1])
    print(f"nets rerouted: {len(rerouted)}, changed by the edit: {len(edited)}, held nets released: {len(released)}")
    for name in sorted(released):
        print(f"released: {name}")
    if unexpected:
        failures.append(f"{len(unexpected)} nets rerouted that the edit did not change, first {unexpected[:3]}")
    if removed:
        failures.append(f"{len(removed)} nets removed, first {removed[:3]}")
    missing = sorted(name for name in expected if name not in changed_nets or not changed_nets[name][1])
    if missing:
        failures.append(f"{len(missing)} changed nets without wiring, first {missing[:3]}")
    if unrouted:
        print(f"note: {len(unrouted)} changed nets came back with their old wiring")

    # spares that now carry logic
    spares = set()
    for name in rerouted:
        if name.endswith("_low"):
            continue
        spares.update(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", changed_nets[name][0]))
    used = {spare for spare in spares if not spare.endswith("_tie")}
    lengths = sorted(((wire_length(changed_nets[name][1], units), name) for name in rerouted), reverse=True)
    new_nets = sorted(set(changed_nets) - set(base_nets))
    print(f"spare gates used: {len(used)}")
    print(f"new nets: {len(new_nets)}")
    print(f"longest rerouted net: {lengths[0][1]} {lengths[0][0]:.1f} um")
    longest_new = max((length, name) for length, name in lengths if name in new_nets)
    print(f"longest new net: {longest_new[1]} {longest_new[0]:.1f} um")
    print(f"rerouted wire: {sum(length for length, _ in lengths):.1f} um")

    # router markers on the changed nets; the held nets' own markers come
    # from their conversion to fixed shapes and are not judged here
    report = open(drc_path).read()
    markers = 0
    for block in report.split("violation type: ")[1:]:
        sources = {source.replace("\\", "") for source in re.findall(r"net:(\S+)", block)}
        if sources & expected:
            markers += 1
    print(f"router markers on changed nets: {markers}")
    if markers:
        failures.append(f"{markers} router markers on changed nets")

    # slew, capacitance and fanout against the base's own report
    final_dir = changed_path.rsplit("/", 1)[0]
    base_dir = base_path.rsplit("/", 1)[0]
    violators = []
    for directory in (base_dir, final_dir):
        report = open(f"{directory}/final_electrical.rpt").read()
        violators.append(set(re.findall(r"^(\S+)[ \t].*\(VIOLATED\)", report, re.M)))
    added = sorted(violators[1] - violators[0])
    print(f"electrical violations: {len(violators[0])} in the base, {len(added)} added")
    if added:
        failures.append(f"{len(added)} slew, capacitance or fanout violations added, first {added[:3]}")

    # the routed layout's own checks
    drc = open(f"{final_dir}/final_drc.rpt").read().count("violation type")
    antennas = len(re.findall(r"^Net: ", open(f"{final_dir}/final_antennas.rpt").read(), re.M))
    print(f"router check of the final layout: {drc} violations, {antennas} antenna nets")
    if drc or antennas:
        failures.append(f"{drc} routing violations and {antennas} antenna nets in the final layout")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("eco-compare: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
