#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff/jihlava_psr.toml"
PEAK_MARKS = re.compile(r'^(from_ns|to_ns) = "peak_(start|end)_ns"$', re.M)


# The sign-off configuration averages power between the peak run's peak marks. The copy written here
# differs only in its window, which names another pair of marks that the peak run prints.
def main():
    parser = argparse.ArgumentParser(description="Sign-off configuration for another window of the peak run.")
    parser.add_argument("window", help="prefix of the bench's marks, as in bist for bist_start_ns and bist_end_ns")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--config", type=Path, default=CONFIG)
    arguments = parser.parse_args()

    if not re.fullmatch(r"[a-z]+", arguments.window):
        print(f"error: window {arguments.window!r} is not a mark prefix")
        return 1
    config = arguments.config.resolve()
    text = config.read_text()
    marks = PEAK_MARKS.findall(text)
    if sorted(marks) != [("from_ns", "start"), ("to_ns", "end")]:
        print(f"error: {config.relative_to(ROOT)} has no single pair of peak marks in [power]")
        return 1

    text = PEAK_MARKS.sub(lambda match: f'{match.group(1)} = "{arguments.window}_{match.group(2)}_ns"', text)
    top_level = re.split(r"^\[", text, maxsplit=1, flags=re.M)[0]
    if not re.search(r"^name = ", top_level, flags=re.M):
        text = re.sub(r"^include = ", 'name = "jihlava_psr"\ninclude = ', text, count=1, flags=re.M)
    power = tomllib.loads(text)["power"]
    if (power["from_ns"], power["to_ns"]) != (f"{arguments.window}_start_ns", f"{arguments.window}_end_ns"):
        print("error: the window did not land in [power]")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"{arguments.out}: power from {power['from_ns']} to {power['to_ns']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
