#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prepare_miter.py : common start and shared state of miter copies
# -----------------------------------------------------------------------------
"""Prepare a flattened miter of an original and a mutant copy for a proof.

The design comes from write_json after flatten, with the two copies as the
instances original and mutant. Flop bits are matched by their hierarchical
names, or after clk2fflogic by the names that its sampling flops carry.

Common start: in the first step every reader of a mutant flop reads the
original flop instead, so that the power-up state is free but the same in
both copies. After clk2fflogic the sampled clocks start high, so that no
clock edge falls on the first step.

Probes: an input port of the miter with the attribute probe = "NAME" is
removed and its readers read the flattened net NAME instead, so that the
miter can state properties of signals inside either copy.

Shared products (--share-products): each pair of $mul cells of the same
hierarchical name gives both copies one free value while the operands agree.

Shared state (--shared-state): the mutant reads the original flops in every
step and its own flops only record their next values, which are asserted to
agree with the original's. Flops named by --separate keep their own state,
and --equal-when asserts that some of them agree while a valid bit of the
original is high.
"""

import argparse
import json
import re

# Latches are left out: after the clock gates have been turned into enables,
# only their unused gate latches remain.
FLOP_TYPES = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
    "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff", "$anyinit",
}

SAMPLED_DATA = re.compile(r"^\$auto\$clk2fflogic\.cc:\d+:sample_data\$\\(.+)#sampled\$\d+$")
SAMPLED_CLOCK = re.compile(r"^\$auto\$clk2fflogic\.cc:\d+:sample_control_edge\$")


class Netlist:
    """Bit numbers for cells added to one flattened module."""

    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(b for net in module["netnames"].values()
                                for b in net["bits"] if isinstance(b, int))
        self.count = 0

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def cell(self, kind, parameters, inputs, outputs, name=None):
        self.count += 1
        name = name or f"$prepare_miter${kind[1:]}${self.count}"
        directions = {port: "input" for port in inputs}
        directions.update({port: "output" for port in outputs})
        self.module["cells"][name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": {**inputs, **outputs},
        }
        for port, bits in outputs.items():
            self.module["netnames"][f"{name}${port}"] = {"hide_name": 1, "bits": bits, "attributes": {}}


def connect_probes(module):
    """Drive each probe wire from the net that its attribute names."""
    replace = {}
    read = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "output":
                read.update(b for b in bits if isinstance(b, int))
    for name, net in list(module["netnames"].items()):
        target = net.get("attributes", {}).get("probe")
        if target is None:
            continue
        if target not in module["netnames"]:
            if read.isdisjoint(b for b in net["bits"] if isinstance(b, int)):
                module["ports"].pop(name, None)
                continue
            raise SystemExit(f"prepare_miter.py: probe {name} names no net {target}")
        source = module["netnames"][target]["bits"]
        if len(source) != len(net["bits"]):
            raise SystemExit(f"prepare_miter.py: probe {name} is {len(net['bits'])} bits wide,"
                             f" {target} {len(source)}")
        if not all(isinstance(b, int) for b in net["bits"]):
            raise SystemExit(f"prepare_miter.py: probe {name} must be an input port")
        replace.update(zip(net["bits"], source))
        net["bits"] = list(source)
        module["ports"].pop(name, None)
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "output":
                cell["connections"][port] = [replace.get(b, b) if isinstance(b, int) else b
                                             for b in bits]
    return len(replace)


