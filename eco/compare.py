#!/usr/bin/env python3
# ECO layout comparison

import argparse
import fnmatch
import hashlib
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

FILL_MASTERS = ("sg13g2_fill_*", "sg13g2_decap_*")
# Follow inverters on scan links too, because timing repair puts inverter pairs there.
SCAN_PATH_MASTERS = ("sg13g2_buf_*", "sg13g2_dlygate*", "sg13g2_inv_*")
CLOCK_PATH_MASTERS = ("sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*")
CLOCK_GATE_MASTERS = ("sg13g2_slgcp_*",)
LOCKUP_MASTERS = ("sg13g2_dllrq_*",)
SCAN_FLOP_MASTERS = ("sg13g2_sdf*",)
# Take the trunk's copies of an engine gate (gen_engine[n].u_gate_part_<k>) as regional gates
# too, because every copy is a leaf of the trunk as the gate itself is.
REGIONAL_GATES = ("u_*_gate*.u_gate.u_cell", "gen_engine*.u_gate.u_gate.u_cell",
                  "gen_engine*.u_gate_part_*.u_gate.u_cell", "u_map_gate_*")
OUTPUT_PINS = ("X", "Y", "GCLK", "Q", "Q_N")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYWORDS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                "FIXEDBUMP", "FREQUENCY", "XTALK", "PROPERTY")
COMPONENT_KEYWORDS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO",
                      "ROUTEHALO", "PROPERTY")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")

COMPONENT_LINE = re.compile(
    r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) "
    r"(N|S|E|W|FN|FS|FE|FW) ;$")
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
PATH_ITEM = (rf"(?:{POINT}|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL \( -?\d+ -?\d+ \)"
             rf"|MASK \d+|[A-Za-z_][\w$.\[\]]*(?: (?:N|S|E|W|FN|FS|FE|FW))?)")
WIRING_PATH = re.compile(
    rf"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )"
    rf"([A-Za-z]\w*(?: TAPER| TAPERRULE \S+| STYLE \d+)?(?: {PATH_ITEM})+)\s*(;)?$")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def digest(lines):
    return hashlib.blake2b("\n".join(sorted(lines)).encode(), digest_size=16).hexdigest()


class DefError(Exception):
    pass


