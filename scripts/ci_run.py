#!/usr/bin/env python3
"""Continuous integration run of ubedal_cse."""
import os
import subprocess
import sys
import threading
import time

LOG_DIR = "build/ci"
MAKE = os.environ.get("MAKE", "make")
SIGNOFF = ["signoff", "run", "signoff/ubedal_cse.toml"]
SIGNOFF_1500 = ["signoff", "run", "signoff/ubedal_cse_1500.toml"]


def signoff_partial(log):
    """A partial run passes only with no failed or broken check."""
    lines = [line for line in log.splitlines() if line.strip()]
    if not lines or not lines[-1].startswith("SIGNOFF PARTIAL"):
        return "the verdict is not SIGNOFF PARTIAL"
    broken = [line for line in lines if line.startswith(("FAIL", "ERROR"))]
    if broken:
        return f"{len(broken)} checks failed"
    return None


# Steps in three lanes. A lane runs its steps in order, and a step that needs
# the flow waits for it. The lock is judged for the configuration of each
# speed grade; the function checks are the same for both. The function lane takes 6 cores and each of the
# others 4, which keeps the run within 14 of the machine's 15. The bench
# script's own build carries the probes that time passes and transforms, which
# sign-off's bench may not have, so it runs here too, first, while the flow is
# still in synthesis. Beside the flow its runs take longer than on a quiet
# machine, so CI reports their time and does not judge it against the budget.
STEPS = {
    "model": {"command": ["python3", "model/check_model.py"], "env": {"OMP_NUM_THREADS": "4"}},
    "signoff_function": {
        "command": SIGNOFF + ["--only", "lock,design,bench,mutants,coverage", "--out", f"{LOG_DIR}/signoff_function", "-j", "6"],
        "judge": signoff_partial,
    },
    "bench": {"command": ["tb/run_bench.sh", "-j", "2", "-t"]},
    "grade_design": {"command": [MAKE, "grade-design"]},
    "lock_1500": {
        "command": SIGNOFF_1500 + ["--only", "lock", "--out", f"{LOG_DIR}/lock_1500", "-j", "2"],
        "judge": signoff_partial,
        "needs": "grade_design",
    },
    "flow": {"command": [MAKE, "synth", "floorplan", "pdn", "place", "cts", "route", "eco", "final"]},
    "early": {
        "command": SIGNOFF + ["--early", "build/place_detail.def", "--out", f"{LOG_DIR}/early", "-j", "4"],
        "judge": signoff_partial,
        "needs": "flow",
    },
    "equivalence": {"command": [MAKE, "ci-equivalence"], "needs": "flow"},
    "layout": {"command": [MAKE, "ci-layout"], "needs": "flow"},
    "floorplan": {"command": [MAKE, "check"], "needs": "flow"},
}
LANES = [["model", "bench", "signoff_function", "grade_design", "lock_1500"],
         ["flow", "equivalence", "layout", "floorplan"], ["early"]]

results = {}
finished = {name: threading.Event() for name in STEPS}
print_lock = threading.Lock()


def report(name, passed, text):
    results[name] = passed
    with print_lock:
        print(f"ci: {'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)


def run_step(name):
    step = STEPS[name]
    needed = step.get("needs")
    if needed:
        finished[needed].wait()
        if not results.get(needed):
            report(name, False, f"not run, because {needed} failed")
            return
    log_path = os.path.join(LOG_DIR, f"{name}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(step["command"], stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                env=os.environ | step.get("env", {})).returncode
    minutes = (time.monotonic() - start) / 60
    with open(log_path) as log:
        text = log.read()
    problem = f"exit {status}" if status else None
    if not problem and "judge" in step:
        problem = step["judge"](text)
    report(name, problem is None, f"{problem or 'ok'}, {minutes:.1f} min, log {log_path}")


def run_lane(names):
    for name in names:
        try:
            run_step(name)
        except OSError as error:
            report(name, False, f"could not run: {error}")
        finally:
            finished[name].set()


def main():
    os.makedirs(LOG_DIR, exist_ok=True)
    start = time.monotonic()
    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = sorted(name for name, passed in results.items() if not passed)
    print(f"ci: {(time.monotonic() - start) / 60:.1f} min in all" + (f", failed: {' '.join(failed)}" if failed else ""))
    print(f"ci: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or len(results) != len(STEPS) else 0


if __name__ == "__main__":
    sys.exit(main())
