"""Simulator runs for the own checks"""

import subprocess
import time
from pathlib import Path

SIMULATOR = "poppy"
SEED = 1


class SimError(Exception):
    pass


def simulate(name, files, tops, work, plusargs=(), include_dirs=(), netlist=False, random_start=None,
             activity=None, timeout=3600, log=print):
    """Compile and run in one step with poppy, in four states unless random_start names a module
    whose instances start from a random two-state value. activity is (file, scope, from_ps)."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise SimError(f"missing sources: {', '.join(missing)}")
    listing = work / f"{name}.f"
    listing.write_text("\n".join(str(path) for path in files) + "\n")

    command = [SIMULATOR, "sim", "-f", str(listing), "--seed", str(SEED)]
    for top in tops:
        command += ["--top", top]
    command += [f"-I{folder}" for folder in include_dirs]
    if netlist:
        command.append("-nospecify")
    if random_start:
        command += [f"--two-state=random:{SEED}", "--two-state-module", random_start]
    if activity:
        path, scope, from_ps = activity
        command += ["--activity", str(path), "--activity-scope", scope, "--activity-from", str(int(from_ps))]
    command += list(plusargs)

    log(f"simulating {name}: {' '.join(command)}")
    started = time.time()
    log_path = work / f"{name}.log"
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimError(f"{name} ran past {timeout} s")
        except FileNotFoundError:
            raise SimError(f"{SIMULATOR} is not installed")
    lines = log_path.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR:")]
    log(f"{name} ended in {time.time() - started:.0f} s with exit code {result.returncode}, "
        f"{len(errors)} error lines")
    return result.returncode, lines, log_path


def error_lines(lines):
    """Each error with the simulation time and scope of the line below it."""
    errors = []
    for index, line in enumerate(lines):
        if line.startswith("ERROR: "):
            detail = lines[index + 1].strip() if index + 1 < len(lines) else ""
            time_ps = None
            words = detail.split()
            if len(words) >= 2 and words[0] == "Time:" and words[1].isdigit():
                time_ps = int(words[1])
            errors.append((time_ps, line[len("ERROR: "):], detail))
    return errors
