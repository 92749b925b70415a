#!/usr/bin/env python3
"""Design description of a patched revision, for sign-off from the repository's root.

usage: revision_design.py SOURCE_DIR OUT_JSON [NAME=VALUE ...]

Each NAME=VALUE becomes a define of the bench, with {source} in VALUE replaced by SOURCE_DIR.
"""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, out = sys.argv[1].rstrip("/"), sys.argv[2]
    defines = {}
    for argument in sys.argv[3:]:
        name, separator, value = argument.partition("=")
        if not separator or not name:
            sys.exit(f"define {argument!r} is not NAME=VALUE\n{__doc__}")
        defines[name] = value.replace("{source}", source)
    design = json.load(open(f"{source}/design.json"))

    # sources and the bench's files from the patched copy; the specification is the repository's own
    design["files"] = [f"{source}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{source}/{name}" for name in bench["files"]]
    bench["data"] = [f"{source}/{name}" for name in bench["data"]]
    if defines:
        bench["defines"] = defines
    design["model"] = f"{source}/{design['model']}"
    json.dump(design, open(out, "w"), indent=2)
    print(f"wrote {out}: {len(design['files'])} sources, {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