def share_products(module, netlist, original, mutant):
    """Give each pair of multipliers one free result while their operands agree.

    Both copies read one free value from a pair of $mul cells of the same
    hierarchical name when the operands of the two agree, and the mutant reads
    a second free value otherwise. This keeps every behaviour of the two real
    multipliers and removes their logic.
    """
    prefix_original = "$flatten\\" + original
    prefix_mutant = "$flatten\\" + mutant
    shared = 0
    for name in [n for n, c in module["cells"].items() if c["type"] == "$mul"]:
        if not name.startswith(prefix_original):
            continue
        partner = prefix_mutant + name[len(prefix_original):]
        if module["cells"].get(partner, {}).get("type") != "$mul":
            continue
        first = module["cells"].pop(name)
        second = module["cells"].pop(partner)
        width = len(first["connections"]["Y"])
        agree = []
        for port in ("A", "B"):
            size = len(first["connections"][port])
            same = netlist.bits(1)
            netlist.cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": size,
                                 "B_WIDTH": size, "Y_WIDTH": 1},
                         {"A": first["connections"][port], "B": second["connections"][port]},
                         {"Y": same})
            agree += same
        both = netlist.bits(1)
        netlist.cell("$reduce_and", {"A_SIGNED": 0, "A_WIDTH": 2, "Y_WIDTH": 1},
                     {"A": agree}, {"Y": both})
        common = netlist.bits(width)
        other = netlist.bits(width)
        netlist.cell("$anyseq", {"WIDTH": width}, {}, {"Y": common})
        netlist.cell("$anyseq", {"WIDTH": width}, {}, {"Y": other})
        netlist.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width},
                     {"A": common}, {"Y": first["connections"]["Y"]})
        netlist.cell("$mux", {"WIDTH": width},
                     {"A": other, "B": common, "S": both}, {"Y": second["connections"]["Y"]})
        shared += 1
    return shared


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="flattened design from write_json")
    parser.add_argument("target", help="design to write")
    parser.add_argument("--original", default="original", help="instance name of the original copy")
    parser.add_argument("--mutant", default="mutant", help="instance name of the mutant copy")
    parser.add_argument("--probes-only", action="store_true",
                        help="connect the probes and leave both copies as they are")
    parser.add_argument("--share-products", action="store_true",
                        help="replace multiplier pairs by shared free values")
    parser.add_argument("--assert-state", action="store_true",
                        help="assert that every flop pair agrees after the first step")
    parser.add_argument("--shared-state", action="store_true",
                        help="let the mutant read the original flops in every step")
    parser.add_argument("--equal-when", action="append", default=[], metavar="NET[BIT]:REGEX",
                        help="with --separate, assert that the flops kept apart whose names match"
                             " REGEX agree whenever bit BIT of the original's net NET is high")
    parser.add_argument("--separate", default=None, metavar="REGEX",
                        help="with --shared-state, flops whose names below the instance match"
                             " keep their own mutant state")
    options = parser.parse_args()
    original = options.original + "."
    mutant = options.mutant + "."

    with open(options.source) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"prepare_miter.py: expected one top module, found {tops}")
    module = design["modules"][tops[0]]
    netlist = Netlist(module)
    probes = connect_probes(module)
    if options.probes_only:
        with open(options.target, "w") as handle:
            json.dump(design, handle)
        print(f"prepare_miter.py: {probes} probe bits connected")
        return
    shared = 0
    if options.share_products:
        shared = share_products(module, netlist, options.original, options.mutant)

    # Names of every bit: public names, and the names inside sampling flops
    names = {}
    bit_of = {}
    for name, net in module["netnames"].items():
        sampled = SAMPLED_DATA.match(name)
        if sampled:
            key = ("sampled", sampled.group(1))
        elif net.get("hide_name") or name.startswith("$"):
            continue
        else:
            key = ("plain", name)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((key, index))
                bit_of[(key, index)] = bit

    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))

    # Sampled clocks start high
    clocks_set = 0
    for name, net in module["netnames"].items():
        if SAMPLED_CLOCK.match(name) and all(b in flop_bits for b in net["bits"]):
            net.setdefault("attributes", {})["init"] = "1" * len(net["bits"])
            clocks_set += 1

    # Pair each original flop bit with the mutant bit of the same name
    pairs = {}
    unpaired = []
    for bit in sorted(flop_bits):
        labels = [(key, index) for key, index in names.get(bit, [])
                  if key[1].startswith(original)]
        if not labels:
            continue
        partner = None
        for (kind, name), index in labels:
            candidate = bit_of.get(((kind, mutant + name[len(original):]), index))
            if candidate is not None and candidate in flop_bits:
                partner = candidate
                break
        if partner is None:
            unpaired.append(f"{labels[0][0][1]}[{labels[0][1]}]")
        else:
            pairs[bit] = partner

    if not pairs:
        raise SystemExit("prepare_miter.py: no flop pairs found")

    separate = re.compile(options.separate) if options.separate else None

    def kept_apart(bit):
        return separate is not None and any(
            separate.fullmatch(key[1][len(original):]) for key, _ in names.get(bit, [])
            if key[1].startswith(original))

    left = list(pairs.keys())
    right = [pairs[bit] for bit in left]
    width = len(left)
    first_step = netlist.bits(1)
    if options.shared_state:
        apart = [kept_apart(bit) for bit in left]
    else:
        apart = [True] * width
    shared_left = [o for o, a in zip(left, apart) if not a]
    shared_right = [m for m, a in zip(right, apart) if not a]

    # Readers of a shared mutant flop read the original. Readers of a mutant
    # flop kept apart read the original in the first step only, so the mutant
    # flop's own first value is never read.
    replace = dict(zip(shared_right, shared_left))
    selects = []
    for o, m, a in zip(left, right, apart):
        if a:
            seen = netlist.next_bit
            netlist.next_bit += 1
            selects.append((o, m, seen))
            replace[m] = seen

    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "output":
                continue
            cell["connections"][port] = [replace.get(b, b) if isinstance(b, int) else b
                                         for b in bits]
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            port["bits"] = [replace.get(b, b) if isinstance(b, int) else b for b in port["bits"]]

    # One multiplexer per bit, since a wide one would join unrelated paths
    # into a loop.
    netlist.cell("$initstate", {}, {}, {"Y": first_step})
    for o, m, seen in selects:
        netlist.cell("$mux", {"WIDTH": 1}, {"A": [m], "B": [o], "S": first_step}, {"Y": [seen]})
    later_step = netlist.bits(1)
    netlist.cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": first_step}, {"Y": later_step})

    # Shared flops, or with --assert-state all pairs, agree after the first step
    compared = (left, right)
    if options.shared_state:
        compared = (shared_left, shared_right)
    if (options.assert_state or options.shared_state) and compared[0]:
        same = netlist.bits(1)
        size = len(compared[0])
        netlist.cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": size, "B_WIDTH": size,
                             "Y_WIDTH": 1}, {"A": compared[0], "B": compared[1]}, {"Y": same})
        netlist.cell("$assert", {}, {"A": same, "EN": later_step}, {}, "state_agrees")

    # Flops kept apart that agree while their slot is valid
    for rule in options.equal_when:
        where, pattern = rule.split(":", 1)
        net, index = re.fullmatch(r"(.+)\[(\d+)\]", where).groups()
        condition = module["netnames"].get(original + net)
        if condition is None:
            raise SystemExit(f"prepare_miter.py: no net {original + net}")
        select = re.compile(pattern)
        chosen = [(o, m) for o, m in zip(left, right)
                  if any(select.fullmatch(key[1][len(original):]) for key, _ in names.get(o, [])
                         if key[1].startswith(original))]
        if not chosen:
            raise SystemExit(f"prepare_miter.py: no flops match {pattern}")
        same = netlist.bits(1)
        enable = netlist.bits(1)
        netlist.cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(chosen),
                             "B_WIDTH": len(chosen), "Y_WIDTH": 1},
                     {"A": [o for o, _ in chosen], "B": [m for _, m in chosen]}, {"Y": same})
        netlist.cell("$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1,
                              "Y_WIDTH": 1},
                     {"A": [condition["bits"][int(index)]], "B": later_step}, {"Y": enable})
        label = re.sub(r"\W+", "_", net + "_" + index)
        netlist.cell("$assert", {}, {"A": same, "EN": enable}, {}, f"agrees_when_{label}")

    # Private cell names can clash with wire names on reading back
    module["cells"] = {(f"$prepare_miter$cell${number}" if name.startswith("$") else name): cell
                       for number, (name, cell) in enumerate(module["cells"].items())}

    with open(options.target, "w") as handle:
        json.dump(design, handle)

    print(f"prepare_miter.py: {width} flop bits paired, {len(unpaired)} original bits unpaired,"
          f" {clocks_set} sampled clocks set high, {shared} multiplier pairs shared,"
          f" {sum(apart) if options.shared_state else 0} mutant bits kept apart,"
          f" {probes} probe bits connected")
    for label in unpaired:
        print(f"prepare_miter.py: unpaired {label}")


if __name__ == "__main__":
    main()
