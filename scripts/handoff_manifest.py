#!/usr/bin/env python3
# ==================================================================
# handoff_manifest.py  size, hash and commit of a hand-off folder
# ==================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="files the folder must hold")
    args = parser.parse_args()

    folder = Path(args.folder)
    out = folder / "MANIFEST.txt"
    missing = [name for name in args.expect if not (folder / name).is_file()]
    if missing:
        print(f"FAIL manifest {folder}: missing {' '.join(missing)}", file=sys.stderr)
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changed else f"not clean, {len(changed)} paths changed or untracked"

    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != out.name)
    width = max(len(path.name) for path in files)
    lines = [
        args.title,
        "",
        f"commit  {commit}",
        f"tree    {state}",
        "",
        f"{'file':<{width}}  {'bytes':>12}  sha256",
    ]
    for path in files:
        lines.append(f"{path.name:<{width}}  {path.stat().st_size:>12}  {sha256(path)}")
    lines += [f"changed {line}" for line in changed]
    out.write_text("\n".join(lines) + "\n")
    print(f"manifest {out}: {len(files)} files, commit {commit[:12]}, tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
