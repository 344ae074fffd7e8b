#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SEED = re.compile(r"\+verilator\+seed\+\d+")
FILL = re.compile(r"\+verilator\+rand\+reset\+\d")


# The command of each run is sign-off's own repeat file with another start.
def command_for(template, start):
    if not SEED.search(template) or not FILL.search(template):
        raise ValueError("no start options in the command")
    fill = "+verilator+rand+reset+1" if start == "ones" else "+verilator+rand+reset+2"
    seed = 1 if start == "ones" else start
    command = FILL.sub(fill, template)
    return SEED.sub(f"+verilator+seed+{seed}", command)


# The simulator's report ("- " lines) and sign-off's probe ("SIGNOFF " lines) follow the bench's last line.
def verdict(log):
    lines = [line.strip() for line in log.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("SIGNOFF ")]
    if not lines:
        return "no output"
    if any(line.startswith("BENCH FAIL") or "%Error" in line or "$error" in line
           or "Assertion failed" in line for line in lines):
        failure = next(line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line
                       or "Assertion failed" in line or "$error" in line)
        return failure[:200]
    if lines[-1] != "BENCH PASS":
        return f"last line: {lines[-1][:160]}"
    return "pass"


def run(job):
    name, start, command, log_path, timeout = job
    try:
        result = subprocess.run(["bash", "-c", command], capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = verdict(text) if result.returncode == 0 else f"exit {result.returncode}: " + verdict(text)
    except subprocess.TimeoutExpired:
        text = ""
        status = f"time-out after {timeout} s"
    log_path.write_text(text)
    return name, start, status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gatesim", type=Path, help="a netlist's folder of a sign-off gatesim run")
    parser.add_argument("out", type=Path)
    parser.add_argument("--starts", type=int, default=40)
    parser.add_argument("--runs", nargs="*", help="run names; default: every run of the folder")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    templates = {}
    for path in sorted(args.gatesim.glob("run.*.seed1.log.cmd")):
        templates[path.name[len("run."):-len(".seed1.log.cmd")]] = path.read_text().strip()
    names = args.runs if args.runs else sorted(templates)
    missing = [name for name in names if name not in templates]
    if not templates or missing:
        sys.exit(f"gatesim starts: no repeat file for {', '.join(missing) or 'any run'} in {args.gatesim}")

    args.out.mkdir(parents=True, exist_ok=True)
    jobs = []
    for name in names:
        for start in ["ones"] + list(range(1, args.starts + 1)):
            try:
                command = command_for(templates[name], start)
            except ValueError as error:
                sys.exit(f"gatesim starts: {name}: {error}")
            label = "ones" if start == "ones" else f"seed{start}"
            jobs.append((name, label, command, args.out / f"run.{name}.{label}.log", args.timeout))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))

    failed = [result for result in results if result[2] != "pass"]
    with open(args.out / "starts.csv", "w") as table:
        table.write("run,start,verdict\n")
        for name, start, status in results:
            table.write(f'{name},{start},"{status}"\n')
    for name in names:
        count = sum(1 for result in results if result[0] == name and result[2] == "pass")
        print(f"{name}: {count} of {args.starts + 1} starts pass")
    for name, start, status in failed:
        print(f"FAIL {name} {start}: {status}")
    print(f"gatesim starts: {len(results) - len(failed)} of {len(results)} runs pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
