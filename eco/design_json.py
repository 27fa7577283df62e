#!/usr/bin/env python3
# Design description of a changed tree
#
# Writes the level's design description with the RTL, model and bench taken
# from the changed copy under build/eco/NAME/src. Data files, which the bench
# opens by their path from the repository's root, stay where they are.

import json
import sys
from pathlib import Path

base_file, source, output = sys.argv[1:4]
extra_file = sys.argv[4] if len(sys.argv) > 4 else ""
design = json.loads(Path(base_file).read_text())
moved = ("rtl/", "tb/", "model/")
moved_folders = ("rtl", "tb", "model")


def changed(path):
    if path.startswith(moved) or path in moved_folders:
        return f"{source}/{path}"
    return path


design["files"] = [changed(path) for path in design["files"]]
design["inc"] = [changed(path) for path in design.get("inc", [])]
design["model"] = changed(design["model"])
design["spec"] = f"{source}/{design['spec']}"
bench = design["bench"]
bench["files"] = [changed(path) for path in bench["files"]]
bench["inc"] = [changed(path) for path in bench.get("inc", [])]
# Add the bench data that the change reads
if extra_file and Path(extra_file).exists():
    extra = json.loads(Path(extra_file).read_text())
    for path in extra.get("bench_data", []):
        if path not in bench.setdefault("data", []):
            bench["data"].append(path)
Path(output).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco design: wrote {output} from {base_file}")
