#!/usr/bin/env python3
# Re-acquisition after a hand-off: model trials

import argparse
import os
import statistics
import subprocess
import sys
import tempfile
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
RESIDUALS_KHZ = (0.0, 10.0, -10.0, 20.0, -20.0, 25.0, -25.0, 30.0, -30.0, 37.5, -37.5, 45.0, -45.0)
CYCLE_US = 1.0e6 / 81.84e6
ON_SIGNAL_HZ = 762.0
OFF_SIGNAL_HZ = 2500.0

# trial sets: beat amplitude and uniform noise in LSBs, and the residuals
SETS = {
    "minus10": (8, 32, RESIDUALS_KHZ),
    "low": (6, 23, RESIDUALS_KHZ),
    "strong100": (100, 0, (45.0, -45.0)),
    "strong127": (127, 0, (45.0, -45.0)),
}

DESCRIPTION = """Each trial follows the receiver model cycle by cycle from a hand-off, with the samples formed as
the testbench's source forms them: a beat of the set's amplitude times chip times data (pattern 0110),
plus uniform noise of the set's +-noise drawn for every sample, clipped to +-127. The hand-off bin's
offset is +19.9 MHz (CARR_NOM 0x40000000) and the signal lies at the residual from it; each seed draws
its own codes, code delay, carrier start phase, hand-off cycle in the third code period and acquisition
line phase. CARR_GAINS 0xGAINS, LOCK_CTRL 0xLOCK_CTRL (PULL_LIMIT LIMIT), RX_CTRL 0x151 (ENABLE,
AUTO_HANDOFF), KC = 2. A trial ends at the first automatic arming or 130 code periods after the hand-off.

A trial is judged by the carrier loop's offset from the signal in the cycle before the period start
at which a hand-off that never held lock arms (the (PULL_LIMIT + 1)-th period start from cycle h + 1):
  false    more than 2.5 kHz off: must arm exactly at that period start
  true     in lock within 762 Hz (20,000 carrier-word units) with a full lock dump (a lock dump that
           followed a lock dump) behind it: must not arm within 130 periods
  late     in lock within 762 Hz with no full lock dump yet, reported as a class of its own
  between  the rest, reported
miss: a false trial not armed at that period start, or a true trial armed. lock: time from the hand-off
to the first lock. held: trials whose lock held (K reached 16). arm: time from the hand-off to the
automatic arming. withheld: period starts at which release 1.6 arms and the rule withheld the arming.

Every dump of every trial is counted by kind (pull-in; first lock dump after pull-in; full lock dump)
and by the loop's offset from the signal as the dump left tracking (on: within 762 Hz; off: more than
2.5 kHz; mid: between), with the CORDIC's normalizing shift s of the dump, its larger prompt part
max(abs(I_P), abs(Q_P)) and its phase error e_p."""


def prepare_model(build_dir, patch, rule):
    """The receiver model with the signal term, and a rule changed for a comparison"""
    model_dir = os.path.join(build_dir, "model")
    os.makedirs(model_dir, exist_ok=True)
    for name in ("orr_model_pkg.sv", "orr_receiver_pkg.sv"):
        with open(os.path.join(ROOT, "model", name)) as source, open(os.path.join(model_dir, name), "w") as copy:
            copy.write(source.read())
    status = subprocess.run(["patch", "-s", "-p1", "-d", build_dir, "-i", os.path.abspath(patch)]).returncode
    if status != 0:
        sys.exit("resweep_trials: %s does not apply to model/" % patch)
    if rule:
        receiver = os.path.join(model_dir, "orr_receiver_pkg.sv")
        with open(receiver) as handle:
            before = handle.read()
        changed = subprocess.run(["sed", "-f", os.path.abspath(rule), receiver], stdout=subprocess.PIPE,
                                 text=True).stdout
        if changed == before:
            sys.exit("resweep_trials: %s did not change the model" % rule)
        with open(receiver, "w") as handle:
            handle.write(changed)
    return model_dir


def build(build_dir, model_dir):
    binary = os.path.join(build_dir, "obj", "Vresweep_trials_tb")
    sources = [os.path.join(model_dir, "orr_model_pkg.sv"), os.path.join(model_dir, "orr_receiver_pkg.sv"),
               os.path.join(ROOT, "scripts/resweep_trials_tb.sv")]
    command = ["verilator", "--binary", "--quiet-stats", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "resweep_trials_tb", "--Mdir",
               os.path.join(build_dir, "obj"), "-CFLAGS", "-O2"] + sources
    print("resweep_trials: building the model harness", flush=True)
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        sys.exit("resweep_trials: the harness did not build, see %s/build.log" % build_dir)
    return binary


