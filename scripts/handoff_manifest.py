#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder.")
    parser.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    root = Path(arguments.dir)

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
        files = sorted(path for path in root.rglob("*") if path.is_file() and path.name != MANIFEST)
        if not files:
            raise OSError(f"{root} holds no files")
        lines = [f"commit {commit}", f"tree {'modified' if changes else 'clean'}"]
        lines += [f"modified {path}" for path in changes]
        lines.append(f"files {len(files)}")
        for path in files:
            lines.append(f"{sha256(path)}  {path.stat().st_size}  {commit}  {path.relative_to(root)}")
        (root / MANIFEST).write_text("\n".join(lines) + "\n")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL manifest not written: {error}")
        return 1
    print(f"manifest: {len(files)} files of commit {commit[:12]}, tree {'modified' if changes else 'clean'}, "
          f"in {root / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
