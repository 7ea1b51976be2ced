#!/usr/bin/env python3
import argparse
import re
import sys


def read_sections(path):
    with open(path) as handle:
        lines = handle.readlines()
    nets = {}
    order = []
    vias = []
    section = None
    entry = None
    for number, line in enumerate(lines):
        word = line.split()[0] if line.strip() else ""
        if word in ("NETS", "VIAS") and section is None:
            section = word
            continue
        if section and line.startswith("END " + section):
            section = None
            continue
        if section == "VIAS":
            vias.append(line)
        elif section == "NETS":
            if entry is None:
                match = re.match(r"\s*- (\S+)", line)
                if not match:
                    sys.exit(f"{path}:{number + 1}: unparsed line in NETS: {line.strip()}")
                entry = [match.group(1), number, []]
            entry[2].append(line)
            if line.rstrip().endswith(";"):
                nets[entry[0]] = (entry[1], entry[2])
                order.append(entry[0])
                entry = None
    if entry is not None:
        sys.exit(f"{path}: net {entry[0]} is not closed")
    return lines, nets, order, vias


def connections(text):
    head = "".join(text).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="edited DEF, whose other nets and sections are kept")
    parser.add_argument("--routed", required=True, help="scratch DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--drc", help="router's violation report of the scratch session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]

    # The scratch session holds the other nets as special shapes, one rectangle each, and the router's closing
    # check finds spacing and area markers between those pieces that the real wires do not have. Only a
    # marker on a routed net counts here; sign-off checks the whole spliced layout.
    if args.drc:
        text = open(args.drc).read()
        markers = text.split("violation type: ")[1:]
        if text.strip() and not markers:
            sys.exit(f"{args.drc}: no marker could be read")
        on_nets = []
        for marker in markers:
            if "srcs:" not in marker or "bbox" not in marker:
                sys.exit(f"{args.drc}: unparsed marker: {marker.strip()}")
            if set(re.findall(r"net:(\S+)", marker)) & set(names):
                on_nets.append(" ".join(marker.split()))
        if on_nets:
            sys.exit(f"{len(on_nets)} router markers on routed nets, the first: {on_nets[0]}")
        print(f"{len(markers)} router markers, none on a routed net")
    lines, nets, order, vias = read_sections(args.into)
    _, routed_nets, _, routed_vias = read_sections(args.routed)
    if vias != routed_vias:
        sys.exit("the scratch DEF defines vias that the edited one lacks")

    replaced = {}
    for name in names:
        if name not in nets:
            sys.exit(f"net {name} is not in {args.into}")
        if name not in routed_nets:
            sys.exit(f"net {name} is not in {args.routed}")
        start, text = nets[name]
        new_text = routed_nets[name][1]
        if connections(text) != connections(new_text):
            sys.exit(f"net {name} connects other pins in the two files")
        pins = len(connections(text))
        routed = any("ROUTED" in line for line in new_text)
        if pins > 1 and not routed:
            sys.exit(f"net {name} has {pins} pins and no wiring in {args.routed}")
        if any("ROUTED" in line for line in text):
            sys.exit(f"net {name} still has wiring in {args.into}")
        replaced[start] = (len(text), new_text)

    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            count, new_text = replaced[index]
            out.extend(new_text)
            index += count
        else:
            out.append(lines[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spliced {len(replaced)} nets into {args.out}")


if __name__ == "__main__":
    main()