def fields(line):
    words = line.split()
    return dict(zip(words[1::2], words[2::2]))


def parse_run(line):
    values = fields(line)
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
        "full_at_due": int(values["full_at_due"]),
        "shift_at_due": int(values["shift_at_due"]),
        "withheld": int(values["withheld"]),
        "end_error_hz": float(values["end_error_hz"]),
    }


class DumpCounts:
    """Histograms of every dump by kind and offset class"""

    def __init__(self):
        self.shifts = {}
        self.sizes = {}
        self.errors = {}

    def add(self, line):
        values = fields(line)
        offset = abs(float(values["offset_hz"]))
        place = "on" if offset <= ON_SIGNAL_HZ else ("off" if offset > OFF_SIGNAL_HZ else "mid")
        key = (values["kind"], place)
        shift = int(values["shift"])
        self.shifts.setdefault(key, {})
        self.shifts[key][shift] = self.shifts[key].get(shift, 0) + 1
        size = int(values["size"])
        low, high = self.sizes.get(key, (size, size))
        self.sizes[key] = (min(low, size), max(high, size))
        if values["e_p"] != "none":
            error = abs(int(values["e_p"]))
            low, high = self.errors.get(key, (error, error))
            self.errors[key] = (min(low, error), max(high, error))

    def merge(self, other):
        for key, counts in other.shifts.items():
            self.shifts.setdefault(key, {})
            for shift, count in counts.items():
                self.shifts[key][shift] = self.shifts[key].get(shift, 0) + count
        for table, source in ((self.sizes, other.sizes), (self.errors, other.errors)):
            for key, (low, high) in source.items():
                old = table.get(key, (low, high))
                table[key] = (min(old[0], low), max(old[1], high))

    def text(self):
        names = {"P": "pull-in", "L": "first lock", "F": "full lock"}
        rows = ["%-11s %-4s %8s  %-17s %-13s  %s" % ("dump", "loop", "dumps", "larger part", "abs(e_p)",
                                                   "shift s: dumps")]
        for kind in ("P", "L", "F"):
            for place in ("on", "mid", "off"):
                key = (kind, place)
                if key not in self.shifts:
                    continue
                counts = self.shifts[key]
                size = self.sizes[key]
                error = self.errors.get(key)
                rows.append("%-11s %-4s %8d  %7d-%-9d %-13s  %s" % (
                    names[kind], place, sum(counts.values()), size[0], size[1],
                    "%d-%d" % error if error else "-",
                    " ".join("%d:%d" % (shift, counts[shift]) for shift in sorted(counts))))
        return "\n".join(rows)


