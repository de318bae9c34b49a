"""Design description of the patched copy, with its paths from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    design["files"] = [os.path.join(args.prefix, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(args.prefix, path) for path in design["bench"]["files"]]
    design["model"] = os.path.join(args.prefix, design["model"])

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
