#!/usr/bin/env python3
# =============================================================================
# eco_source.py : patched copy of the sources for an ECO
# =============================================================================
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="copy, patch and regenerate the sources of an ECO")
parser.add_argument("eco_dir", help="ECO build folder, relative to the project root")
parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in this order")
args = parser.parse_args()

eco_dir = pathlib.Path(args.eco_dir)
assert not eco_dir.is_absolute(), "the ECO folder is named from the project root"
source = ROOT / eco_dir / "src"
prefix = (eco_dir / "src").as_posix() + "/"

# -----------------------------------------------------------------------------
# Copy
# -----------------------------------------------------------------------------
# The stage log is written into src/logs while this runs, so that folder stays.
source.mkdir(parents=True, exist_ok=True)
for entry in source.iterdir():
    if entry.name == "logs":
        continue
    if entry.is_dir() and not entry.is_symlink():
        shutil.rmtree(entry)
    else:
        entry.unlink()

skip = shutil.ignore_patterns("__pycache__", "*.pyc", ".pytest_cache")
for folder in ("rtl", "tb", "model", "sim", "tests/cases", "tests/unit/ring", "tests/unit/acq",
               "tests/unit/frontend"):
    shutil.copytree(ROOT / folder, source / folder, ignore=skip)

# -----------------------------------------------------------------------------
# Patches
# -----------------------------------------------------------------------------
for patch in args.patches:
    print(f"ECO patch {patch}", flush=True)
    with open(ROOT / patch, "rb") as handle:
        subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(source)],
                       stdin=handle, check=True)

# -----------------------------------------------------------------------------
# Bench cases from the patched generator
# -----------------------------------------------------------------------------
jobs = os.environ.get("NUM_THREADS", "4")
subprocess.run([sys.executable, str(source / "model" / "gen_cases.py"), "--jobs", jobs], check=True)

# -----------------------------------------------------------------------------
# design.json of the copy
# -----------------------------------------------------------------------------
# It is written last, so that a copy that failed has none.
# The sign-off command reads every path in design.json from the project root,
# not from the file's own folder, so each copied path gets the copy's prefix.
# The bench finds the copy's cases by its +cases plusarg.
design = json.loads((ROOT / "design.json").read_text())
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
design["model"] = prefix + design["model"]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases" for entry in bench["plusargs"]]
(source / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"ECO source: {len(design['files'])} RTL files in {prefix}")
