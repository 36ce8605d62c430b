#!/usr/bin/env python3
"""Runs the held-wiring route until it is clean, releasing the held nets that stand in its way."""
import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys


def names(path):
    path = pathlib.Path(path)
    return set(path.read_text().split()) if path.exists() else set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the ECO's build folder")
    parser.add_argument("--tries", type=int, default=6)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the route session's command line")
    options = parser.parse_args()
    folder = pathlib.Path(options.dir)
    command = [word for word in options.command if word != "--"]
    log = folder / "route.log"
    report = folder / "eco_route_drc.rpt"
    blocked = folder / "eco_blocked.txt"
    released = folder / "eco_released.txt"
    windows = folder / "eco_windows.txt"
    for path in (blocked, released, windows):
        path.write_text("")
    for old in list(folder.glob("route_try*")) + [folder / "eco_routed_nets.txt"]:
        old.unlink(missing_ok=True)

    for attempt in range(1, options.tries + 1):
        report.unlink(missing_ok=True)
        with open(log, "w") as output:
            status = subprocess.run(shlex.join(command), shell=True, stdout=output, stderr=subprocess.STDOUT).returncode
        shutil.copy(log, folder / f"route_try{attempt}.log")
        if status == 0:
            print(f"eco route: try {attempt} is clean")
            return
        text = log.read_text()
        shut_in = set(re.findall(r"No access point for ([^/\s]+)/", text))
        violations = report.read_text() if report.exists() else ""
        if violations:
            shutil.copy(report, folder / f"route_try{attempt}.drc")
        in_violations = set(re.findall(r"net:(\S+)", violations))
        new_blocked = shut_in - names(blocked)
        new_released = in_violations - names(released)
        held = new_released - names(folder / "eco_routed_nets.txt")
        boxes = []
        if violations and not held and not new_blocked:
            # Only routed nets meet in what is left: the held wiring round
            # those boxes is routed too.
            boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", violations)
        if not new_blocked and not held and not boxes:
            sys.exit(f"eco route: try {attempt} failed with nothing left to release; see {log}")
        with open(blocked, "a") as output:
            output.writelines(f"{name}\n" for name in sorted(new_blocked))
        with open(released, "a") as output:
            output.writelines(f"{name}\n" for name in sorted(new_released))
        with open(windows, "a") as output:
            output.writelines(" ".join(box) + "\n" for box in boxes)
        print(f"eco route: try {attempt}: {len(new_blocked)} cells shut in, {len(held)} held nets "
              f"in violations, {len(boxes)} violation boxes")
    sys.exit(f"eco route: not clean after {options.tries} tries; see {log}")


if __name__ == "__main__":
    main()
