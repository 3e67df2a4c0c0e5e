#!/usr/bin/env python3
# Metal patch from a gate-level ECO description

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_inventory as inventory  # noqa: E402

# Cell of each spare kind, as the spare groups are built
KIND_CELLS = {
    "flop": "SDFHx1", "nand": "NAND2xp5", "nor": "NOR2xp33", "xor": "XOR2xp5", "xnor": "XNOR2xp5",
    "inv": "INVx1", "invx2": "INVx2", "aoi": "AOI21xp33", "oai": "OAI21xp33", "oai22": "OAI22xp33",
    "ao22": "AO22x1", "buf": "BUFx2", "bufx4": "BUFx4", "tiehi": "TIEHIx1",
}
NET_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


class Failure(Exception):
    pass


def progress(message):
    print(f"eco patch: {message}", flush=True)


# Read the description, one edit a line
# use SPARE KIND OUTPUT PIN=NET ...   # function
# move INSTANCE/PIN NET               # reason
def read_description(path):
    if not path.is_file():
        raise Failure(f"no description {path}")
    uses = []
    moves = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text, _, comment = line.partition("#")
        words = text.split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "use" and len(words) >= 4:
            inputs = {}
            for word in words[4:]:
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net:
                    raise Failure(f"{where}: input {word} is not PIN=NET")
                if pin in inputs:
                    raise Failure(f"{where}: pin {pin} given twice")
                inputs[pin] = net
            uses.append({"spare": words[1], "kind": words[2], "output": words[3], "inputs": inputs,
                         "function": comment.strip(), "where": where})
        elif words[0] == "move" and len(words) == 3:
            instance, slash, pin = words[1].rpartition("/")
            if not slash or not instance or not pin:
                raise Failure(f"{where}: {words[1]} is not INSTANCE/PIN")
            moves.append({"instance": instance, "pin": pin, "net": words[2], "reason": comment.strip(),
                          "where": where})
        else:
            raise Failure(f"{where}: cannot read \"{line.strip()}\"")
    if not uses:
        raise Failure(f"{path} uses no spare")
    return uses, moves


