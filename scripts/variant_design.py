#!/usr/bin/env python3
"""Design description of a variant whose sources lie in a patched copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="design description of the released level")
    parser.add_argument("--sources", required=True, help="folder that holds the patched copy of the sources")
    parser.add_argument("--plusarg", action="append", default=[], help="bench run to add")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        design = json.load(handle)

    # Point every file that the copy holds at the copy
    def moved(path):
        copy = os.path.join(arguments.sources, path)
        return copy if os.path.exists(copy) else path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    # The bench includes its files by paths from the root, such as
    # tb/tcpnorm_tb_tests.svh, so the copy's root leads the include paths
    bench["inc"] = [arguments.sources] + [moved(path) for path in bench.get("inc", [])]
    design["inc"] = [arguments.sources] + [moved(path) for path in design.get("inc", [])]
    bench["plusargs"] = bench["plusargs"] + [arg for arg in arguments.plusarg if arg not in bench["plusargs"]]
    design["model"] = moved(design["model"])

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"variant design: {arguments.out}, {sum(path.startswith(arguments.sources) for path in design['files'] + bench['files'])} files from {arguments.sources}")


if __name__ == "__main__":
    main()
