#!/usr/bin/env python3
"""Latency and eligibility-loop figures of the choice harness, against their limits."""

import argparse
import re
import sys

STALL_LENGTHS = range(1, 13)

# fewest events behind a figure before it counts as measured
MIN_CHOICES = 500
MIN_AFTER_STALL = 20
MIN_LOOP_EVENTS = {"dequeue": 200, "enqueue": 200, "renew": 20}
MIN_BACK_TO_BACK = 1000


def parse(path):
    measures = {}
    problems = []
    ended = False
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("PROBE ERROR") or line.startswith("PROBE LOOP"):
                problems.append(line)
            elif re.match(r"^\s*(ERROR|FATAL)\b", line) or "assertion failed" in line:
                problems.append(line)
            if not line.startswith("MEASURE "):
                continue
            words = line.split()[1:]
            if words == ["end"]:
                ended = True
                continue
            try:
                if words[0] == "latency_histogram":
                    measures["latency_histogram"] = {
                        int(value): int(count) for value, count in (word.split(":") for word in words[1:])
                    }
                elif words[0] == "latency_after_stall":
                    measures[("latency_after_stall", int(words[1]))] = [int(word) for word in words[2:5]]
                elif words[0] == "loop":
                    measures[("loop", words[1])] = [int(word) for word in words[2:4]]
                else:
                    measures[words[0]] = [int(word) for word in words[1:]]
            except (ValueError, IndexError):
                problems.append("unparsed: " + line)
    return measures, problems, ended


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--latency-limit", type=int, default=8)
    parser.add_argument("--loop-limit", type=int, default=2)
    parser.add_argument("--stress", help="log of the queue manager run with choices back to back")
    options = parser.parse_args()

    try:
        measures, problems, ended = parse(options.log)
        stress = parse(options.stress) if options.stress else None
    except OSError as error:
        print(f"cannot read the log: {error}")
        print("LATENCY FAIL")
        return 1
    failed = False

    def figure(name, value, limit, events, minimum, note=""):
        nonlocal failed
        if value is None or value < 0:
            verdict = "FAIL (not measured)"
        elif events < minimum:
            verdict = f"FAIL (only {events} events, {minimum} needed)"
        elif value > limit:
            verdict = "FAIL"
        else:
            verdict = "pass"
        if verdict != "pass":
            failed = True
        shown = "-" if value is None else value
        print(f"{name:<38} {shown:>4}  limit {limit:<3} {events:>6} events  {verdict}{note}")

    for problem in problems[:10]:
        print(problem)
    if problems:
        failed = True
        print(f"{len(problems)} error lines in the log")
    if not ended:
        failed = True
        print("the harness did not reach its end")

    errors = measures.get("probe_errors", [None])[0]
    if errors != 0:
        failed = True
        print(f"probe errors: {errors}")

    value, events = measures.get("latency_max", [None, 0])
    figure("latency_choice_to_first_word", value, options.latency_limit, events, MIN_CHOICES)
    value, events = measures.get("latency_client_max", [None, 0])
    figure("latency_client_choice", value, options.latency_limit, events, MIN_CHOICES)
    for length in STALL_LENGTHS:
        value, events, runs = measures.get(("latency_after_stall", length), [None, 0, 0])
        figure(f"latency_after_stall_{length}", value, options.latency_limit, events, MIN_AFTER_STALL,
               f"  ({runs} stalls)")

    def loop_figures(measures, suffix):
        nonlocal failed
        for category, minimum in MIN_LOOP_EVENTS.items():
            value, events = measures.get(("loop", category), [None, 0])
            figure(f"loop_{category}_to_choice{suffix}", value, options.loop_limit, events, minimum)
        violations, cycles = measures.get("loop_violations", [None, 0])
        if violations is None or cycles == 0:
            failed = True
            print(f"{'loop_stale_flags' + suffix:<38}    -  the flags were never checked  FAIL")
        else:
            verdict = "pass" if violations == 0 else "FAIL"
            failed |= violations != 0
            print(f"{'loop_stale_flags' + suffix:<38} {violations:>4}  limit 0   {cycles:>6} cycles  {verdict}")

    loop_figures(measures, "")

    # choices back to back, from the queue manager alone
    if stress:
        stress, stress_problems, stress_ended = stress
        for problem in stress_problems[:10]:
            print(problem)
        if stress_problems or not stress_ended or stress.get("probe_errors", [None])[0] != 0:
            failed = True
            print("the back-to-back run has errors or did not reach its end")
        loop_figures(stress, "_back_to_back")
        spacing, close = stress.get("choice_spacing_min", [None, 0])
        verdict = "pass" if spacing == 2 and close >= MIN_BACK_TO_BACK else "FAIL (the loop was not run at full rate)"
        failed |= verdict != "pass"
        print(f"{'choices_two_cycles_apart':<38} {close:>4}  of at least {MIN_BACK_TO_BACK}  {verdict}")

    # not limited
    histogram = measures.get("latency_histogram", {})
    print("latency histogram (cycles:choices): " + " ".join(f"{key}:{histogram[key]}" for key in sorted(histogram)))
    raw = measures.get("latency_raw_max", [None])[0]
    print(f"latency with odu_ready low counted: max {raw}")
    spacing = measures.get("choice_spacing_min", [None])[0]
    print(f"closest choices in the run: {spacing} cycles apart")
    wait = measures.get("link_wait_max", [None])[0]
    print(f"frame stored to its link: at most {wait} cycles waiting for the state port")
    censored = measures.get("loop_censored", [None])[0]
    print(f"loop events overtaken by a later event of the same client: {censored}")
    purges = measures.get("purges", [None])[0]
    value, events = measures.get(("loop", "weight"), [None, 0])
    print(f"weight writes that switch a client: {events}, seen after {value} cycles")
    print(f"frames of a disabled client removed from its queue: {purges}")

    print("LATENCY FAIL" if failed else "LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
