#!/usr/bin/env python3
# FO4 corner study
import argparse
import math
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = ["lvt", "rvt", "slvt"]
VOLTAGES = [0.63, 0.605]
TEMPERATURES = [-40, 0, 25, 60, 100]
REFERENCE = (0.63, 100)
FINS = 3
FANOUT = 4
STAGES = 5
MEASURED_STAGE = 3

DECK = """\
* FO4 inverter chain, {flavour}, SS, {volts} V, {temp} C
.include {models}
.temp {temp}
.subckt stage a y vdd vss
Nn y a vss vss nmos_{flavour} nfin={fins} l=20n
Np y a vdd vdd pmos_{flavour} nfin={fins} l=20n
.ends
vdd vdd 0 {volts}
vin n0 0 pulse(0 {volts} 50p 20p 20p 400p 800p)
{chain}
.tran 0.2p 1000p
.control
run
meas tran fall trig v(n{before}) val={half} rise=1 targ v(n{after}) val={half} fall=1
meas tran rise trig v(n{before}) val={half} fall=1 targ v(n{after}) val={half} rise=1
.endc
.end
"""


def chain_lines():
    lines = []
    for stage in range(1, STAGES + 1):
        lines.append(f"x{stage} n{stage - 1} n{stage} vdd 0 stage")
        for load in range(1, FANOUT):
            lines.append(f"x{stage}_{load} n{stage - 1} d{stage}_{load} vdd 0 stage")
    return "\n".join(lines)


def deck_name(flavour, volts, temp):
    sign = "m" if temp < 0 else ""
    return f"fo4_{flavour}_{int(round(volts * 1000))}mv_{sign}{abs(temp)}c"


def run_one(out, models, flavour, volts, temp):
    name = deck_name(flavour, volts, temp)
    text = DECK.format(flavour=flavour, volts=volts, temp=temp, models=models, fins=FINS,
                       chain=chain_lines(), half=volts / 2,
                       before=MEASURED_STAGE - 1, after=MEASURED_STAGE)
    (out / f"{name}.sp").write_text(text)
    result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=out, capture_output=True, text=True)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    found = dict(re.findall(r"^(fall|rise)\s*=\s*([-+0-9.eE]+)", result.stdout, re.MULTILINE))
    if result.returncode != 0 or len(found) != 2:
        return name, None
    return name, (float(found["fall"]) + float(found["rise"])) / 2 * 1e12


def main():
    parser = argparse.ArgumentParser(description="FO4 stage delay at SS over supply and temperature")
    parser.add_argument("--out", default="build/corner", help="folder for decks and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--volts", type=float, nargs="+", default=VOLTAGES,
                        help="supplies to simulate besides 0.63 V")
    args = parser.parse_args()
    voltages = [REFERENCE[0]] + [v for v in args.volts if v != REFERENCE[0]]

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
    models = pdk / "models" / "ngspice" / "7nm_SS.pm"
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Load the BSIM-CMG model, one thread a deck
    osdi = pdk / "models" / "osdi" / "bsimcmg.osdi"
    (out / ".spiceinit").write_text(f"set num_threads=1\nosdi {osdi}\n")

    # Run every deck
    points = [(f, v, t) for f in FLAVOURS for v in voltages for t in TEMPERATURES]
    print(f"corner study: {len(points)} decks in {out}", flush=True)
    delays = {}
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, out, models, *point): point for point in points}
        for future in concurrent.futures.as_completed(futures):
            point = futures[future]
            name, delay = future.result()
            if delay is None:
                failed.append(name)
                print(f"  {name}: FAILED (see {name}.log)", flush=True)
            else:
                delays[point] = delay
                print(f"  {name}: {delay:.2f} ps", flush=True)
    if failed:
        print(f"corner study: {len(failed)} simulations failed")
        return 1

    # Print the stage delay table
    print()
    print("stage delay (ps) and ratio to 0.63 V, 100 C")
    header = "flavour  volts " + "".join(f"{t:>14} C" for t in TEMPERATURES)
    print(header)
    worst = (0.0, None)
    for flavour in FLAVOURS:
        reference = delays[(flavour, *REFERENCE)]
        for volts in voltages:
            cells = []
            for temp in TEMPERATURES:
                ratio = delays[(flavour, volts, temp)] / reference
                cells.append(f"{delays[(flavour, volts, temp)]:8.2f} {ratio:5.3f}")
                if ratio > worst[0]:
                    worst = (ratio, (flavour, volts, temp))
            print(f"{flavour:<8} {volts:5.3f} " + " ".join(f"{c:>16}" for c in cells))

    # Report the worst ratio
    ratio, (flavour, volts, temp) = worst
    print()
    print(f"worst ratio {ratio:.3f} ({flavour}, {volts} V, {temp} C)")
    print(f"extra slow-corner setup derate {max(0, math.ceil((ratio - 1) * 100))}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
