# Hand-off files and manifest

import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: FAIL git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def shown(path):
    full = os.path.abspath(path)
    return os.path.relpath(full) if full.startswith(os.getcwd() + os.sep) else full


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


parser = argparse.ArgumentParser(description="Copy the hand-off files into one folder and list each "
                                 "with its checksum, the commit and the run that made it")
parser.add_argument("--folder", required=True)
parser.add_argument("--run", default="", help="name of the run record that signs off")
parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "LOG"),
                    help="a file to hand off, where it comes from, and the log of the step that wrote it "
                    "(- for a file of the repository)")
parser.add_argument("--expect", nargs=2, action="append", default=[], metavar=("LOG", "TEXT"),
                    help="a line that the log must contain")
arguments = parser.parse_args()

# Check every source and log before anything is copied
problems = []
names = set()
for name, source, log in arguments.file:
    if name in names:
        problems.append(f"{name} is listed twice")
    names.add(name)
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        problems.append(f"{name}: {source} is missing or empty")
    if log != "-" and not os.path.isfile(log):
        problems.append(f"{name}: the log {log} is missing")
for log, text in arguments.expect:
    if not os.path.isfile(log) or not any(text in line for line in open(log, errors="replace")):
        problems.append(f"{log} does not say '{text}'")
if not arguments.file:
    problems.append("no file is listed")
for problem in problems:
    print(f"handoff_manifest: FAIL {problem}")
if problems:
    sys.exit(1)

# Record the commit, and whether the tree differs from it
commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
tree = f"dirty, {len(changed)} files differ from the commit or are not in it" if changed else "clean"
print(f"handoff_manifest: commit {commit}, tree {tree}")

# Copy each file and take its checksum from the copy
os.makedirs(arguments.folder, exist_ok=True)
rows = []
for name, source, log in arguments.file:
    target = os.path.join(arguments.folder, name)
    shutil.copyfile(source, target)
    if os.path.getsize(target) != os.path.getsize(source):
        sys.exit(f"handoff_manifest: FAIL the copy of {source} is incomplete")
    if log == "-" and git("status", "--porcelain", "--", source).strip():
        made_by = f"repository, changed since {commit[:12]}"
    elif log == "-":
        made_by = f"repository at {commit[:12]}"
    else:
        made_by = f"{shown(log)} ({stamp(log)})"
    rows.append((name, str(os.path.getsize(target)), sha256(target), shown(source), made_by))
    print(f"handoff_manifest: {name} {rows[-1][1]} bytes from {rows[-1][3]}")

# Write the manifest and point out files in the folder that it does not list
manifest = os.path.join(arguments.folder, "manifest.txt")
with open(manifest, "w") as output:
    output.write("# Hawfinch-PAT hand-off manifest, written by scripts/handoff_manifest.py\n")
    output.write(f"# commit {commit}\n")
    output.write(f"# tree {tree}\n")
    output.write(f"# run {arguments.run or 'not named'}\n")
    output.write(f"# written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}\n")
    output.write("# file\tbytes\tsha256\tsource\tmade by\n")
    for row in rows:
        output.write("\t".join(row) + "\n")
for name in sorted(set(os.listdir(arguments.folder)) - names - {"manifest.txt"}):
    print(f"handoff_manifest: note, {name} is in {arguments.folder} but not in the manifest")
print(f"handoff_manifest: wrote {manifest}, {len(rows)} files")
