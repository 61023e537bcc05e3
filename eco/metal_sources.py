#!/usr/bin/env python3
"""Patched sources of the metal-only change"""

import json
import pathlib
import shutil
import subprocess
import sys

project = pathlib.Path.cwd()
out = pathlib.Path(sys.argv[1])
patches = [pathlib.Path(name) for name in sys.argv[2:]]
if not patches:
    sys.exit("metal_sources: no patch given")

# Copy the frozen sources that the patches apply to
source = out / "src"
if source.exists():
    shutil.rmtree(source)
for folder in ("rtl", "tb", "tests", "model"):
    shutil.copytree(project / folder, source / folder)
print(f"metal_sources: copied rtl, tb, tests and model to {source}")

# Apply each patch, stopping on the first that does not apply cleanly
for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(source),
                             "-i", str(project / patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"metal_sources: {patch} does not apply cleanly\n{result.stderr}")
    print(f"metal_sources: applied {patch}")

# Write the design description of the patched sources
#
# Every path of the frozen description that lies under a copied folder is taken from the copy instead.
design = json.loads((project / "design.json").read_text())
prefix = source.relative_to(project) if source.is_absolute() else source


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "tests", "model"):
        return str(prefix / path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"]:
    if not (project / path).is_file():
        sys.exit(f"metal_sources: {path} is missing")
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"metal_sources: wrote {out / 'design.json'}")
