#!/usr/bin/env python3
# Carrier loop lock after a hand-off

import argparse
import os
import statistics
import subprocess
import sys
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SOURCES = ["model/orr_model_pkg.sv", "model/orr_receiver_pkg.sv", "scripts/carrier_lock_tb.sv"]
RESIDUALS_KHZ = (0.0, 10.0, -10.0, 20.0, -20.0, 25.0, -25.0, 30.0, -30.0, 37.5, -37.5, 45.0, -45.0)
SAMPLE_RATE = 163.68e6
CYCLES_PER_PERIOD = 8192
CYCLE_NS = 1.0e9 / 81.84e6


def build(build_dir):
    binary = os.path.join(build_dir, "obj", "Vcarrier_lock_tb")
    command = ["verilator", "--binary", "--quiet-stats", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "carrier_lock_tb", "--Mdir", os.path.join(build_dir, "obj"),
               "-CFLAGS", "-O2"] + SOURCES
    os.makedirs(build_dir, exist_ok=True)
    print("carrier_lock: building the model harness", flush=True)
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        sys.exit("carrier_lock: the harness did not build, see %s/build.log" % build_dir)
    return binary


def parse(line):
    fields = line.split()
    values = dict(zip(fields[1::2], fields[2::2]))
    return {
        "seed": int(values["seed"]),
        "lock_cycles": int(values["lock_cycles"]),
        "freq_error": int(values["freq_error"]),
        "slips": int(values["slips"]),
        "losses": int(values["losses"]),
        "verdict": values["verdict"],
    }


# settings compared: name, CARR_GAINS, LOCK_CTRL, amplitude, residuals
SETTINGS = (
    ("release 1.2 typical, workload SNR", "0007ACAA", "20000010", 8, RESIDUALS_KHZ),
    ("new typical, workload SNR", "0007AA8A", "20000030", 8, RESIDUALS_KHZ),
    ("release 1.2 typical, amplitude 48", "0007ACAA", "20000010", 48, (0.0, 30.0, -30.0)),
    ("new typical, amplitude 48", "0007AA8A", "20000030", 48, (0.0, 30.0, -30.0)),
    ("release 1.2 typical, amplitude 15", "0007ACAA", "20000010", 15, (0.0, 30.0, -30.0)),
    ("new typical, amplitude 15", "0007AA8A", "20000030", 15, (0.0, 30.0, -30.0)),
)

DESCRIPTION = """Each run follows the receiver model (model/orr_receiver_pkg.sv) cycle by cycle from a hand-off
to 100 judged lock dumps, with the samples formed as the testbench's source forms them: a beat of
the given amplitude times chip times data, data pattern 0110, plus uniform noise of +-NOISE drawn
for every sample, clipped to +-127. The hand-off bin's offset is +19.9 MHz (CARR_NOM 0x40000000),
the signal lies at the residual from it, and each seed draws its own codes, code delay, carrier
start phase, hand-off cycle and acquisition line phase. KC = 2, SLIP_LIMIT = 8192.
(a) lock entered with TRACK_FREQ more than 20,000 (762 Hz) from the signal's offset one code period
    and 100 cycles after lock, as the workload run reads it;
(b) a slip flagged in the first 100 lock dumps;
(c) no lock within 64 code periods of the hand-off;
any: (a), (b), (c) or a lock lost for good, together. lock_med and lock_max are the lock time after
the hand-off; freq_rms is the rms of the offset error of (a)."""


