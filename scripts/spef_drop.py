"""A SPEF without the nets that a list names, so that those nets keep the parasitics that the reader estimates."""

import argparse
import sys


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.nets) as stream:
        dropped_names = {line.strip() for line in stream if line.strip()}
    names = {}
    kept = dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as output:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                name = names.get(words[1], words[1])
                skipping = name in dropped_names or name.replace("\\", "") in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name
            if not skipping:
                output.write(line)
            if line.startswith("*END"):
                skipping = False
    if kept == 0:
        print(f"error: {args.spef} holds no net", file=sys.stderr)
        return 1
    print(f"{kept} nets kept, {dropped} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