def component_fields(words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise DefError("component statement is not '- name master ... ;'")
    status, x, y, orient = None, None, None, None
    position = 3
    while words[position] != ";":
        if words[position] != "+" or position + 1 >= len(words):
            raise DefError(f"unexpected '{words[position]}'")
        key = words[position + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            group = words[position + 2:position + 7]
            if len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise DefError(f"malformed + {key}")
            status, x, y, orient = key, int(group[1]), int(group[2]), group[4]
            position += 7
        elif key == "UNPLACED":
            status = key
            position += 2
        elif key in COMPONENT_KEYWORDS:
            position += 2
            while words[position] not in ("+", ";"):
                position += 1
        else:
            raise DefError(f"unknown component keyword + {key}")
    return words[1], words[2], status, x, y, orient


def parse_def(path):
    started = time.time()
    layout = {"path": path, "design": None, "units": None, "cells": {}, "fills": {},
              "ports": {}, "special": {}, "nets": {}, "errors": [], "declared": {},
              "sections": set(), "ended": False}
    errors = layout["errors"]
    cells, fills, ports, special, nets = (layout[key] for key in
                                          ("cells", "fills", "ports", "special", "nets"))

    def fail(number, text):
        errors.append(f"{path}:{number}: {text}")

    net_name = None
    connections = []
    segments = []
    pending = []

    def net_words(words):
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                group = words[position + 1:close]
                synthesized = len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]
                if len(group) != 2 and not synthesized:
                    raise DefError(f"malformed connection in net {net_name}")
                connections.append((group[0], group[1]))
                position = close + 1
            elif word == "+" and position + 1 < len(words) and words[position + 1] in WIRING:
                wiring_path(" ".join(words[position:]))
                return
            elif word == "+" and position + 1 < len(words) and words[position + 1] in NET_KEYWORDS:
                position += 2
                while position < len(words) and words[position] not in ("+", ";"):
                    position += 1
            elif word == ";" and position == len(words) - 1:
                position += 1
            else:
                raise DefError(f"unknown net syntax '{word}' in net {net_name}")

    def wiring_path(text):
        match = WIRING_PATH.match(text)
        if match is None:
            raise DefError(f"unparsed wiring in net {net_name}: {text[:80]}")
        segments.append(match.group(1))

    try:
        stream = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return layout

    section = None
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue

            # Skip to the four sections
            if section is None:
                words = text.split()
                if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    layout["sections"].add(section)
                    layout["declared"][section] = int(words[1])
                elif words[0] == "DESIGN" and len(words) > 1:
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[:2] == ["END", "DESIGN"]:
                    layout["ended"] = True
                continue

            if text == "END " + section:
                if pending or net_name is not None:
                    fail(number, f"{section} ends inside a statement")
                section, pending, net_name = None, [], None
                continue

            try:
                # Read components, one line each as the layout tool writes them
                if section == "COMPONENTS":
                    match = COMPONENT_LINE.match(text) if not pending else None
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        fields = (name, master, status, int(x), int(y), orient)
                    else:
                        pending.append(text)
                        if not text.endswith(";"):
                            continue
                        fields = component_fields(" ".join(pending).split())
                        pending = []
                    name, master = fields[0], fields[1]
                    if name in cells or name in fills:
                        raise DefError(f"component {name} appears twice")
                    if matches(master, FILL_MASTERS):
                        fills[name] = fields[1:]
                    else:
                        cells[name] = fields[1:]

                # Read nets, one wiring path per line
                elif section == "NETS":
                    if text.startswith("NEW "):
                        if net_name is None or not segments:
                            raise DefError("NEW outside a routed net")
                        wiring_path(text)
                    elif text.startswith("- "):
                        if net_name is not None:
                            raise DefError(f"net {net_name} has no closing ';'")
                        words = text.split()
                        net_name = words[1]
                        net_words(words[2:])
                    elif net_name is None:
                        raise DefError(f"text outside a net statement: {text[:80]}")
                    else:
                        net_words(text.split())
                    if text.endswith(";"):
                        if net_name in nets:
                            raise DefError(f"net {net_name} appears twice")
                        wiring = digest(segments) if segments else None
                        nets[net_name] = (tuple(connections), wiring)
                        net_name = None
                        connections.clear()
                        segments.clear()

                # Read ports and special nets as whole statements
                else:
                    pending.append(text)
                    if not text.endswith(";"):
                        continue
                    words = pending[0].split()
                    if words[0] != "-" or len(words) < 2:
                        raise DefError(f"{section} statement does not start with '- name'")
                    table = ports if section == "PINS" else special
                    if words[1] in table:
                        raise DefError(f"{words[1]} appears twice in {section}")
                    if section == "PINS":
                        statement = " ".join(pending).split()
                        direction = None
                        if "DIRECTION" in statement:
                            direction = statement[statement.index("DIRECTION") + 1]
                        table[words[1]] = (direction, digest(pending))
                    else:
                        table[words[1]] = digest(pending)
                    pending = []
            except (DefError, ValueError, IndexError) as error:
                fail(number, str(error) or "malformed statement")
                if len(errors) > 50:
                    errors.append(f"{path}: stopped after 50 errors")
                    return layout
                pending = []
                if section == "NETS" and text.endswith(";"):
                    net_name = None
                    connections.clear()
                    segments.clear()

    # Check the file as a whole
    if section is not None:
        errors.append(f"{path}: file ends inside {section}")
    if not layout["ended"]:
        errors.append(f"{path}: no END DESIGN, the file may be cut short")
    if not layout["units"]:
        errors.append(f"{path}: no UNITS DISTANCE MICRONS")
    counts = {"COMPONENTS": len(cells) + len(fills), "PINS": len(ports),
              "SPECIALNETS": len(special), "NETS": len(nets)}
    for name in SECTIONS:
        if name not in layout["sections"]:
            errors.append(f"{path}: no {name} section")
        elif layout["declared"][name] != counts[name]:
            errors.append(f"{path}: {name} declares {layout['declared'][name]} statements, "
                          f"{counts[name]} read")
    layout["seconds"] = time.time() - started
    return layout


def pin_nets(layout):
    table = {}
    for net, (connections, _) in layout["nets"].items():
        for connection in connections:
            table[connection] = net
    return table


def master_of(layout, instance):
    entry = layout["cells"].get(instance)
    return entry[0] if entry else ""


def scan_targets(layout, net_of, net):
    found = []
    stack = [(net, 0)]
    seen = {net}
    while stack:
        net, latches = stack.pop()
        for instance, pin in layout["nets"].get(net, ((), None))[0]:
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, latches))
                continue
            master = master_of(layout, instance)
            after = None
            if pin == "SCD" and matches(master, SCAN_FLOP_MASTERS):
                found.append(("flop", instance, latches))
            elif pin == "A" and matches(master, SCAN_PATH_MASTERS):
                output = "Y" if master.startswith("sg13g2_inv_") else "X"
                after = (net_of.get((instance, output)), latches)
            elif pin == "D" and matches(master, LOCKUP_MASTERS):
                after = (net_of.get((instance, "Q")), latches + 1)
            if after and after[0] and after[0] not in seen:
                seen.add(after[0])
                stack.append(after)
    return found


