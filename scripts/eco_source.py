#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
# a revision that contains an earlier one is named after it, as in "eco2 eco3"
parser.add_argument("revisions", nargs="+")
parser.add_argument("--out", required=True)
args = parser.parse_args()

root = pathlib.Path.cwd()
out = pathlib.Path(args.out)
for revision in args.revisions:
    if not (root / "eco" / revision).is_dir():
        sys.exit(f"FAIL no folder eco/{revision}")

# fresh copy of the base sources
staging = out.with_name(out.name + ".part")
shutil.rmtree(staging, ignore_errors=True)
staging.mkdir(parents=True)
for folder in ("rtl", "tb"):
    shutil.copytree(root / folder, staging / folder)
shutil.copy(root / "design.json", staging / "design.json")

# patches of each revision in name order, on the tree that the revisions before it left
patches = [patch for revision in args.revisions for patch in sorted((root / "eco" / revision).glob("*.patch"))]
for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                            cwd=staging, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL {patch.relative_to(root)} does not apply:\n{result.stdout}{result.stderr}")
    print(f"applied {patch.relative_to(root)}")
    for line in result.stdout.splitlines():
        if "offset" in line or "fuzz" in line:
            print(f"  {line}")
leftovers = list(staging.rglob("*.rej")) + list(staging.rglob("*.orig"))
if leftovers:
    sys.exit(f"FAIL patch leftovers: {' '.join(str(path) for path in leftovers)}")

# sources are named from the project's root, so the copy's own files get its folder as a prefix
prefix = out.as_posix().rstrip("/") + "/"


def moved(path):
    return prefix + path if (staging / path).exists() else path


design = json.loads((staging / "design.json").read_text())
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
(staging / "design.json").write_text(json.dumps(design, indent=2) + "\n")

file_list = staging / "rtl" / "files.f"
lines = []
for line in file_list.read_text().splitlines():
    entry = line.strip()
    lines.append(moved(entry) if entry and not entry.startswith(("#", "//", "+", "-")) else line)
file_list.write_text("\n".join(lines) + "\n")

# replace the old copy only once the new one is complete
shutil.rmtree(out, ignore_errors=True)
staging.rename(out)
print(f"{out}: {len(design['files'])} design files, bench {' '.join(design['bench']['files'])}")
