#!/usr/bin/env python3
"""Hand-off records and manifest"""

import argparse
import datetime
import fnmatch
import hashlib
import json
import pathlib
import subprocess
import sys


def fail(message):
    print(f"handoff: manifest: FAIL {message}")
    sys.exit(1)


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.stdout.rstrip("\n") if result.returncode == 0 else ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def describe(source):
    """Name a source with its commit, or its digest and date, or its run's verdict."""
    path = pathlib.Path(source)
    if path.is_dir():
        report = path / "report.json"
        if not report.is_file():
            fail(f"source {source} is a folder without report.json")
        verdict = json.loads(report.read_text()).get("verdict")
        return f"sign-off run {source} ({verdict}, {utc(report.stat().st_mtime)})"
    if not path.is_file():
        fail(f"source {source} does not exist")
    if git("ls-files", "--error-unmatch", source):
        commit = git("log", "-1", "--format=%h %cs", "--", source) or "uncommitted"
        changed = " with uncommitted changes" if git("status", "--porcelain", "--", source) else ""
        return f"{source} (commit {commit}{changed})"
    date = f", {utc(path.stat().st_mtime)}" if path.stat().st_mtime > 86400 else ""
    return f"{source} (sha256 {sha256(path)}{date})"


parser = argparse.ArgumentParser()
parser.add_argument("--root", type=pathlib.Path, required=True)
commands = parser.add_subparsers(dest="command", required=True)
record = commands.add_parser("record")
record.add_argument("file")
record.add_argument("sources", nargs="+")
write = commands.add_parser("write")
write.add_argument("--expect", nargs="+", required=True)
write.add_argument("--folders", nargs="+", required=True)
args = parser.parse_args()
records = args.root / "work" / "records"

# Record where a file came from
if args.command == "record":
    path = pathlib.Path(args.file)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    relative = path.relative_to(args.root).as_posix()
    records.mkdir(parents=True, exist_ok=True)
    (records / (relative.replace("/", "+") + ".json")).write_text(json.dumps({"file": relative, "sources": args.sources}))
    sys.exit(0)

# List every file of the hand-off folders with its size and sources
files = sorted(path for folder in args.folders for path in (args.root / folder).rglob("*") if path.is_file())
known = {}
for path in records.glob("*.json"):
    entry = json.loads(path.read_text())
    known[entry["file"]] = entry["sources"]
problems = []
rows = []
sources = {}
for path in files:
    relative = path.relative_to(args.root).as_posix()
    size = path.stat().st_size
    if size == 0:
        problems.append(f"{relative} is empty")
    if relative not in known:
        problems.append(f"{relative} has no record of its source")
        continue
    numbers = [sources.setdefault(source, len(sources) + 1) for source in known[relative]]
    rows.append((relative, size, " ".join(str(number) for number in numbers)))
names = [row[0] for row in rows]
for pattern in args.expect:
    if not fnmatch.filter(names, pattern):
        problems.append(f"no file {pattern}")
if problems:
    for problem in problems:
        print(f"handoff: manifest: FAIL {problem}")
    sys.exit(1)

# Write the files, then their sources
commit = git("rev-parse", "--short", "HEAD")
changed = [line[3:] for line in git("status", "--porcelain", "--", "Makefile", "flow", "constraints", "rtl", "scripts").splitlines()]
width = max(len(name) for name in names)
lines = [
    "Dunedin-SPS hand-off views",
    "",
    f"Written {utc(datetime.datetime.now().timestamp())} by make handoff-views (scripts/handoff/manifest.py)",
    f"Checkout {commit}" + (", with uncommitted changes in " + ", ".join(changed) if changed
                            else ", clean in Makefile, flow/, constraints/, rtl/ and scripts/"),
    "",
    f"{'file':{width}}  {'bytes':>10}  sources",
]
lines += [f"{name:{width}}  {size:>10}  {numbers}" for name, size, numbers in rows]
lines += ["", "source"]
lines += [f"{number:>4}  {describe(source)}" for source, number in sources.items()]
(args.root / "MANIFEST").write_text("\n".join(lines) + "\n")
print(f"handoff: manifest: {len(rows)} files, {sum(row[1] for row in rows)} bytes, in {args.root / 'MANIFEST'}")
