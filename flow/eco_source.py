#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="copy the design sources and apply a release's patches")
parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
parser.add_argument("--patch", nargs="*", default=[], help="patches for patch -p1, applied in order")
parser.add_argument("--sources", nargs="+", default=["rtl", "tb", "design.json"])
args = parser.parse_args()

out = Path(args.out)
if out.is_absolute():
    sys.exit("eco_source: give the copy's folder relative to the project's root")
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# copy
for source in args.sources:
    path = Path(source)
    if path.is_dir():
        shutil.copytree(path, out / path)
    elif path.is_file():
        shutil.copy2(path, out / path)
    else:
        sys.exit(f"eco_source: no source {source}")

# patches, with no fuzz, so that a patch made for other sources fails
for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(out), "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"eco_source: {patch} does not apply")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco_source: {patch} left {rejects[0]}")

# design description: the copy's own files by their path from the project's root
design_file = out / "design.json"
design = json.loads(design_file.read_text())


def relocate(files):
    moved = []
    for name in files:
        if (out / name).exists():
            moved.append(str(out / name))
        elif Path(name).exists():
            moved.append(name)
        else:
            sys.exit(f"eco_source: design.json names {name}, which is in neither the copy nor the project")
    return moved


design["files"] = relocate(design["files"])
design["bench"]["files"] = relocate(design["bench"]["files"])
design_file.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_source: {out} from {len(args.patch)} patches")