def trace_chains(layout, net_of):
    chains = {}
    for port in layout["ports"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = int(match.group(1))
        flops, latches, end, problem = [], 0, None, None
        net = net_of.get(("PIN", port))
        if net is None:
            problem = f"{port} connects to no net"
        visited = set()
        while problem is None and end is None:
            found = scan_targets(layout, net_of, net)
            if len(found) != 1:
                after = f"after {flops[-1]}" if flops else f"at {port}"
                if not found:
                    problem = f"breaks {after} on net {net}"
                else:
                    problem = f"branches {after} to " + ", ".join(item[1] for item in found[:4])
                break
            kind, name, passed = found[0]
            latches += passed
            if kind == "port":
                end = name
                break
            if name in visited:
                problem = f"loops back to {name}"
                break
            visited.add(name)
            flops.append(name)
            net = net_of.get((name, "Q"))
            if net is None:
                problem = f"{name} has no net on Q"
        if problem is None and end != f"scan_out[{index}]":
            problem = f"ends at {end} instead of scan_out[{index}]"
        chains[index] = {"flops": flops, "latches": latches, "problem": problem}
    return chains


def clock_root(layout, net_of, instance):
    ports = layout["ports"]
    nearest = None
    net = net_of.get((instance, "CLK"))
    for _ in range(200):
        if net is None:
            return nearest, None, f"{instance} has a broken clock path"
        connections = layout["nets"][net][0]
        drivers = [item for item in connections if item[0] != "PIN" and item[1] in OUTPUT_PINS]
        if not drivers:
            inputs = [pin for inst, pin in connections
                      if inst == "PIN" and ports.get(pin, ("",))[0] == "INPUT"]
            if len(inputs) == 1:
                return nearest, f"port {inputs[0]}", None
            return nearest, None, f"net {net} has no driver"
        if len(drivers) > 1:
            return nearest, None, f"net {net} has {len(drivers)} drivers"
        driver, pin = drivers[0]
        master = master_of(layout, driver)
        if matches(master, CLOCK_GATE_MASTERS) and pin == "GCLK":
            nearest = nearest or driver
            if matches(driver.replace("\\", ""), REGIONAL_GATES):
                return nearest, driver, None
            net = net_of.get((driver, "CLK"))
        elif matches(master, CLOCK_PATH_MASTERS):
            net = net_of.get((driver, "A"))
        else:
            return nearest, None, f"{driver} ({master}) drives net {net}"
    return nearest, None, f"{instance} has a clock path deeper than 200 stages"


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO'd layout with its base layout.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("new", help="DEF of the ECO'd layout")
    parser.add_argument("--report", help="file that receives a copy of the report")
    parser.add_argument("--max-moved", type=int, default=0)
    parser.add_argument("--max-resized", type=int, default=0)
    parser.add_argument("--max-chain-spread", type=int, default=1)
    parser.add_argument("--expect-chains", type=int, default=16)
    parser.add_argument("--list", type=int, default=20, help="names listed per group")
    options = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def names(title, items):
        items = list(items)
        for item in items[:options.list]:
            say(f"    {title} {item}")
        if len(items) > options.list:
            say(f"    ... and {len(items) - options.list} more")

    # Read both layouts side by side
    started = time.time()
    say(f"Reading {options.base} and {options.new}")
    with ProcessPoolExecutor(max_workers=2) as pool:
        base, new = pool.map(parse_def, [options.base, options.new])
    for role, layout in (("base", base), ("new", new)):
        say(f"  {role:4} {layout['path']}: {len(layout['cells'])} cells, "
            f"{len(layout['fills'])} fill cells, {len(layout['nets'])} nets, "
            f"{len(layout['errors'])} errors, {layout.get('seconds', 0):.1f} s")
        for error in layout["errors"][:20]:
            say(f"    {error}")
    checks = []
    checks.append((not base["errors"], f"base DEF read without errors ({len(base['errors'])})"))
    checks.append((not new["errors"], f"new DEF read without errors ({len(new['errors'])})"))
    if base["units"] and new["units"] and base["units"] != new["units"]:
        checks.append((False, f"DEF units differ ({base['units']} and {new['units']})"))
    units = float(new["units"] or base["units"] or 1000)

    # Compare cells
    before, after = base["cells"], new["cells"]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized, moved, restated = [], [], []
    for name in sorted(set(before) & set(after)):
        old, now = before[name], after[name]
        if old[0] != now[0]:
            resized.append(f"{name} {old[0]} -> {now[0]}")
        if old[2:] != now[2:]:
            if old[2] is None or now[2] is None:
                distance = float("inf")
            else:
                distance = (abs(now[2] - old[2]) + abs(now[3] - old[3])) / units
            moved.append((distance, name, old, now))
        if old[1] != now[1]:
            restated.append(f"{name} {old[1]} -> {now[1]}")
    moved.sort(key=lambda item: (-item[0], item[1]))
    largest = moved[0][0] if moved else 0.0
    say()
    say("Cells (fill and decap apart)")
    say(f"  added    {len(added)}")
    names("added", (f"{name} {after[name][0]}" for name in added))
    say(f"  removed  {len(removed)}")
    names("removed", (f"{name} {before[name][0]}" for name in removed))
    say(f"  resized  {len(resized)}")
    names("resized", resized)
    say(f"  moved    {len(moved)}, largest {largest:.3f} um (dx + dy)")
    names("moved", (f"{name} ({old[2]} {old[3]}) {old[4]} -> ({now[2]} {now[3]}) {now[4]}, "
                    f"{distance:.3f} um" for distance, name, old, now in moved))
    say(f"  placement status changed  {len(restated)}")
    names("status", restated)

    # Compare fill cells
    before_fill, after_fill = base["fills"], new["fills"]
    changed_fill = sum(1 for name in set(before_fill) & set(after_fill)
                       if before_fill[name] != after_fill[name])
    say()
    say("Fill and decap cells")
    say(f"  base {len(before_fill)}, new {len(after_fill)}")
    say(f"  only in base {len(set(before_fill) - set(after_fill))}, "
        f"only in new {len(set(after_fill) - set(before_fill))}, changed {changed_fill}")

    # Compare nets
    before_nets, after_nets = base["nets"], new["nets"]
    common = set(before_nets) & set(after_nets)
    rerouted = sorted(name for name in common if before_nets[name][1] != after_nets[name][1])
    reconnected = sorted(name for name in common
                         if sorted(before_nets[name][0]) != sorted(after_nets[name][0]))
    new_nets = sorted(set(after_nets) - set(before_nets))
    old_nets = sorted(set(before_nets) - set(after_nets))
    say()
    say("Nets")
    say(f"  rerouted     {len(rerouted)}")
    names("rerouted", rerouted)
    say(f"  reconnected  {len(reconnected)}")
    names("reconnected", reconnected)
    say(f"  new          {len(new_nets)}")
    names("new", new_nets)
    say(f"  removed      {len(old_nets)}")
    names("removed", old_nets)
    unrouted = [name for name in new_nets if after_nets[name][1] is None
                and len(after_nets[name][0]) > 1]
    say(f"  new nets without wiring  {len(unrouted)}")
    names("unrouted", unrouted)

    # Compare special nets and ports
    special_changed = sorted(name for name in set(base["special"]) | set(new["special"])
                             if base["special"].get(name) != new["special"].get(name))
    ports_changed = sorted(name for name in set(base["ports"]) | set(new["ports"])
                           if base["ports"].get(name) != new["ports"].get(name))
    say(f"  special nets {len(new['special'])}, changed {len(special_changed)}"
        + (f" ({', '.join(special_changed)})" if special_changed else ""))
    say(f"  ports {len(new['ports'])}, changed {len(ports_changed)}")
    names("port", ports_changed)
    checks.append((not special_changed, f"special nets unchanged ({len(special_changed)} changed)"))
    checks.append((not ports_changed, f"ports unchanged ({len(ports_changed)} changed)"))

    # Trace the scan chains
    say()
    say("Scan chains (scan flops, lockup latches)")
    base_net_of, new_net_of = pin_nets(base), pin_nets(new)
    base_chains = trace_chains(base, base_net_of)
    new_chains = trace_chains(new, new_net_of)
    say(f"  {'chain':>5} {'base':>6} {'new':>6} {'change':>6}  latches base/new")
    for index in sorted(set(base_chains) | set(new_chains)):
        old = base_chains.get(index, {"flops": [], "latches": 0})
        now = new_chains.get(index, {"flops": [], "latches": 0})
        say(f"  {index:5} {len(old['flops']):6} {len(now['flops']):6} "
            f"{len(now['flops']) - len(old['flops']):+6}  {old['latches']}/{now['latches']}")
    problems = [f"{role} chain {index} {chain['problem']}"
                for role, chains in (("base", base_chains), ("new", new_chains))
                for index, chain in sorted(chains.items()) if chain["problem"]]
    for problem in problems:
        say(f"  {problem}")
    spreads = {}
    for role, chains, layout in (("base", base_chains, base), ("new", new_chains, new)):
        lengths = [len(chain["flops"]) for chain in chains.values()]
        spreads[role] = max(lengths) - min(lengths) if lengths else None
        chained = sum(lengths)
        total = sum(1 for entry in layout["cells"].values() if matches(entry[0], SCAN_FLOP_MASTERS))
        say(f"  {role}: {len(chains)} chains, {chained} flops on chains, {total - chained} "
            f"scan flops off every chain, spread {spreads[role]}")
    chain_of = {flop: index for index, chain in base_chains.items() for flop in chain["flops"]}
    shifted = sum(1 for index, chain in new_chains.items() for flop in chain["flops"]
                  if flop in chain_of and chain_of[flop] != index)
    say(f"  released flops on another chain than before: {shifted}")
    traced = (len(base_chains) == options.expect_chains and len(new_chains) == options.expect_chains
              and not problems)
    checks.append((traced, f"chains traced to their scan_out ports, base {len(base_chains)} and "
                           f"new {len(new_chains)} of {options.expect_chains}"
                           + (f", {len(problems)} broken" if problems else "")))
    spread = spreads["new"]
    checks.append((spread is not None and spread <= options.max_chain_spread,
                   f"chain spread {'not measured' if spread is None else spread} "
                   f"<= {options.max_chain_spread}"))

    # Trace the clocks of added sinks
    say()
    say("Clock sinks added")
    by_region, by_gate, unresolved = {}, {}, []
    for name in added:
        if (name, "CLK") not in new_net_of:
            continue
        nearest, root, problem = clock_root(new, new_net_of, name)
        if problem:
            unresolved.append(problem)
            continue
        by_region[root] = by_region.get(root, 0) + 1
        by_gate[nearest or root] = by_gate.get(nearest or root, 0) + 1
    say(f"  {sum(by_region.values())} added sinks traced, {len(unresolved)} not traced")
    for title, table in (("regional gate", by_region), ("driving gate", by_gate)):
        say(f"  by {title}")
        for root, count in sorted(table.items(), key=lambda item: (-item[1], item[0])):
            say(f"    {count:6} {root}")
    names("untraced", unresolved)
    checks.append((not unresolved, f"clock paths of added sinks traced ({len(unresolved)} not)"))

    # Judge the budgets
    checks.append((len(moved) <= options.max_moved,
                   f"moved cells {len(moved)} <= {options.max_moved}"
                   + (f" (first {moved[0][1]})" if moved else "")))
    checks.append((len(resized) <= options.max_resized,
                   f"resized cells {len(resized)} <= {options.max_resized}"))

    # Judge nothing on a layout that was not read whole
    unread = base["errors"] or new["errors"]
    say()
    say("Budgets")
    failed = 0
    for number, (passed, text) in enumerate(checks):
        if unread and number > 1:
            passed, text = False, text + ", not judged because a DEF has errors"
        failed += not passed
        say(f"{'PASS' if passed else 'FAIL'} {text}")
    say(f"{'FAIL' if failed else 'PASS'} comparison, {failed} of {len(checks)} checks failed, "
        f"{time.time() - started:.1f} s")

    if options.report:
        with open(options.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
