#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py
# File list, sizes and checksums of the hand-off
# =============================================================================

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="hand-off folder")
parser.add_argument("files", nargs="+", help="views, relative to the folder")
parser.add_argument("--source", action="append", default=[], metavar="NAME=PATH",
                    help="input the views were made from, listed with its checksum")
args = parser.parse_args()


def stop(message):
    sys.exit(f"handoff_manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


# -----------------------------------------------------------------------------
# Checkout
# -----------------------------------------------------------------------------

commit = git("rev-parse", "HEAD").strip()
status = git("status", "--porcelain").splitlines()
changed = [line[3:] for line in status if not line.startswith("??")]
untracked = [line[3:] for line in status if line.startswith("??")]

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

rows = []
for name in args.files:
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path):
        stop(f"view {path} is missing")
    size = os.path.getsize(path)
    if size == 0:
        stop(f"view {path} is empty")
    rows.append((name, size, sha256(path)))

sources = []
for entry in args.source:
    name, _, path = entry.partition("=")
    if not path or not os.path.isfile(path):
        stop(f"source {entry} is missing")
    sources.append((name, path, os.path.getsize(path), sha256(path)))

listed = {name for name, size, digest in rows} | {"MANIFEST"}
unlisted = []
for directory, _, names in os.walk(args.folder):
    for name in names:
        relative = os.path.relpath(os.path.join(directory, name), args.folder)
        if relative not in listed:
            unlisted.append(relative)

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

width = max(len(name) for name, size, digest in rows)
with open(os.path.join(args.folder, "MANIFEST"), "w") as out:
    out.write("# Hand-off of tical, written by scripts/handoff_manifest.py\n")
    out.write(f"commit   {commit}\n")
    out.write(f"changed  {' '.join(changed) if changed else 'none'}\n")
    out.write(f"new      {' '.join(untracked) if untracked else 'none'}\n")
    out.write(f"written  {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}\n")
    out.write("\n# source  path  bytes  sha256\n")
    for name, path, size, digest in sources:
        out.write(f"source {name} {path} {size} {digest}\n")
    out.write("\n# file  bytes  sha256\n")
    for name, size, digest in rows:
        out.write(f"{name:{width}}  {size:>11}  {digest}\n")
    for name in sorted(unlisted):
        out.write(f"# unlisted: {name}\n")

print(f"handoff_manifest: {len(rows)} files, commit {commit[:12]}"
      f"{', changed: ' + ' '.join(changed) if changed else ''}")
