"""Holds the inputs that build release 1.3's block, and so release 1.4, to a commit.

Release 1.4 is release 1.3's masks changed in metal, so every file that builds release 1.3's block
or the ECO on it stays as it was at release 1.4's build commit while the speed grade 1100 is worked
on: the RTL, design.json, the SDC, the flow's hooks and settings, the ECO's scripts and patches and
the two sign-off configurations. The Makefile may gain only the line that includes the grade's part.
Each file is compared byte for byte with the commit's, and a file added to or removed from one of the
folders fails too. Exits 1 on any difference, and on any git error.
"""
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Folders whose whole content builds release 1.3's block or release 1.4's ECO.
FOLDERS = ["rtl", "constraints", "flow", "eco"]
# Single files among them.
FILES = [
    "design.json",
    "scripts/eco_sources.sh",
    "signoff/jihlava_psr.toml",
    "signoff/jihlava_psr_eco.toml",
    "signoff/jihlava_psr.limits.toml",
]
# Lines that the Makefile may have gained since the commit.
MAKEFILE_ADDED = {"include grade1100/grade.mk"}


def git(*arguments, binary=False):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


def tree(commit, folder):
    names = git("ls-tree", "-r", "--name-only", commit, "--", folder).split()
    if not names:
        raise RuntimeError(f"{folder} holds no file at {commit}")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--commit", default="1846525", help="release 1.4's build commit")
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout to compare (default: this one)")
    arguments = parser.parse_args()
    root = arguments.root
    commit = arguments.commit

    failures = []
    compared = 0
    names = set(FILES)
    for folder in FOLDERS:
        at_commit = tree(commit, folder)
        here = {str(path.relative_to(root)) for path in (root / folder).rglob("*")
                if path.is_file() and "__pycache__" not in path.parts}
        for name in sorted(here - at_commit):
            failures.append(f"{name}: added since {commit}")
        for name in sorted(at_commit - here):
            failures.append(f"{name}: removed since {commit}")
        names |= at_commit & here
    for name in sorted(names):
        path = root / name
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        if path.read_bytes() != git("show", f"{commit}:{name}", binary=True):
            failures.append(f"{name}: differs from {commit}")
        compared += 1

    old = git("show", f"{commit}:Makefile").splitlines()
    new = (root / "Makefile").read_text().splitlines()
    kept = [line for line in new if line.strip() not in MAKEFILE_ADDED]
    if kept != old:
        for number, (a, b) in enumerate(zip(old, kept), 1):
            if a != b:
                failures.append(f"Makefile: line {number} differs from {commit}: {b!r}")
                break
        else:
            failures.append(f"Makefile: {len(kept)} lines against {len(old)} at {commit}, besides the grade's include")
    compared += 1

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"base inputs: {compared} files compared with {commit}, {len(failures)} differences: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"base inputs: error: {error}")
        sys.exit(1)
