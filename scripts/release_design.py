#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="copy of the sources, relative to the project's root")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    prefix = arguments.sources.rstrip("/") + "/"
    design = json.loads((Path(arguments.sources) / "design.json").read_text())

    # sources, bench and model of the copy; specification, flow and constraints are shared
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]
    bench["plusargs"] = [f"{plusargs} +cases={prefix}tests/cases/" for plusargs in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not Path(path).exists():
            sys.exit(f"{path} is not in the copy")
    arguments.out.write_text(json.dumps(design, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
