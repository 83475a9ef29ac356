#!/usr/bin/env python3
"""Carry a level's scan chains from its routed netlist into a new synthesized netlist.

Usage: carry_scan.py ROUTED.v NEW.v OUT.v

Every flip-flop of NEW.v that stands in ROUTED.v as a scan flop takes the routed master and the
routed chain: its SI is joined to the output of the flop (or the scan input) that feeds it in
ROUTED.v, through buffers, hold cells and inverters, and its SE to scan_en. A link through an
odd number of inverters gets one inverter in the new netlist. Each scan_out port takes the last
flop of its chain. New flops stay off the chains. The result is a netlist that the layout's
netlist update can take without rebuilding the chains.
"""

import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
PASS_THROUGH = ("BUF", "HB")
INVERTING = ("INV",)
LINK_INVERTER = "INVx1_ASAP7_75t_R"
KEEP_NAMES = ("DFF", "SDF", "ICG", "fake")
GATE_PREFIX = "c0_"


def plain(name):
    """An escaped identifier and its plain spelling name the same object."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


def parse(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = {"master": master, "name": name, "pins": pins, "span": match.span()}
    return instances


def drivers(instances):
    driven = {}
    for name, inst in instances.items():
        for pin, net in inst["pins"].items():
            if pin in OUTPUT_PINS:
                driven[net] = (name, pin)
    return driven


def origin(net, instances, driven):
    """Follow a net back through buffers, hold cells and inverters to a flop output or a port.

    Repair can move a scan input onto an equal net behind an inverter pair, so inverters are
    passed too and counted; the last field tells whether the link inverts.
    """
    seen = 0
    inverted = False
    while net in driven:
        name, pin = driven[net]
        master = instances[name]["master"]
        if master.startswith(PASS_THROUGH + INVERTING):
            if master.startswith(INVERTING):
                inverted = not inverted
            net = instances[name]["pins"]["A"]
            seen += 1
            if seen > 64:
                raise SystemExit(f"carry_scan: buffer loop at {net}")
            continue
        return ("cell", name, pin, master, inverted)
    return ("port", net, inverted)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    routed_text = open(sys.argv[1]).read()
    new_text = open(sys.argv[2]).read()
    routed = parse(routed_text)
    new = parse(new_text)
    routed_driven = drivers(routed)
    new_driven = drivers(new)

    # A register's name ends in the kind that synthesis gave it ($_SDFF_PP0_ for a synchronous
    # reset to 0), which changes with its reset value. Such registers pair by the name before
    # the '$' and keep their routed name.
    by_base = {}
    for name, inst in new.items():
        if inst["master"].startswith("DFF") and "$" in name:
            by_base.setdefault(name.split("$")[0], []).append(name)
    renamed = 0
    for name, inst in list(routed.items()):
        if not inst["master"].startswith("SDF") or name in new or "$" not in name:
            continue
        match = by_base.get(name.split("$")[0], [])
        if len(match) == 1 and match[0] not in routed:
            new[name] = new.pop(match[0])
            new[name]["name"] = escape(name)
            renamed += 1
    new_driven = drivers(new)

    link_inverters = []

    def new_net(source):
        if source[0] == "port":
            net = source[1]
        else:
            _, name, pin, master, _ = source
            if name not in new:
                raise SystemExit(f"carry_scan: chain source {name} ({master}) is not in the new netlist")
            if not master.startswith("SDF"):
                raise SystemExit(f"carry_scan: chain source {name} is a {master}, not a scan flop")
            net = new[name]["pins"]["QN"]
        if not source[-1]:
            return net
        inverted = f"c0_scan_link_{len(link_inverters)}"
        link_inverters.append((net, inverted))
        return inverted

    edits = []
    carried = 0
    for name, inst in routed.items():
        if not inst["master"].startswith("SDF"):
            continue
        if name not in new:
            raise SystemExit(f"carry_scan: scan flop {name} of the routed netlist is not in the new netlist")
        target = new[name]
        if not target["master"].startswith("DFFHQN"):
            raise SystemExit(f"carry_scan: {name} is a {target['master']} in the new netlist")
        scan_in = new_net(origin(inst["pins"]["SI"], routed, routed_driven))
        enable = origin(inst["pins"]["SE"], routed, routed_driven)
        if enable != ("port", "scan_en", False):
            raise SystemExit(f"carry_scan: SE of {name} comes from {enable}, not scan_en")
        pins = dict(target["pins"])
        pins["SE"] = "scan_en"
        pins["SI"] = scan_in
        edits.append((target["span"], inst["master"], name, pins))
        carried += 1

    # scan outputs
    outputs = 0
    for net, (name, pin) in list(routed_driven.items()):
        if not re.fullmatch(r"scan_out\[\d+\]", net):
            continue
        if routed[name]["master"].startswith(PASS_THROUGH + INVERTING):
            source = origin(net, routed, routed_driven)
        else:
            source = ("cell", name, pin, routed[name]["master"], False)
        if net not in new_driven:
            raise SystemExit(f"carry_scan: {net} has no driver in the new netlist")
        buffer_name, _ = new_driven[net]
        buffer = new[buffer_name]
        if not buffer["master"].startswith("BUF"):
            raise SystemExit(f"carry_scan: {net} is driven by {buffer['master']} in the new netlist")
        pins = dict(buffer["pins"])
        pins["A"] = new_net(source)
        edits.append((buffer["span"], buffer["master"], buffer_name, pins))
        outputs += 1

    renamed_gates = 0
    new_flops = [name for name, inst in new.items() if inst["master"].startswith("DFF") and name not in routed]

    # Gates take a prefix, so that a new gate never takes the name of a routed gate that the
    # update removes, which would read as a moved cell. Flops, clock gates and macros keep their
    # names, since the update pairs them by name.
    edited = {span for span, *_ in edits}
    for name, inst in new.items():
        if inst["span"] in edited or inst["master"].startswith(KEEP_NAMES):
            continue
        edits.append((inst["span"], inst["master"], name, inst["pins"]))
        inst["name"] = escape(GATE_PREFIX + name)
        renamed_gates += 1

    # Inverters of inverting links, declared and placed ahead of the first cell
    inverters = "".join(f"  wire {net};\n" for _, net in link_inverters)
    inverters += "".join(f"  {LINK_INVERTER} {net}_cell (\n    .A({escape(source)}),\n    .Y({net})\n  );\n"
                         for source, net in link_inverters)

    out = []
    last = 0
    first = min(inst["span"][0] for inst in new.values())
    for (start, end), master, name, pins in sorted(edits):
        if last <= first <= start:
            out.append(new_text[last:first])
            out.append(inverters)
            last = first
        out.append(new_text[last:start])
        body = ",\n".join(f"    .{pin}({escape(net)})" for pin, net in pins.items())
        out.append(f"  {master} {new[name]['name'].strip()} (\n{body}\n  );")
        last = end
    if last <= first:
        out.append(new_text[last:first])
        out.append(inverters)
        last = first
    out.append(new_text[last:])
    with open(sys.argv[3], "w") as handle:
        handle.write("// Written by flow/lib/carry_scan.py from the synthesized netlist and the routed scan chains\n")
        handle.write("".join(out))
    print(f"carry_scan: {carried} scan flops and {outputs} scan outputs carried, {renamed} flops renamed to their routed names;"
          f" {len(new_flops)} new flops off the chains; {renamed_gates} gates renamed; {len(link_inverters)} inverting links")


if __name__ == "__main__":
    main()
