#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import subprocess
import sys


def fail(message):
    sys.exit(f"handoff files: FAIL {message}")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+", help="every file that the hand-off must hold")
    parser.add_argument("--output", required=True)
    parser.add_argument("--start-def", help="the routed DEF that an ECO started from")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    rows = []
    for name in args.files:
        path = folder / name
        if not path.is_file():
            fail(f"{path} is missing")
        size = path.stat().st_size
        if size == 0:
            fail(f"{path} is empty")
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append(f"{name},{size},{digest.hexdigest()}")

    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no commit to record: {error}")
    state = " with uncommitted changes to tracked files" if changed else ""
    text = [f"# hand-off views of atrato_chip, built from commit {commit}{state}"]
    if args.start_def:
        start = pathlib.Path(args.start_def)
        if not start.is_file():
            fail(f"start DEF {start} is missing")
        text.append(f"# ECO started from the routed DEF with SHA-256 {hashlib.sha256(start.read_bytes()).hexdigest()}")
    text += ["file,bytes,sha256", *rows]
    pathlib.Path(args.output).write_text("\n".join(text) + "\n")
    print(f"handoff files: {len(rows)} present and not empty")


if __name__ == "__main__":
    main()