def run_set(binary, jobs, first_seed, seeds, arguments, amplitude, noise, residuals):
    chunk = max(1, seeds // 6)
    work = []
    for residual in residuals:
        for first in range(first_seed, first_seed + seeds, chunk):
            work.append((residual, first, min(chunk, first_seed + seeds - first)))
    running = []
    results = {residual: [] for residual in residuals}
    counts = DumpCounts()

    # one process for each residual and chunk of seeds, at most jobs at a time
    while work or running:
        while work and len(running) < jobs:
            residual, first, count = work.pop(0)
            command = [binary, "+residual_hz=%.1f" % (residual * 1000.0), "+first_seed=%d" % first,
                       "+seeds=%d" % count, "+gains=%s" % arguments.gains, "+lock_ctrl=%s" % arguments.lock_ctrl,
                       "+amplitude=%d" % amplitude, "+noise=%d" % noise, "+record=1",
                       "+strong_shift=%d" % arguments.strong_shift, "+strong_hold=%d" % int(arguments.strong_hold),
                       "+force_hz=%.1f" % arguments.force_hz,
                       "+fade_cycles=%d" % int(round(arguments.fade_ms * 1000.0 / CYCLE_US))]
            output = tempfile.TemporaryFile(mode="w+")
            running.append((residual, count, output, subprocess.Popen(command, stdout=output, text=True)))
        residual, count, output, process = running.pop(0)
        process.wait()
        output.seek(0)
        runs = []
        for line in output:
            if line.startswith("DUMP "):
                counts.add(line)
            elif line.startswith("RUN "):
                runs.append(parse_run(line))
        output.close()
        if process.returncode != 0 or len(runs) != count:
            sys.exit("resweep_trials: a run at %g kHz ended with status %d after %d of %d seeds"
                     % (residual, process.returncode, len(runs), count))
        results[residual].extend(runs)
        print("resweep_trials: %+6.1f kHz, %d of %d seeds done" % (residual, len(results[residual]), seeds),
              flush=True)
    return results, counts


def span(values, scale):
    if not values:
        return "%7s %7s %7s" % ("-", "-", "-")
    values = [value * scale for value in values]
    return "%7.2f %7.2f %7.2f" % (min(values), statistics.median(values), max(values))


def table(results, residuals):
    rows = ["%9s %5s %5s %5s %5s %5s %5s %5s %5s  %-23s  %-23s" % (
                "residual", "false", "true", "late", "betw", "miss", "held", "with", "armed",
                "lock ms min/med/max", "arm ms min/med/max"),
            "%9s" % "kHz"]
    totals = {"false": 0, "true": 0, "late": 0, "between": 0, "miss": 0, "false_ok": 0, "true_armed": 0,
              "late_armed": 0, "withheld": 0}
    for residual in residuals:
        runs = results[residual]
        false = [run for run in runs if run["outcome"] == "false"]
        true = [run for run in runs if run["outcome"] == "true"]
        late = [run for run in runs if run["outcome"] == "late"]
        between = [run for run in runs if run["outcome"] in ("between", "none")]
        miss = [run for run in runs if run["verdict"] == "miss"]
        withheld = sum(1 for run in runs if run["withheld"] > 0)
        totals["false"] += len(false)
        totals["true"] += len(true)
        totals["late"] += len(late)
        totals["between"] += len(between)
        totals["miss"] += len(miss)
        totals["false_ok"] += sum(1 for run in false if run["verdict"] == "ok")
        totals["true_armed"] += sum(1 for run in true if run["arm"] >= 0)
        totals["late_armed"] += sum(1 for run in late if run["arm"] >= 0)
        totals["withheld"] += withheld
        locks = [run["lock"] for run in runs if run["lock"] >= 0]
        arms = [run["arm"] for run in runs if run["arm"] >= 0]
        rows.append("%+9.1f %5d %5d %5d %5d %5d %5d %5d %5d  %s  %s" % (
            residual, len(false), len(true), len(late), len(between), len(miss),
            sum(1 for run in runs if run["held"] >= 0), withheld,
            len(arms), span(locks, CYCLE_US / 1000.0), span(arms, CYCLE_US / 1000.0)))
    return "\n".join(rows), totals


def at_due(results, residuals):
    """The shift that the rule reads at the due period start, by outcome"""
    rows = []
    for outcome in ("false", "true", "late", "between"):
        counts = {}
        for residual in residuals:
            for run in results[residual]:
                if run["outcome"] != outcome and not (outcome == "between" and run["outcome"] == "none"):
                    continue
                key = ("s%d" % run["shift_at_due"]) if run["full_at_due"] == 1 else "not full"
                counts[key] = counts.get(key, 0) + 1
        if counts:
            rows.append("%-8s %s" % (outcome, " ".join("%s:%d" % (key, counts[key]) for key in sorted(counts))))
    return "\n".join(rows) if rows else "none"


def endings(results, residuals):
    """Where the loop ends a trial, and how many of those trials were armed"""
    places = (("within 762 Hz", 0.0, ON_SIGNAL_HZ), ("762 Hz to 4 kHz", ON_SIGNAL_HZ, 4000.0),
              ("4 to 6 kHz", 4000.0, 6000.0), ("6 to 14 kHz", 6000.0, 14000.0), ("14 to 16 kHz", 14000.0, 16000.0),
              ("over 16 kHz", 16000.0, 1.0e12))
    rows = []
    for name, low, high in places:
        runs = [run for residual in residuals for run in results[residual]
                if low <= abs(run["end_error_hz"]) < high or (low == 0.0 and abs(run["end_error_hz"]) <= high)]
        if runs:
            rows.append("%-16s %5d trials, %5d held, %5d armed" % (
                name, len(runs), sum(1 for run in runs if run["held"] >= 0), sum(1 for run in runs if run["arm"] >= 0)))
    return "\n".join(rows)


def details(results, residuals):
    lines = []
    for residual in residuals:
        for run in results[residual]:
            if run["verdict"] == "miss" or run["outcome"] in ("between", "none", "late"):
                lines.append("%+7.1f kHz seed %3d %-7s %-8s error %+9.1f Hz lock %8d held %8d arm %8d due %8d "
                             "run %3d full %d s %2d withheld %d end %+9.1f Hz" % (
                                 residual, run["seed"], run["outcome"], run["verdict"], run["error_hz"],
                                 run["lock"], run["held"], run["arm"], run["due"], run["run"], run["full_at_due"],
                                 run["shift_at_due"], run["withheld"], run["end_error_hz"]))
    if len(lines) > 40:
        lines = lines[:40] + ["... and %d more" % (len(lines) - 40)]
    return "\n".join(lines) if lines else "none"


def rule_name(arguments):
    if arguments.rule:
        return "release 1.6 with %s" % os.path.basename(arguments.rule)
    if arguments.strong_shift < 0:
        return "release 1.6 (no signal term)"
    name = "re-arm withheld after a full lock dump with s <= %d" % arguments.strong_shift
    if arguments.strong_hold:
        name += ", and only such lock dumps count toward K"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", default=",".join(SETS))
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--gains", default="0007AA8A")
    parser.add_argument("--lock-ctrl", default="20004030")
    parser.add_argument("--strong-shift", type=int, default=-1,
                        help="the shift at or below which a full lock dump withholds the re-arm; -1 for release 1.6")
    parser.add_argument("--strong-hold", action="store_true",
                        help="count only full lock dumps with such a shift toward the held count")
    parser.add_argument("--force-hz", type=float, default=0.0,
                        help="set the loop this far from the signal at the first lock")
    parser.add_argument("--fade-ms", type=float, default=0.0, help="take the signal away for this long once lock has held")
    parser.add_argument("--residuals", default="", help="residuals in kHz, in place of each set's own")
    parser.add_argument("--patch", default=os.path.join(ROOT, "scripts", "resweep_rules", "signal_term.patch"),
                        help="the model change that adds the signal term")
    parser.add_argument("--rule", default="", help="a sed script that changes the patched model, for a comparison")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "resweep_trials"))
    parser.add_argument("--output", default="")
    arguments = parser.parse_args()

    names = arguments.sets.split(",")
    for name in names:
        if name not in SETS:
            sys.exit("resweep_trials: no trial set %s (sets: %s)" % (name, ", ".join(SETS)))
    binary = build(arguments.build, prepare_model(arguments.build, arguments.patch, arguments.rule))
    started = time.time()
    texts = []
    grand_miss = 0
    for name in names:
        amplitude, noise, residuals = SETS[name]
        if arguments.residuals:
            residuals = tuple(float(text) for text in arguments.residuals.split(","))
        print("resweep_trials: set %s, amplitude %d, noise +-%d" % (name, amplitude, noise), flush=True)
        results, counts = run_set(binary, arguments.jobs, arguments.first_seed, arguments.seeds, arguments,
                                  amplitude, noise, residuals)
        summary, totals = table(results, residuals)
        grand_miss += totals["miss"]
        title = "Set %s: amplitude %d, noise +-%d, seeds %d to %d, %s" % (
            name, amplitude, noise, arguments.first_seed, arguments.first_seed + arguments.seeds - 1,
            rule_name(arguments))
        if arguments.force_hz:
            title += ", loop set %+.0f Hz off at the first lock" % arguments.force_hz
        if arguments.fade_ms:
            title += ", signal gone %.1f ms once lock has held" % arguments.fade_ms
        verdict = ("false locks armed on time %d of %d, true locks armed %d of %d, late true locks armed %d of %d, "
                   "between %d, misses %d" % (totals["false_ok"], totals["false"], totals["true_armed"],
                                             totals["true"], totals["late_armed"], totals["late"],
                                             totals["between"], totals["miss"]))
        texts.append("\n".join([title, "-" * len(title), summary, "", verdict, "",
                                "Shift at the due period start (the last dump full, or not):", at_due(results, residuals),
                                "", "Where the loop ends (offset from the signal at the trial's end):",
                                endings(results, residuals),
                                "", "Every dump:", counts.text(), "",
                                "Misses and trials that are not false or true:", details(results, residuals), ""]))
        print(texts[-1], flush=True)
    text = "\n".join(texts) + "\nresweep_trials: %d misses\n" % grand_miss
    print("resweep_trials: %d misses" % grand_miss, flush=True)
    if arguments.output:
        description = (DESCRIPTION.replace("GAINS", arguments.gains).replace("LOCK_CTRL", arguments.lock_ctrl)
                       .replace("LIMIT", str(int(arguments.lock_ctrl[-4:-2], 16))))
        with open(arguments.output, "w") as handle:
            handle.write("Generated by scripts/resweep_trials.py. Do not edit.\n")
            handle.write("Command: scripts/resweep_trials.py %s\n" % " ".join(
                word for word in sys.argv[1:] if not word.startswith(("--build=", "--output=", "--jobs="))))
            handle.write("Run time %.0f s on %d processes.\n\n" % (time.time() - started, arguments.jobs))
            handle.write(description + "\n\n" + text)
    return 1 if grand_miss else 0


if __name__ == "__main__":
    sys.exit(main())
