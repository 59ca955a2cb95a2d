#!/usr/bin/env python3
import argparse
import os
import re
import sys

PARTITION = "dei_chan"
SRAMS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


def read_chains(path):
    """Chains of one level: index -> dict(clock, inverted, elements)."""
    if not os.path.isfile(path):
        sys.exit(f"scan_sim: no chain list {path}")
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind, index = fields[0], int(fields[1])
            if kind == "chain":
                chains[index] = {"clock": fields[2], "inverted": int(fields[5]), "elements": []}
            elif kind == "flop":
                chains[index]["elements"].append(("flop", fields[3]))
            elif kind == "partition":
                chains[index]["elements"].append(("partition", fields[3], int(fields[4])))
            else:
                sys.exit(f"scan_sim: unknown line in {path}: {line.strip()}")
    return chains


def full_chain(chains, partition_chains, index):
    """Length and polarity of a chain through any partition it enters."""
    length = 0
    inverted = chains[index]["inverted"]
    for element in chains[index]["elements"]:
        if element[0] == "flop":
            length += 1
        else:
            inner = partition_chains[element[2]]
            length += sum(1 for item in inner["elements"] if item[0] == "flop")
            inverted ^= inner["inverted"]
    return length, inverted


def verilog_name(name):
    """The netlist's spelling of a database instance name."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def find_flop(flops, name):
    """The flop of a chain that a name gives, with or without the escapes and
    the register suffix of synthesis ($_DFF_P_)."""
    for flop in flops:
        plain = flop.replace("\\", "")
        if name in (flop, plain) or plain.startswith(name.replace("\\", "") + "$"):
            return flop
    return None


def break_link(netlist, target, flop):
    """Copy the netlist with the flop's scan input taken from its own output."""
    with open(netlist) as handle:
        text = handle.read()
    name = verilog_name(flop)
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"scan_sim: {flop} is not in {netlist}")
    end = text.index(");", match.end())
    cell = text[match.end():end]
    output = re.search(r"\.Q\(([^()]*)\)", cell)
    scan = re.search(r"\.SCD\(([^()]*)\)", cell)
    if not output or not scan:
        sys.exit(f"scan_sim: {flop} has no Q or SCD connection")
    cell = cell[:scan.start(1)] + output.group(1) + cell[scan.end(1):]
    with open(target, "w") as handle:
        handle.write(text[:match.end()] + cell + text[end:])


def main():
    parser = argparse.ArgumentParser(description="source list and chain plusargs of the scan shift simulation")
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    # The level's own netlist and chain list, by default those of its stitch
    # stage; the partition's always come from its stitch stage.
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    # A link fault takes one flop's scan input from its own output in a copy
    # of the netlist; a length fault lists the chain one flop longer.
    parser.add_argument("--fault", choices=["link", "length"])
    parser.add_argument("--fault-chain", type=int, default=0)
    parser.add_argument("--fault-flop", help="flop whose scan input is broken (default: the chain's middle flop)")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("scan_sim: PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    memories = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    os.makedirs(args.out, exist_ok=True)

    levels = [args.level] if args.level == PARTITION else [args.level, PARTITION]
    netlists = {level: os.path.join(args.build, level, "4_1_stitch.v") for level in levels}
    if args.netlist:
        netlists[args.level] = args.netlist
    chains = read_chains(args.chains or os.path.join(args.build, args.level, "4_1_stitch_chains.tsv"))
    partition_chains = read_chains(os.path.join(args.build, PARTITION, "4_1_stitch_chains.tsv"))
    for path in netlists.values():
        if not os.path.isfile(path):
            sys.exit(f"scan_sim: no netlist {path}")

    # CHAIN FIGURES
    figures = {index: full_chain(chains, partition_chains, index) for index in sorted(chains)}
    if args.fault:
        if args.fault_chain not in chains:
            sys.exit(f"scan_sim: no chain {args.fault_chain} to break")
        flops = [item[1] for item in chains[args.fault_chain]["elements"] if item[0] == "flop"]
        if args.fault == "length":
            length, inverted = figures[args.fault_chain]
            figures[args.fault_chain] = (length + 1, inverted)
            print(f"fault: chain {args.fault_chain} listed one flop longer ({length + 1})")
        else:
            if not flops:
                sys.exit(f"scan_sim: chain {args.fault_chain} has no flops of {args.level}")
            flop = flops[len(flops) // 2]
            if args.fault_flop:
                flop = find_flop(flops, args.fault_flop)
                if not flop:
                    sys.exit(f"scan_sim: no flop {args.fault_flop} in chain {args.fault_chain}")
            target = os.path.join(args.out, f"{args.level}_broken.v")
            break_link(netlists[args.level], target, flop)
            netlists[args.level] = target
            print(f"fault: {flop} in chain {args.fault_chain} shifts its own output")

    with open(os.path.join(args.out, "plusargs.txt"), "w") as handle:
        for index, (length, inverted) in figures.items():
            clock = chains[index]["clock"]
            handle.write(f"+scan_length{index}={length}\n+scan_clock{index}={clock}\n")
            handle.write(f"+scan_inverted{index}={inverted}\n")
            print(f"chain {index}: {clock}, {length} flops{', inverted' if inverted else ''}")

    # SOURCES
    # Cells and memories come from the kit's functional models.
    sources = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    sources.append(os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    sources += [os.path.join(memories, f"{sram}.v") for sram in SRAMS]
    sources += [netlists[level] for level in reversed(levels)]
    sources += ["tb/scan/scan_chain_check.sv", f"tb/scan/{args.level}_scan_tb.sv"]
    with open(os.path.join(args.out, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")


if __name__ == "__main__":
    main()
