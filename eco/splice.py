#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(text):
    """Return {name: (start, end)} of every entry in the NETS section."""
    begin = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not begin or not end:
        sys.exit("FAIL no NETS section")
    entries = {}
    for match in re.finditer(r"^    - (\S+)(.*?);\s*$", text[begin.end():end.start()], re.M | re.S):
        name = match.group(1).replace("\\", "")
        entries[name] = (begin.end() + match.start(), begin.end() + match.end())
    return entries


def vias(text):
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    return set(re.findall(r"^\s*- (\S+)", section.group(1), re.M)) if section else set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    scratch = open(args.scratch).read()
    changed = open(args.nets).read().split()
    patched_entries = net_entries(patched)
    scratch_entries = net_entries(scratch)

    # A via that the router generated is defined in the scratch DEF only, and would be missing in the splice.
    generated = vias(scratch) - vias(patched)
    pieces = []
    for name in changed:
        if name not in patched_entries:
            sys.exit(f"FAIL net {name} is not in {args.patched}")
        if name not in scratch_entries:
            sys.exit(f"FAIL net {name} is not a routed net in {args.scratch}")
        start, end = scratch_entries[name]
        entry = scratch[start:end]
        used = set(re.findall(r"\)\s+([A-Za-z_][\w$]*)", entry)) - {"NEW", "RECT", "VIRTUAL", "MASK"}
        if used & generated:
            sys.exit(f"FAIL net {name} uses generated vias {sorted(used & generated)}")
        pieces.append((patched_entries[name], entry))

    # Entries are replaced from the end, so earlier offsets hold.
    out = patched
    for (start, end), entry in sorted(pieces, key=lambda piece: piece[0][0], reverse=True):
        out = out[:start] + entry + out[end:]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"splice: {len(pieces)} nets from {args.scratch} into {args.out}")


if __name__ == "__main__":
    main()
