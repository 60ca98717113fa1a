#!/usr/bin/env python3
# Re-acquisition after a hand-off: model trials

import argparse
import os
import statistics
import subprocess
import sys
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
RESIDUALS_KHZ = (0.0, 10.0, -10.0, 20.0, -20.0, 25.0, -25.0, 30.0, -30.0, 37.5, -37.5, 45.0, -45.0)
CYCLE_US = 1.0e6 / 81.84e6

DESCRIPTION = """Each trial follows the receiver model (model/orr_receiver_pkg.sv) cycle by cycle from a hand-off,
with the samples formed as the testbench's source forms them: a beat of amplitude AMPLITUDE times chip
times data (pattern 0110), plus uniform noise of +-NOISE drawn for every sample, clipped to +-127. The
hand-off bin's offset is +19.9 MHz (CARR_NOM 0x40000000) and the signal lies at the residual from it;
each seed draws its own codes, code delay, carrier start phase, hand-off cycle in the third code
period and acquisition line phase. CARR_GAINS 0xGAINS, LOCK_CTRL 0xLOCK_CTRL (PULL_LIMIT LIMIT),
RX_CTRL 0x151 (ENABLE, AUTO_HANDOFF), KC = 2. A trial ends at the first automatic arming or 130 code
periods after the hand-off.

A trial is judged by the carrier loop's offset from the signal in the cycle before the period start
at which a hand-off that never held lock arms (the (PULL_LIMIT + 1)-th period start from cycle h + 1):
  false    more than 2.5 kHz off: must arm exactly at that period start
  true     in lock and within 762 Hz (20,000 carrier-word units): must not arm within 130 periods
  between  the rest, counted and reported
miss: a false trial not armed at that period start, or a true trial armed. lock: time from the
hand-off to the first lock. held: trials whose lock held (16 good lock dumps in a row). arm: time
from the hand-off to the automatic arming. run16: trials with 16 or more lock dumps in a row of one
lock, which the previous held rule (every lock dump counted) took as held."""


def build(build_dir, model_files):
    binary = os.path.join(build_dir, "obj", "Vresweep_trials_tb")
    sources = model_files + ["scripts/resweep_trials_tb.sv"]
    command = ["verilator", "--binary", "--quiet-stats", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "resweep_trials_tb", "--Mdir",
               os.path.join(build_dir, "obj"), "-CFLAGS", "-O2"] + sources
    os.makedirs(build_dir, exist_ok=True)
    print("resweep_trials: building the model harness", flush=True)
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        sys.exit("resweep_trials: the harness did not build, see %s/build.log" % build_dir)
    return binary


def parse(line):
    fields = line.split()
    values = dict(zip(fields[1::2], fields[2::2]))
    return {
        "seed": int(values["seed"]),
        "outcome": values["outcome"],
        "verdict": values["verdict"],
        "error_hz": float(values["error_hz"]),
        "lock": int(values["lock_cycles"]),
        "held": int(values["held_cycles"]),
        "arm": int(values["arm_cycles"]),
        "due": int(values["due_cycles"]),
        "run": int(values["longest_lock_dumps"]),
    }


