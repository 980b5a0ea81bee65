# Splice the ECO's routed nets into the edited DEF
#
# Run as: python3 flow/splice_routed_nets.py EDITED_DEF ROUTED_DEF TOUCHED_NETS OUTPUT_DEF
# Every line of EDITED_DEF is kept but the NETS entries of the touched
# nets, which are taken whole from ROUTED_DEF, the held-layer routing's result.

import re
import sys

ENTRY_START = re.compile(r"^    - (\S+)")
VIA_NAME = re.compile(r"\)\s+(\S+)\s*;?\s*$")


def split_def(path):
    """Return the lines before NETS, the NETS entries by name (in order), and the lines after."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY_START.match(line)
        if match:
            name = match.group(1)
            order.append(name)
            entries[name] = []
        entries[name].append(line)
    return lines[:start + 1], order, entries, lines[end:]


def connections(entry):
    """Return the entry's name and pin list, the part before any '+'."""
    text = " ".join(line.strip() for line in entry)
    return text.split(" + ")[0]


def via_names(entry):
    """Return the vias that an entry's wiring places."""
    names = set()
    for line in entry:
        stripped = line.strip()
        if stripped.startswith(("+ ROUTED", "NEW")):
            match = VIA_NAME.search(stripped)
            if match and not match.group(1).startswith(("(", "RECT")) and match.group(1) != ")":
                names.add(match.group(1))
    return names


def main():
    edited_path, routed_path, touched_path, output_path = sys.argv[1:5]
    with open(touched_path) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    head, order, edited, tail = split_def(edited_path)
    _, _, routed, _ = split_def(routed_path)

    # Check that both files hold the same pins for every touched net
    for name in touched:
        if name not in edited or name not in routed:
            sys.exit(f"splice_routed_nets: net {name} missing from a DEF")
        if connections(edited[name]) != connections(routed[name]):
            sys.exit(f"splice_routed_nets: pins of {name} differ between the DEFs")
        if not any("+ ROUTED" in line for line in routed[name]):
            sys.exit(f"splice_routed_nets: {name} has no wiring in {routed_path}")

    # Check that the new wiring uses only vias that the edited DEF knows
    known = set()
    for name in order:
        if name not in touched:
            known |= via_names(edited[name])
    known |= {line.split()[1] for line in head if line.startswith("    - ") and "+" in line}
    for name in touched:
        unknown = via_names(routed[name]) - known
        if unknown:
            sys.exit(f"splice_routed_nets: {name} places unknown vias {sorted(unknown)}")

    # Write the edited DEF with the touched nets replaced
    with open(output_path, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(routed[name] if name in touched else edited[name])
        handle.writelines(tail)
    print(f"splice_routed_nets: {len(touched)} nets spliced, {len(order) - len(touched)} kept, wrote {output_path}")


if __name__ == "__main__":
    main()
