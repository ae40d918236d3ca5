#!/usr/bin/env python3
# Stage runner

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(inputs, command):
    summary = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        summary.update(name.encode())
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        summary.update(hashlib.sha256(path.read_bytes()).digest())
    summary.update(" ".join(command).encode())
    for key in sorted(os.environ):
        if key.startswith("FLOW_") or key.startswith("SYNTH_"):
            summary.update(f"{key}={os.environ[key]}".encode())
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    # Skip a stage whose inputs are unchanged and whose outputs exist. Content, not dates, decides,
    # so a touched file or a fresh clone with old outputs does not rerun a stage.
    stamp = Path(arguments.stamp)
    current = digest(arguments.input, command)
    outputs_present = all(Path(name).exists() for name in arguments.output)
    if stamp.is_file() and stamp.read_text().strip() == current and outputs_present:
        print(f"{arguments.name}: unchanged")
        return 0

    # Run it and keep the stamp only on success
    print(f"{arguments.name}: running, log in {arguments.log}", flush=True)
    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        lines = Path(arguments.log).read_text(errors="replace").splitlines()
        print("\n".join(lines[-30:]))
        print(f"{arguments.name}: failed with exit {result.returncode}")
        return 1
    missing = [name for name in arguments.output if not Path(name).exists()]
    if missing:
        print(f"{arguments.name}: finished but did not write {' '.join(missing)}")
        return 1
    stamp.write_text(current + "\n")
    print(f"{arguments.name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
