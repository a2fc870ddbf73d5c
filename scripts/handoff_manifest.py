#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : sizes, digests and commit of the hand-off
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"HANDOFF FAIL {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest.")
    parser.add_argument("folder")
    parser.add_argument("--files", nargs="+", required=True, help="hand-off files, relative to the folder")
    parser.add_argument("--sources", nargs="*", default=[], help="databases that the files come from")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", default="MANIFEST.tsv")
    args = parser.parse_args()

    folder = Path(args.folder)
    manifest = folder / args.out

    # ---------------------------------------------------------------- files
    missing = [name for name in args.files if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        fail(f"missing or empty in {folder}: {' '.join(missing)}")
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    stray = sorted(present - set(args.files) - {args.out})
    if stray:
        fail(f"not hand-off files, left from an earlier layout of {folder}: {' '.join(stray)}")
    for source in args.sources:
        if not Path(source).is_file():
            fail(f"missing input {source}")

    # ---------------------------------------------------------------- commit
    # Untracked files count as a change too: the flow reads every file of its folders.
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += " dirty"

    # ---------------------------------------------------------------- manifest
    lines = [f"# commit\t{commit}"]
    lines += [f"# source\t{source}\t{Path(source).stat().st_size}\t{digest(source)}" for source in args.sources]
    lines += [f"# note\t{note}" for note in args.note]
    lines.append("file\tbytes\tsha256\tcommit")
    for name in args.files:
        path = folder / name
        lines.append(f"{name}\t{path.stat().st_size}\t{digest(path)}\t{commit}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"HANDOFF PASS {len(args.files)} files in {folder}, commit {commit}")


if __name__ == "__main__":
    main()
