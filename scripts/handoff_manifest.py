#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its size, SHA-256 and the command that made it."""
import hashlib
import os
import subprocess
import sys

folder = sys.argv[1]
commands_path = os.path.join(folder, "commands.tsv")
manifest_path = os.path.join(folder, "manifest.tsv")

commands = {}
with open(commands_path) as table:
    for line in table:
        path, command = line.rstrip("\n").split("\t", 1)
        commands[path] = command


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


commit = git("rev-parse", "HEAD").strip()
changed = [line.strip() for line in git("status", "--porcelain").splitlines()]

rows = []
problems = []
for root, _, names in os.walk(folder):
    for name in sorted(names):
        full = os.path.join(root, name)
        path = os.path.relpath(full, folder)
        if path in ("commands.tsv", "manifest.tsv"):
            continue
        if path not in commands:
            problems.append(f"no command recorded for {path}")
            continue
        digest = hashlib.sha256()
        with open(full, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        rows.append((path, os.path.getsize(full), digest.hexdigest(), commands[path]))
problems += [f"{path} was recorded but is missing" for path in commands
             if not os.path.isfile(os.path.join(folder, path))]
if problems:
    for problem in problems:
        print(f"MANIFEST FAIL: {problem}")
    sys.exit(1)

with open(manifest_path, "w") as manifest:
    manifest.write(f"# Jerboa-CP hand-off, commit {commit}\n")
    if changed:
        manifest.write(f"# The work tree differed from that commit ({len(changed)} paths as git status shows them): "
                       f"{', '.join(changed)}\n")
    manifest.write("# The kit's SRAM views have no layout, so fakeram7_64x256, fakeram_256x64 and fakeregfile_128x64\n")
    manifest.write("# stay empty cells in both GDS files (tile/jcp_tile_gds.txt lists the tile's contents).\n")
    manifest.write("# kit/ holds the kit's SEQ libraries without the condition on each clock gate's CLK to GCLK arcs,\n")
    manifest.write("# which OpenSTA disables while scan_en is held at 1; every plain SDC is timed with them.\n")
    manifest.write("# The kit has one set of extraction rules, so the slow, typical and fast SPEF hold the same parasitics.\n")
    manifest.write("path\tbytes\tsha256\tcommand\n")
    for path, size, digest, command in sorted(rows):
        manifest.write(f"{path}\t{size}\t{digest}\t{command}\n")
print(f"{manifest_path}: {len(rows)} files, commit {commit}{' with local changes' if changed else ''}")