# Find the one signal output and the inputs of a cell
def cell_pins(master, macros):
    outputs = []
    inputs = []
    for pin, info in macros[master]["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        (outputs if info["direction"] == "OUTPUT" else inputs).append(pin)
    if len(outputs) != 1:
        raise Failure(f"{master} has {len(outputs)} outputs")
    return outputs[0], sorted(inputs)


# Check every edit against the layout and write the patch
def make_patch(uses, moves, components, nets_of_spares, macros, units, all_nets):
    spares, _, net_of = inventory.spare_states(components, nets_of_spares, macros, units)
    by_name = {spare["name"]: spare for spare in spares}
    outputs = {}
    taken = {}
    for use in uses:
        name = use["spare"]
        if name not in components:
            raise Failure(f"{use['where']}: unknown spare {name}")
        if name not in by_name:
            raise Failure(f"{use['where']}: {name} is no spare cell")
        spare = by_name[name]
        if name in taken:
            raise Failure(f"{use['where']}: spare {name} already used at {taken[name]}")
        if not spare["free"]:
            raise Failure(f"{use['where']}: spare {name} is already used in the layout ({'; '.join(spare['reasons'])})")
        taken[name] = use["where"]
        if use["kind"] not in KIND_CELLS:
            raise Failure(f"{use['where']}: unknown kind {use['kind']}")
        if spare["kind"] != use["kind"] or not spare["cell"].startswith(KIND_CELLS[use["kind"]] + "_"):
            raise Failure(f"{use['where']}: {name} is a {spare['cell']}, not of kind {use['kind']} ({KIND_CELLS[use['kind']]})")
        output, inputs = cell_pins(spare["cell"], macros)
        if sorted(use["inputs"]) != inputs:
            raise Failure(f"{use['where']}: {spare['cell']} has inputs {' '.join(inputs)}, "
                          f"the line gives {' '.join(sorted(use['inputs'])) or 'none'}")
        net = use["output"]
        if not NET_NAME.match(net):
            raise Failure(f"{use['where']}: bad net name {net}")
        if net in all_nets:
            raise Failure(f"{use['where']}: output net {net} already exists in the layout")
        if net in outputs:
            raise Failure(f"{use['where']}: net {net} already driven at {outputs[net]['where']}")
        use["cell"] = spare["cell"]
        use["output_pin"] = output
        use["group"] = spare["group"]
        use["centre"] = spare["centre"]
        outputs[net] = use

    # Check the inputs and the moved pins
    loads = {net: 0 for net in outputs}
    tie_highs = {}
    for use in uses:
        for pin, net in use["inputs"].items():
            if net in ("0", "1"):
                continue
            if net in outputs:
                loads[net] += 1
            elif net not in all_nets:
                raise Failure(f"{use['where']}: {use['spare']}/{pin} names net {net}, which neither "
                              "the layout nor the description drives")
            elif net.startswith("spare_"):
                raise Failure(f"{use['where']}: {use['spare']}/{pin} on a spare tie net {net}")
        if "1" in use["inputs"].values():
            tie = f"spare_{use['group']}_tiehi0"
            if tie not in by_name:
                raise Failure(f"{use['where']}: group {use['group']} has no tie-high cell {tie}")
            tie_highs[use["group"]] = tie
    for move in moves:
        instance = inventory.find_instance(move["instance"], components)
        if instance.startswith("spare_"):
            raise Failure(f"{move['where']}: move a spare's pin with a use line, not {instance}")
        master = components[instance][0]
        if master not in macros or move["pin"] not in macros[master]["pins"]:
            raise Failure(f"{move['where']}: {instance} ({master}) has no pin {move['pin']}")
        if macros[master]["pins"][move["pin"]]["direction"] != "INPUT":
            raise Failure(f"{move['where']}: {instance}/{move['pin']} is no input")
        if move["net"] not in outputs:
            raise Failure(f"{move['where']}: {move['net']} is not a net that the description drives")
        loads[move["net"]] += 1
        move["instance"] = instance
    for net, count in loads.items():
        if count == 0:
            raise Failure(f"{outputs[net]['where']}: net {net} drives nothing")
    for group, tie in tie_highs.items():
        if not by_name[tie]["free"] or tie in taken:
            raise Failure(f"tie-high {tie} is already used")

    # Write the edits
    lines = []
    for net in outputs:
        lines.append(f"net {net}")
    for group, tie in sorted(tie_highs.items()):
        lines.append(f"net spare_{group}_hi")
        lines.append(f"connect {tie}/H spare_{group}_hi")
    for use in uses:
        lines.append(f"# {use['spare']} {use['cell']}: {use['function']}")
        lines.append(f"connect {use['spare']}/{use['output_pin']} {use['output']}")
        for pin, net in sorted(use["inputs"].items()):
            if net == "0":
                continue
            target = f"spare_{use['group']}_hi" if net == "1" else net
            lines.append(f"connect {use['spare']}/{pin} {target}")
    for move in moves:
        lines.append(f"# {move['reason']}" if move["reason"] else "# moved pin")
        lines.append(f"connect {move['instance']}/{move['pin']} {move['net']}")
    return lines, uses, tie_highs


def main():
    parser = argparse.ArgumentParser(description="Write a metal patch from a gate-level ECO description")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="finished layout of the base")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="cell LEF (repeat)")
    parser.add_argument("--description", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--table", type=Path, help="table of the spares used")
    arguments = parser.parse_args()
    try:
        uses, moves = read_description(arguments.description)
        progress(f"read {len(uses)} spares and {len(moves)} moved pins from {arguments.description}")
        macros = inventory.read_lefs(arguments.lef or inventory.DEFAULT_LEFS)
        units, components, _, nets_of_spares = inventory.read_def(arguments.def_path)
        all_nets = read_net_names(arguments.def_path)
        progress(f"read {len(components)} components and {len(all_nets)} nets from {arguments.def_path}")
        lines, uses, tie_highs = make_patch(uses, moves, components, nets_of_spares, macros, units, all_nets)
    except (Failure, inventory.Failure) as failure:
        print(f"eco patch: FAIL {failure}", file=sys.stderr)
        return 1

    header = [f"# Metal patch written by scripts/eco_patch.py from {arguments.description}",
              f"# on {arguments.def_path.name}; do not edit, change the description instead"]
    arguments.output.write_text("\n".join(header + lines) + "\n")
    rows = []
    for use in uses:
        x, y = use["centre"]
        rows.append([use["spare"], use["cell"], f"{x / units:.1f}", f"{y / units:.1f}", use["output"], use["function"]])
    for group, tie in sorted(tie_highs.items()):
        x, y = next(spare["centre"] for spare in inventory.spare_states(components, nets_of_spares, macros, units)[0]
                    if spare["name"] == tie)
        rows.append([tie, "TIEHIx1_ASAP7_75t_R", f"{x / units:.1f}", f"{y / units:.1f}", f"spare_{group}_hi",
                     "tie-high for unused inputs"])
    text = inventory.table(["spare", "cell", "x (um)", "y (um)", "output", "function"], rows, {2, 3})
    if arguments.table:
        arguments.table.write_text(text + "\n")
    print(text)
    progress(f"{len(rows)} spares, {len(moves)} moved pins, {len(lines)} patch lines in {arguments.output}")
    return 0


# Collect every net name of the DEF
def read_net_names(path):
    names = set()
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                in_nets = False
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                names.add(stripped.split()[1])
    if not names:
        raise Failure(f"{path}: no nets")
    return names


if __name__ == "__main__":
    sys.exit(main())
