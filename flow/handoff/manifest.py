# Hand-off manifest

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift", "capture", "mbist"]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: FAIL (git {' '.join(arguments)}: {result.stderr.strip()})")
    return result.stdout


# Name every file that a level hands over
# Each entry is the file name, its kind, its corner or mode, and a note.
def expected_files(level, view_mode):
    files = [
        (f"{level}.gds", "gds", "", "final layout with every cell's layout streamed in"),
        (f"{level}.lef", "lef", "", "abstract of the final layout"),
        (f"{level}.sim.v", "netlist", "simulation",
         "without fill, tap and decap cells and without supply pins"),
        (f"{level}.lvs.v", "netlist", "lvs", "every placed cell, fill, tap and decap included, with supply pins"),
        (f"{level}_scan_chains.txt", "chain report", "", "scan chains of the level"),
    ]
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", "liberty", corner,
                      f"written alone at this corner, mode {view_mode}, without port driving cells"))
    for corner in CORNERS:
        files.append((f"{level}_{corner}.spef", "spef", corner,
                      "the kit has one extraction rule set, so every corner carries the same parasitics"))
    for mode in MODES:
        files.append((f"{level}_{mode}.sdc", "sdc", mode, "constraints of the mode, resolved on the final layout"))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--rebuilt", required=True, choices=["0", "1"])
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL:VIEW_MODE:LAYOUT")
    arguments = parser.parse_args()

    # Name the commit, and mark a tree with changes or new files
    commit = git(arguments.root, "rev-parse", "HEAD").strip()
    if git(arguments.root, "status", "--porcelain", "--untracked-files=normal").strip():
        commit += "-dirty"
    built = "rebuilt by this run" if arguments.rebuilt == "1" else "taken as built before this run"
    print(f"manifest: run {arguments.run}, commit {commit}, layouts {built}")

    # Hash every expected file and refuse a missing or a stray one
    rows = []
    problems = []
    for entry in arguments.level:
        level, view_mode, layout = entry.split(":", 2)
        folder = arguments.dir / level
        expected = expected_files(level, view_mode)
        names = {name for name, _, _, _ in expected}
        present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
        for name in sorted(present - names):
            problems.append(f"{level}/{name} is not a hand-off file")
        for name, kind, corner_or_mode, note in expected:
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                problems.append(f"{level}/{name} is missing or empty")
                continue
            rows.append([f"{level}/{name}", level, kind, corner_or_mode or "-", file_hash(path),
                         arguments.run, commit, f"{layout} ({built})", note])
            print(f"manifest: {level}/{name} {rows[-1][4][:16]}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        sys.exit(f"manifest: FAIL ({len(problems)} problems)")

    # Write the table
    manifest = arguments.dir / "MANIFEST.tsv"
    with open(manifest, "w") as stream:
        stream.write("\t".join(["file", "level", "kind", "corner_or_mode", "sha256", "run", "commit", "layout", "note"]) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"manifest: PASS ({len(rows)} files in {manifest})")


if __name__ == "__main__":
    main()
