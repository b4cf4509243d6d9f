#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "jihlava_psr"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "mbist")
MANIFEST = "MANIFEST"

VIEWS = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
VIEWS += [f"{DESIGN}_{corner}{kind}" for corner in CORNERS for kind in (".lib", "_early.lib", ".spef")]
VIEWS += [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
NOTES = ["doc/integration.rst", "doc/power.rst", "doc/interface.rst", "runs/ir-drop.png", "runs/spare-map.png"]


class PackageError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise PackageError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# BUILD AGAINST CHECKOUT
# Each stage stamp holds the checksums of the sources that its stage was built from, so the views
# stand for this checkout only where every stamp still matches the files here. A build from sources
# laid out elsewhere (the speed grade's, in build/grade1100/src) gives that folder as the base of the
# stamps' paths, laid out again from this checkout first.
def stamps_match(stamps, base=ROOT):
    files = sorted(stamps.glob("*.sha256"))
    if not files:
        raise PackageError(f"no stage stamps in {stamps}")
    checked = 0
    for stamp in files:
        for line in stamp.read_text().splitlines():
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match:
                continue
            path = base / match.group(2)
            if not path.is_file() or sha256(path) != match.group(1):
                raise PackageError(f"{match.group(2)} differs from the build's {stamp.name}: run make first")
            checked += 1
    return len(files), checked


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views and notes with a manifest.")
    parser.add_argument("--views", type=Path, default=ROOT / "build/views")
    parser.add_argument("--stamps", type=Path, default=ROOT / "build/stamps")
    parser.add_argument("--stamps-base", type=Path, default=ROOT, help="folder that the stamps' paths are relative to")
    parser.add_argument("--notes", nargs="+", default=NOTES, help="documents and pictures, relative to the checkout")
    parser.add_argument("--generated", type=Path, default=Path("doc/generated"),
                        help="folder of the generated tables, relative to the checkout")
    parser.add_argument("--block", default=DESIGN, help="name of the block in the manifest")
    parser.add_argument("--target", default="package", help="make target named in the manifest")
    parser.add_argument("--out", type=Path, default=ROOT / "build/package")
    parser.add_argument("--run", required=True, help="name of the run that built the block")
    parser.add_argument("--built", required=True, help="commit that the block was built from")
    arguments = parser.parse_args()

    if not arguments.run or not arguments.built:
        raise PackageError("give the run and the commit that built the block (RUN=, BUILT=)")
    commit = git("rev-parse", "HEAD").strip()
    # The tables' own folder alone, so that another block's tables in a folder below do not count
    generated = arguments.generated.as_posix()
    changed = git("status", "--porcelain", "--untracked-files=all", "--", *arguments.notes,
                  f":(glob){generated}/*").strip()
    if changed:
        raise PackageError(f"the notes differ from commit {commit[:7]}:\n{changed}")
    built = git("rev-parse", "--verify", f"{arguments.built}^{{commit}}").strip()
    stamp_count, source_count = stamps_match(arguments.stamps, arguments.stamps_base.resolve())

    missing = [name for name in VIEWS if not (arguments.views / name).is_file()]
    notes = arguments.notes + sorted(str(path.relative_to(ROOT)) for path in (ROOT / generated).glob("*.rst"))
    missing += [name for name in notes if not (ROOT / name).is_file()]
    if missing:
        raise PackageError(f"missing: {', '.join(missing)}")

    out = arguments.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    sources = [(arguments.views / name, name) for name in VIEWS] + [(ROOT / name, name) for name in notes]
    lines = [f"# {arguments.block} hand-off package, written by make {arguments.target}",
             f"block {arguments.block}",
             f"run {arguments.run}",
             f"built {built}",
             f"commit {commit}",
             f"stamps {stamp_count} stages, {source_count} sources equal to commit {commit[:7]}",
             f"written {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())}",
             "# size  sha256  file"]
    for source, name in sources:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        lines.append(f"{target.stat().st_size}  {sha256(target)}  {name}")
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"package {out}: {len(sources)} files, run {arguments.run}, built from {built[:7]}, commit {commit[:7]}")
    print("PACKAGE WRITTEN")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PackageError, OSError) as error:
        print(f"error: {error}")
        print("PACKAGE FAIL")
        sys.exit(1)