def run_setting(binary, jobs, seeds, gains, lock_ctrl, amplitude, noise, residuals):
    chunk = max(1, seeds // 4)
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
                       "+seeds=%d" % count, "+gains=%s" % gains, "+lock_ctrl=%s" % lock_ctrl,
                       "+amplitude=%d" % amplitude, "+noise=%d" % noise]
            running.append((residual, count, subprocess.Popen(command, stdout=subprocess.PIPE, text=True)))
        residual, count, process = running.pop(0)
        output, _ = process.communicate()
        lines = [parse(line) for line in output.splitlines() if line.startswith("RUN ")]
        if process.returncode != 0 or len(lines) != count:
            sys.exit("carrier_lock: a run at %g kHz ended with status %d after %d of %d seeds"
                     % (residual, process.returncode, len(lines), count))
        results[residual].extend(lines)
        print("carrier_lock: %+6.1f kHz, %d of %d seeds done" % (residual, len(results[residual]), seeds),
              flush=True)

    # one row for each residual
    rows = ["%9s %6s %6s %6s %6s %6s %8s %8s %9s" % ("residual", "seeds", "(a)", "(b)", "(c)", "any", "lock_med",
                                                     "lock_max", "freq_rms"),
            "%9s %6s %6s %6s %6s %6s %8s %8s %9s" % ("kHz", "", "", "", "", "", "us", "us", "Hz")]
    for residual in residuals:
        runs = results[residual]
        locked = [run for run in runs if run["lock_cycles"] >= 0]
        false_lock = sum(1 for run in locked if abs(run["freq_error"]) >= 20000)
        slipped = sum(1 for run in locked if run["slips"] > 0)
        no_lock = len(runs) - len(locked)
        failed = sum(1 for run in runs if run["verdict"] != "ok")
        times = [run["lock_cycles"] * CYCLE_NS / 1000.0 for run in locked]
        errors = [run["freq_error"] * SAMPLE_RATE / 2.0 ** 32 for run in locked]
        rms = (sum(error * error for error in errors) / len(errors)) ** 0.5 if errors else float("nan")
        rows.append("%+9.1f %6d %6d %6d %6d %6d %8.1f %8.1f %9.1f" % (
            residual, len(runs), false_lock, slipped, no_lock, failed,
            statistics.median(times) if times else float("nan"), max(times) if times else float("nan"), rms))
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=100)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--gains", default="")
    parser.add_argument("--lock-ctrl", default="20000030")
    parser.add_argument("--amplitude", type=int, default=8)
    parser.add_argument("--noise", type=int, default=32)
    parser.add_argument("--residuals", default=",".join("%g" % r for r in RESIDUALS_KHZ))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "carrier_lock"))
    parser.add_argument("--output", default="")
    arguments = parser.parse_args()

    binary = build(arguments.build)
    started = time.time()

    # one setting from the command line, or the comparison that runs/carrier-lock.txt holds
    if arguments.gains:
        residuals = tuple(float(text) for text in arguments.residuals.split(","))
        settings = (("CARR_GAINS %s, LOCK_CTRL %s" % (arguments.gains, arguments.lock_ctrl), arguments.gains,
                     arguments.lock_ctrl, arguments.amplitude, residuals),)
    else:
        settings = SETTINGS
    sections = []
    for name, gains, lock_ctrl, amplitude, residuals in settings:
        print("carrier_lock: %s" % name, flush=True)
        table = run_setting(binary, arguments.jobs, arguments.seeds, gains, lock_ctrl, amplitude, arguments.noise,
                            residuals)
        title = "%s: CARR_GAINS 0x%s, LOCK_CTRL 0x%s, amplitude %d, noise +-%d" % (
            name, gains, lock_ctrl, amplitude, arguments.noise)
        sections.append(title + "\n" + "-" * len(title) + "\n" + table)
        print(sections[-1], flush=True)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("Generated by scripts/carrier_lock.py. Do not edit.\n")
            handle.write("Command: scripts/carrier_lock.py %s\n" % " ".join(sys.argv[1:]))
            handle.write("Seeds 1 to %d for each residual. Run time %.0f s on %d processes.\n\n"
                         % (arguments.seeds, time.time() - started, arguments.jobs))
            handle.write(DESCRIPTION.replace("NOISE", str(arguments.noise)) + "\n\n")
            handle.write("\n\n".join(sections) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
