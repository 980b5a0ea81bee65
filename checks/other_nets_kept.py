# Wiring of the nets that an ECO did not touch
#
# Run as: python3 checks/other_nets_kept.py RELEASE_DEF ECO_DEF TOUCHED_NETS
# Every NETS entry of the ECO's DEF but those of the touched nets must equal
# the release's, text for text, and no net may appear or vanish outside the
# touched list. Seen to fail once: with the ECO routed by the detailed router
# over every layer, 3 untouched nets had moved (run E2).

import re
import sys

ENTRY_START = re.compile(r"^    - (\S+)")


# Read the NETS entries of a DEF by name
def read_nets(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY_START.match(line)
        if match:
            name = match.group(1)
            entries[name] = []
        entries[name].append(line)
    return entries


def main():
    release_path, eco_path, touched_path = sys.argv[1:4]
    with open(touched_path) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    release = read_nets(release_path)
    eco = read_nets(eco_path)
    print(f"other_nets_kept: {len(release)} nets in {release_path}, {len(eco)} in {eco_path}, {len(touched)} touched")

    # Compare every untouched net
    added = sorted(set(eco) - set(release) - touched)
    removed = sorted(set(release) - set(eco) - touched)
    differing = sorted(name for name in set(release) & set(eco) - touched if release[name] != eco[name])
    for name in (added + removed + differing)[:20]:
        print(f"other_nets_kept: differs: {name}")
    print(f"other_nets_kept: {len(differing)} untouched nets with other wiring, {len(added)} added and {len(removed)} removed outside the touched list")
    if differing or added or removed:
        print("other_nets_kept: FAIL")
        sys.exit(1)
    print(f"other_nets_kept: PASS, {len(set(release) & set(eco) - touched)} untouched nets keep release 2.0's wiring")


if __name__ == "__main__":
    main()
