#!/usr/bin/env python3
# Random workload patterns over many seeds of the fabric bench, in parallel runs, each pattern
# after earlier traffic with a coprocessor stall unless --from-reset is given

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

RESULT = re.compile(r"^workload pattern (\d+) (PASS|FAIL): (\d+) requests \(([\d.]+) a cycle\), "
                    r"(\d+) responses \(([\d.]+) a cycle\).*; replay (\+.*)$")
HEADER = re.compile(r"^workload pattern (\d+), (.*?): (\+offsets=.*)$")
DRAIN = re.compile(r"\+early_drain=([01])\b")
GROUPS = {"1": "after the drain", "0": "before the drain", None: "from reset"}


def run_seed(binary, seed, count, period, earlier, timeout, log):
    command = [binary, "+test=workload", "+fixed_patterns=0", f"+random_patterns={count}", f"+seed={seed}",
               f"+random_earlier={int(earlier)}", f"+period_ns={period}"]
    problem = None
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
        output = done.stdout
        if done.returncode != 0:
            problem = f"exit code {done.returncode}"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        problem = f"timed out after {timeout} s"
    text = output.decode(errors="replace")
    log.write_text(text)
    return text, problem


def judge(seed, count, text, problem):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    headers = {}
    results = []
    problems = []

    for line in lines:
        header = HEADER.match(line)
        if header:
            headers[int(header.group(1))] = (header.group(2), header.group(3))
        result = RESULT.match(line)
        if result:
            number = int(result.group(1))
            name, replay = headers.get(number, ("pattern %d" % number, ""))
            drain = DRAIN.search(replay)
            results.append({"seed": seed, "name": name, "group": GROUPS[drain.group(1) if drain else None],
                            "met": result.group(2) == "PASS", "requests": int(result.group(3)),
                            "requests_rate": float(result.group(4)), "responses": int(result.group(5)),
                            "responses_rate": float(result.group(6)), "replay": result.group(7)})

    # A run that cannot be read fails, whatever its patterns gave
    last = lines[-1] if lines else ""
    if problem:
        problems.append(f"seed {seed}: {problem}")
    if len(results) != count:
        unfinished = [f"{name}: {replay}" for number, (name, replay) in sorted(headers.items())
                      if number > len(results)]
        problems.append(f"seed {seed}: {len(results)} of {count} pattern results"
                        + (f", stopped in {unfinished[0]}" if unfinished else ""))
    if not last.startswith("BENCH PASS") and not last.startswith("BENCH FAIL"):
        problems.append(f"seed {seed}: no BENCH verdict at the end of the log")
    elif last.startswith("BENCH FAIL") and all(result["met"] for result in results):
        errors = [line for line in lines if line.startswith("ERROR")]
        problems.append(f"seed {seed}: {errors[0] if errors else last}")
    return results, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("--patterns", type=int, default=512)
    parser.add_argument("--per-run", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--first-seed", type=int, default=1001)
    parser.add_argument("--period", default="0.84")
    parser.add_argument("--from-reset", action="store_true", help="no earlier traffic before the patterns")
    parser.add_argument("--tags", default="128", help="for the replay command only")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--logs", default="build/tb/sweep")
    options = parser.parse_args()

    logs = pathlib.Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)
    counts = [options.per_run] * (options.patterns // options.per_run)
    if options.patterns % options.per_run:
        counts.append(options.patterns % options.per_run)
    seeds = [options.first_seed + n for n in range(len(counts))]
    start = "from reset" if options.from_reset else "after earlier traffic"
    print(f"sweep: {options.patterns} random patterns {start} in {len(seeds)} runs (seeds {seeds[0]} to "
          f"{seeds[-1]}), {options.jobs} at a time, logs in {logs}", flush=True)

    results = []
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = {pool.submit(run_seed, options.binary, seed, count, options.period, not options.from_reset,
                            options.timeout, logs / f"seed-{seed}.log"): (seed, count)
                for seed, count in zip(seeds, counts)}
        for run in concurrent.futures.as_completed(runs):
            seed, count = runs[run]
            text, problem = run.result()
            seed_results, seed_problems = judge(seed, count, text, problem)
            results += seed_results
            problems += seed_problems

    # Summary
    failed = [result for result in results if not result["met"]]
    print(f"patterns counted: {len(results)} of {options.patterns}, {len(failed)} failing")

    # Start of each pattern, as its header line gives it
    groups = ["from reset"] if options.from_reset else ["after the drain", "before the drain"]
    groups += sorted({result["group"] for result in results} - set(groups))
    for group in groups:
        members = [result for result in results if result["group"] == group]
        print(f"patterns {group}: {len(members)} counted, "
              f"{sum(not result['met'] for result in members)} failing")
    if results:
        worst_requests = min(results, key=lambda result: result["requests_rate"])
        worst_responses = min(results, key=lambda result: result["responses_rate"])
        print(f"worst requests a cycle {worst_requests['requests_rate']:.4f} "
              f"(seed {worst_requests['seed']}, {worst_requests['name']}): {worst_requests['replay']}")
        print(f"worst responses a cycle {worst_responses['responses_rate']:.4f} "
              f"(seed {worst_responses['seed']}, {worst_responses['name']}): {worst_responses['replay']}")
    for result in sorted(failed, key=lambda result: result["responses_rate"]):
        print(f"FAIL seed {result['seed']} {result['name']}: {result['requests']} requests, "
              f"{result['responses']} responses: make sim-one SIM_TAGS={options.tags} SIM_TEST=workload "
              f"SIM_ARGS='{result['replay']}'")
    for problem in problems:
        print(f"ERROR {problem}")
    if failed or problems or not results:
        print("sweep FAIL")
        return 1
    print("sweep PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
