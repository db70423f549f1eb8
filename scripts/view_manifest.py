#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"view_manifest: {text}")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


# The commit of the checkout, marked when tracked files differ from it
def commit_line():
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = git("status", "--porcelain", "--untracked-files=no").strip()
    except FileNotFoundError:
        return "commit unknown, git is not available"
    except subprocess.CalledProcessError:
        return "commit unknown, not a git checkout"
    return f"commit {commit} modified" if changed else f"commit {commit}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    # Files from earlier builds that are no view now are removed, so the folder holds the hand-off alone.
    folder = Path(args.folder)
    output = Path(args.output)
    for path in sorted(folder.iterdir()):
        if path.name not in args.views and path != output:
            print(f"view_manifest: removing {path}, which is no view")
            if path.is_dir():
                fail(f"{path} is a folder")
            path.unlink()

    lines = [commit_line()]
    width = max(len(name) for name in args.views)
    for name in sorted(args.views):
        path = folder / name
        if not path.is_file():
            fail(f"no view {path}")
        lines.append(f"{name:<{width}}  {path.stat().st_size:>12}  {sha256(path)}")
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
