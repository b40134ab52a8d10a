#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

# the frozen design's files that a change may patch
SOURCE_PATHS = ("rtl", "tb", "model", "tests/cases")

PATCH_COMMAND = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--remove-empty-files", "--no-backup-if-mismatch"]

FILE_LINE = re.compile(r"^(?:checking|patching) file (.+)$")
CLEAN_HUNK = re.compile(r"^Hunk #(\d+) succeeded at (\d+)\.$")
OFFSET_HUNK = re.compile(r"^Hunk #(\d+) succeeded at (\d+) \(offset (-?\d+) lines?\)\.$")
FUZZ_HUNK = re.compile(r"^Hunk #(\d+) succeeded at (\d+) with fuzz (\d+)(?: \(offset (-?\d+) lines?\))?\.$")
FAILED_HUNK = re.compile(r"^Hunk #(\d+) FAILED at (\d+)(?: \(different line endings\))?\.$")


class PatchError(Exception):
    pass


def patched_files(patch):
    """Files named by the patch's +++ lines, without the first path part."""
    files = []
    with open(patch) as stream:
        for line in stream:
            if line.startswith("+++ "):
                name = line[4:].split("\t")[0].strip()
                files.append(name.split("/", 1)[1] if "/" in name else name)
    if not files:
        raise PatchError("%s: no file in the patch" % patch)
    return files


def check_paths(patch, files):
    for name in files:
        if os.path.isabs(name) or ".." in name.split("/"):
            raise PatchError("%s: %s lies outside the design's sources" % (patch, name))
        if not any(name == path or name.startswith(path + "/") for path in SOURCE_PATHS):
            raise PatchError("%s: %s is not among the sources that a change may patch (%s)"
                             % (patch, name, ", ".join(SOURCE_PATHS)))


def read_report(patch, output):
    """Each hunk must apply at its own line: an offset, fuzz or failure stops the build."""
    problems = []
    current = None
    for line in output.splitlines():
        line = line.rstrip()
        if not line:
            continue
        match = FILE_LINE.match(line)
        if match:
            current = match.group(1).strip("'")
            continue
        if CLEAN_HUNK.match(line):
            continue
        match = OFFSET_HUNK.match(line)
        if match:
            offset = int(match.group(3))
            problems.append("%s hunk #%s applies only at line %s, %d line%s away from its own"
                            % (current, match.group(1), match.group(2), abs(offset), "" if abs(offset) == 1 else "s"))
            continue
        match = FUZZ_HUNK.match(line)
        if match:
            problems.append("%s hunk #%s applies only with fuzz %s" % (current, match.group(1), match.group(3)))
            continue
        match = FAILED_HUNK.match(line)
        if match:
            problems.append("%s hunk #%s does not apply at line %s" % (current, match.group(1), match.group(2)))
            continue
        if line.endswith("saving rejects to file %s.rej" % current) or "hunks FAILED" in line or "hunk FAILED" in line:
            continue
        problems.append("%s: %s" % (current or patch, line))
    return problems


def apply(patch, dest):
    for dry_run in (True, False):
        command = PATCH_COMMAND + (["--dry-run"] if dry_run else []) + ["-d", dest, "-i", os.path.abspath(patch)]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        problems = read_report(patch, result.stdout)
        if result.returncode != 0 and not problems:
            problems.append("patch ended with status %d" % result.returncode)
        if problems:
            raise PatchError("%s does not apply exactly to %s:\n  %s" % (patch, dest, "\n  ".join(problems)))


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dest", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()

    # a fresh copy of the frozen sources every time
    if os.path.exists(arguments.dest):
        shutil.rmtree(arguments.dest)
    for path in SOURCE_PATHS:
        shutil.copytree(os.path.join(arguments.root, path), os.path.join(arguments.dest, path))

    lines = []
    try:
        for patch in arguments.patches:
            files = patched_files(patch)
            check_paths(patch, files)
            apply(patch, arguments.dest)
            lines.append("%s %s %d files" % (digest(patch), patch, len(set(files))))
            print("eco: %s applied to %s (%d files)" % (patch, arguments.dest, len(set(files))))
    except PatchError as error:
        print("eco: %s" % error, file=sys.stderr)
        return 1

    with open(arguments.manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