def run_all(binary, jobs, seeds, arguments, residuals):
    chunk = max(1, seeds // 6)
    work = []
    for residual in residuals:
        for first in range(1, seeds + 1, chunk):
            work.append((residual, first, min(chunk, seeds + 1 - first)))
    running = []
    results = {residual: [] for residual in residuals}

    # one process for each residual and chunk of seeds, at most jobs at a time
    while work or running:
        while work and len(running) < jobs:
            residual, first, count = work.pop(0)
            command = [binary, "+residual_hz=%.1f" % (residual * 1000.0), "+first_seed=%d" % first,
                       "+seeds=%d" % count, "+gains=%s" % arguments.gains, "+lock_ctrl=%s" % arguments.lock_ctrl,
                       "+amplitude=%d" % arguments.amplitude, "+noise=%d" % arguments.noise]
            running.append((residual, count, subprocess.Popen(command, stdout=subprocess.PIPE, text=True)))
        residual, count, process = running.pop(0)
        output, _ = process.communicate()
        lines = [parse(line) for line in output.splitlines() if line.startswith("RUN ")]
        if process.returncode != 0 or len(lines) != count:
            sys.exit("resweep_trials: a run at %g kHz ended with status %d after %d of %d seeds"
                     % (residual, process.returncode, len(lines), count))
        results[residual].extend(lines)
        print("resweep_trials: %+6.1f kHz, %d of %d seeds done" % (residual, len(results[residual]), seeds),
              flush=True)
    return results


def span(values, scale):
    if not values:
        return "%7s %7s %7s" % ("-", "-", "-")
    values = [value * scale for value in values]
    return "%7.2f %7.2f %7.2f" % (min(values), statistics.median(values), max(values))


def table(results, residuals):
    rows = ["%9s %5s %5s %5s %5s %5s %5s %5s  %-23s  %-23s" % (
                "residual", "false", "true", "betw", "miss", "held", "run16", "armed",
                "lock ms min/med/max", "arm ms min/med/max"),
            "%9s" % "kHz"]
    total_miss = 0
    for residual in residuals:
        runs = results[residual]
        false = [run for run in runs if run["outcome"] == "false"]
        true = [run for run in runs if run["outcome"] == "true"]
        between = [run for run in runs if run["outcome"] in ("between", "none")]
        miss = [run for run in runs if run["verdict"] == "miss"]
        total_miss += len(miss)
        locks = [run["lock"] for run in runs if run["lock"] >= 0]
        arms = [run["arm"] for run in runs if run["arm"] >= 0]
        rows.append("%+9.1f %5d %5d %5d %5d %5d %5d %5d  %s  %s" % (
            residual, len(false), len(true), len(between), len(miss),
            sum(1 for run in runs if run["held"] >= 0), sum(1 for run in runs if run["run"] >= 16),
            len(arms), span(locks, CYCLE_US / 1000.0), span(arms, CYCLE_US / 1000.0)))
    return "\n".join(rows), total_miss


def details(results, residuals):
    lines = []
    for residual in residuals:
        for run in results[residual]:
            if run["verdict"] == "miss" or run["outcome"] in ("between", "none"):
                lines.append("%+7.1f kHz seed %3d %-7s %-8s error %+9.1f Hz lock %8d held %8d arm %8d due %8d run %3d" % (
                    residual, run["seed"], run["outcome"], run["verdict"], run["error_hz"], run["lock"],
                    run["held"], run["arm"], run["due"], run["run"]))
    if len(lines) > 30:
        lines = lines[:30] + ["... and %d more" % (len(lines) - 30)]
    return "\n".join(lines) if lines else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--gains", default="0007AA8A")
    parser.add_argument("--lock-ctrl", default="20004030")
    parser.add_argument("--amplitude", type=int, default=8)
    parser.add_argument("--noise", type=int, default=32)
    parser.add_argument("--residuals", default=",".join("%g" % r for r in RESIDUALS_KHZ))
    parser.add_argument("--rule", default="",
                        help="a sed script that changes the model's held rule, for a comparison")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "resweep_trials"))
    parser.add_argument("--output", default="")
    arguments = parser.parse_args()

    residuals = tuple(float(text) for text in arguments.residuals.split(","))
    model = "model/orr_receiver_pkg.sv"
    if arguments.rule:
        # the model with another held rule, in the build folder
        os.makedirs(arguments.build, exist_ok=True)
        model = os.path.join(arguments.build, "orr_receiver_pkg.sv")
        with open(model, "w") as handle:
            status = subprocess.run(["sed", "-f", arguments.rule, "model/orr_receiver_pkg.sv"], cwd=ROOT,
                                    stdout=handle).returncode
        with open(os.path.join(ROOT, "model/orr_receiver_pkg.sv")) as original, open(model) as changed:
            unchanged = original.read() == changed.read()
        if status != 0 or unchanged:
            sys.exit("resweep_trials: %s did not change the model" % arguments.rule)
    binary = build(arguments.build, ["model/orr_model_pkg.sv", model])
    started = time.time()
    results = run_all(binary, arguments.jobs, arguments.seeds, arguments, residuals)
    summary, total_miss = table(results, residuals)
    title = "PULL_LIMIT %d, amplitude %d, noise +-%d, %d seeds a residual, held rule %s" % (
        int(arguments.lock_ctrl[-4:-2], 16), arguments.amplitude, arguments.noise, arguments.seeds,
        os.path.basename(arguments.rule) if arguments.rule else "of the model")
    text = "\n".join([title, "-" * len(title), summary, "",
                      "Misses and trials between true and false:", details(results, residuals), "",
                      "resweep_trials: %d misses" % total_miss])
    print(text, flush=True)
    if arguments.output:
        description = (DESCRIPTION.replace("AMPLITUDE", str(arguments.amplitude))
                       .replace("NOISE", str(arguments.noise)).replace("GAINS", arguments.gains)
                       .replace("LOCK_CTRL", arguments.lock_ctrl)
                       .replace("LIMIT", str(int(arguments.lock_ctrl[-4:-2], 16))))
        with open(arguments.output, "w") as handle:
            handle.write("Generated by scripts/resweep_trials.py. Do not edit.\n")
            handle.write("Command: scripts/resweep_trials.py %s\n" % " ".join(sys.argv[1:]))
            handle.write("Seeds 1 to %d for each residual. Run time %.0f s on %d processes.\n\n"
                         % (arguments.seeds, time.time() - started, arguments.jobs))
            handle.write(description + "\n\n" + text + "\n")
    return 1 if total_miss else 0


if __name__ == "__main__":
    sys.exit(main())
