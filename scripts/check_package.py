#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from package import MANIFEST, NOTES, VIEWS, sha256

ROOT = Path(__file__).resolve().parent.parent
HEADER = ("block", "run", "built", "commit", "stamps", "written")


def read_manifest(path, failures):
    header, files = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+)  ([0-9a-f]{64})  (\S+)", line)
        if match:
            files[match.group(3)] = (int(match.group(1)), match.group(2))
            continue
        key, _, value = line.partition(" ")
        if key in HEADER and value:
            header[key] = value
        else:
            failures.append(f"{MANIFEST} line {number} is not understood: {line}")
    for key in HEADER:
        if key not in header:
            failures.append(f"{MANIFEST} names no {key}")
    return header, files


def main():
    parser = argparse.ArgumentParser(description="The hand-off package against its manifest, then its views read back.")
    parser.add_argument("--package", type=Path, default=ROOT / "build/package")
    parser.add_argument("--work", type=Path, default=ROOT / "build/package-check")
    parser.add_argument("--notes", nargs="+", default=NOTES, help="documents and pictures that the package must hold")
    arguments = parser.parse_args()
    package = arguments.package.resolve()
    failures = []

    # MANIFEST
    manifest = package / MANIFEST
    if not manifest.is_file():
        print(f"error: no {manifest}")
        print("PACKAGE CHECK FAIL")
        return 1
    header, files = read_manifest(manifest, failures)
    present = {str(path.relative_to(package)) for path in package.rglob("*") if path.is_file()} - {MANIFEST}
    for name in sorted(set(VIEWS) | set(arguments.notes)):
        if name not in files:
            failures.append(f"{MANIFEST} does not list {name}")
    for name in sorted(present - set(files)):
        failures.append(f"{name} is in the package but not in {MANIFEST}")
    for name, (size, digest) in sorted(files.items()):
        path = package / name
        if not path.is_file():
            failures.append(f"{name} is listed but missing")
        elif path.stat().st_size != size or sha256(path) != digest:
            failures.append(f"{name} differs from {MANIFEST} (size {path.stat().st_size}, listed {size})")
    print(f"manifest: {len(files)} files, run {header.get('run', '?')}, built from {header.get('built', '?')[:7]}, "
          f"commit {header.get('commit', '?')[:7]}")

    # VIEWS READ BACK
    arguments.work.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(ROOT / "scripts/check_views.py"), "--views", str(package),
               "--work", str(arguments.work.resolve())]
    result = subprocess.run(command, cwd=ROOT, env=os.environ, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode or not result.stdout.rstrip().endswith("VIEWS CHECK PASS"):
        failures.append(f"the views read back did not pass (exit {result.returncode}) {result.stderr.strip()}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"PACKAGE CHECK {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
