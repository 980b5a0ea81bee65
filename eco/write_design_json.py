# ECO design description

import argparse
import json
import sys

# Keys whose entries are source paths; macro names and the flow's files stay as they are
PATH_LISTS = (("files",), ("inc",), ("verilog",), ("bench", "files"), ("bench", "inc"), ("bench", "data"))
PATH_VALUES = (("spec",), ("model",))


def lookup(design, keys):
    """Return the dictionary that holds the last key, or None where a level is missing."""
    holder = design
    for key in keys[:-1]:
        holder = holder.get(key)
        if not isinstance(holder, dict):
            return None
    return holder


def prefix_paths(design, source):
    """Point every source path at the patched copy."""
    count = 0
    for keys in PATH_LISTS:
        holder = lookup(design, keys)
        if holder is None or holder.get(keys[-1]) is None:
            continue
        holder[keys[-1]] = ["%s/%s" % (source, path) for path in holder[keys[-1]]]
        count += len(holder[keys[-1]])
    for keys in PATH_VALUES:
        holder = lookup(design, keys)
        if holder is None or holder.get(keys[-1]) is None:
            continue
        holder[keys[-1]] = "%s/%s" % (source, holder[keys[-1]])
        count += 1
    return count


def add_vector_dir(design, source):
    """Send every bench run to the patched vectors, since sign-off runs the bench from the project root."""
    plusargs = design["bench"]["plusargs"]
    design["bench"]["plusargs"] = ["%s +vector_dir=%s/tests/cases" % (entry, source) for entry in plusargs]
    return len(plusargs)


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the patched copy")
    parser.add_argument("source", help="folder of the patched copy, relative to the project root")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the patched copy's own description
    with open("%s/design.json" % arguments.source) as handle:
        design = json.load(handle)

    # Rewrite its paths and plusargs
    paths = prefix_paths(design, arguments.source)
    runs = add_vector_dir(design, arguments.source)
    if paths == 0 or runs == 0:
        sys.exit("write_design_json: no source path or no bench run in %s/design.json" % arguments.source)

    # Write the result
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("write_design_json: %s, %d paths under %s, %d bench runs" % (arguments.output, paths, arguments.source, runs))


if __name__ == "__main__":
    main()
