#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# patch_copy.py  Patched copy of the frozen sources for an ECO
# -----------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys


def digest(files, patches):
    summary = hashlib.sha256()
    for path in list(files) + list(patches):
        summary.update(str(path).encode() + b"\0")
        summary.update(pathlib.Path(path).read_bytes())
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copies frozen sources into a folder and applies patches there, "
                                                 "only when the sources or patches changed.")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--patch", action="append", default=[], help="patch applied with -p1 in the copy")
    parser.add_argument("files", nargs="+", help="frozen files, by their path from the project's root")
    args = parser.parse_args()

    missing = [path for path in args.files + args.patch if not pathlib.Path(path).is_file()]
    if missing:
        print(f"patch_copy: missing {', '.join(missing)}", file=sys.stderr)
        return 1
    if not args.patch:
        print("patch_copy: no patch named", file=sys.stderr)
        return 1

    out = pathlib.Path(args.out)
    stamp = out / ".patched"
    wanted = digest(args.files, args.patch)
    if stamp.is_file() and stamp.read_text().strip() == wanted:
        return 0

    # A copy that fails to patch is removed, so that nothing builds from it
    shutil.rmtree(out, ignore_errors=True)
    for path in args.files:
        target = out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            shutil.rmtree(out, ignore_errors=True)
            print(f"patch_copy: {patch} does not apply: {result.stdout}{result.stderr}", file=sys.stderr)
            return 1
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
