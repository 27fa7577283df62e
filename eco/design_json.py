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
Path(output).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco design: wrote {output} from {base_file}")
