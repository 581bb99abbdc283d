#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants on the bank and crossbar units"""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BANK = ROOT / "rtl" / "hhd_bank.sv"

BYPASS_LINE = "    if (recent_valid) begin\n      older_data <= recent_data;"
XBAR = ROOT / "rtl" / "hhd_row_xbar.sv"
XBAR_LINE = "            write_valid[bank][port] = head_valid;"
ROOM_LINE = "      column_write[column] = write_valid[column] && (column_offset(tail, column) < int'(free));"

# name: (what is checked, edit of the bank for it, expected verdict)
PROOFS = {
    "bank_bypass": ("the bank against its copy with the older bypass word loaded in every cycle",
                    (BYPASS_LINE, BYPASS_LINE.replace("(recent_valid)", "(1'b1)")), "PASS"),
    "bank_bypass_bad": ("the bank against its copy with the older bypass word never loaded, a real fault",
                        (BYPASS_LINE, BYPASS_LINE.replace("(recent_valid)", "(1'b0)")), "FAIL"),
    "stale_write": ("the bank against its copy with queue writes only in the cycles that commit", None, "PASS"),
    "stale_write_bad": ("the bank against its copy with queue writes only in the cycles that do not commit, "
                        "a real fault", None, "FAIL"),
    "stale_write_ring": ("no queue write outside a commit lands in the used entries of the ring", None, "PASS"),
    "stale_write_ring_bad": ("the same, with queue writes that ignore the free room, a real fault",
                             (ROOM_LINE, "      column_write[column] = write_valid[column];"), "FAIL"),
    "stale_pair": ("two banks whose queue writes differ in every cycle without a commit", None, "PASS"),
    "stale_pair_bad": ("the same, with queue writes that ignore the free room, a real fault",
                       (ROOM_LINE, "      column_write[column] = write_valid[column];"), "FAIL"),
    "xbar_stale": ("the crossbar against its copy with queue writes also without a valid head",
                   (XBAR_LINE, XBAR_LINE.replace("head_valid;", "1'b1;")), "PASS"),
    "xbar_stale_bad": ("the crossbar against its copy with queue writes only while the return is not ready, "
                       "a real fault", (XBAR_LINE, XBAR_LINE.replace("head_valid;", "!record_ready;")), "FAIL"),
}

# proofs by induction over a pair of units, with the invariants that each needs
PAIRS = {
    "stale_pair": {"top": "stale_pair", "unit": BANK,
                   "sources": [HERE / "stale_models.sv", ROOT / "rtl" / "hhd_bank_ram.sv"],
                   "listed": [HERE / "macro_pins.sv", ROOT / "rtl" / "hhd_bank_ram.sv"],
                   "state": "stale_pair_state.svh", "memories": [],
                   "free": {"entry_field", "entry_marker", "stage_r_half", "stage_a_half"}},
    "xbar_stale": {"top": "xbar_pair", "unit": XBAR, "sources": [], "listed": [], "state": "xbar_pair_state.svh",
                   "memories": [("skid_control", 7)] + [(f"g_lane[{lane}].skid_lane", 7) for lane in range(4)],
                   "free": set()},
}

PAIR_JOB = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_slang {defines}--top {top} -I. {names}
prep -top {top}
memory_map
setundef -init -zero

[files]
{files}
"""

LEMMA = """[options]
{mode}

[engines]
{engine}

[script]
read_slang --top hhd_bank hhd_pkg.sv macro_pins.sv hhd_bank_ram.sv {bank_file} ring_check.sv
proc
expose -evert hhd_bank/t:macro_pins
flatten
setundef -undriven -anyseq
setundef -init -zero
opt -fast

[files]
{files}
"""

MITER = """[options]
{mode}

[engines]
{engine}

[script]
read_slang --ignore-assertions --top hhd_bank --top {gate} hhd_pkg.sv macro_pins.sv hhd_bank_ram.sv hhd_bank.sv {gate_file}
proc
{rename}expose -evert hhd_bank/t:macro_pins {gate}/t:macro_pins
miter -equiv -flatten {miter_outputs} -ignore_gold_x hhd_bank {gate} miter
{environment}setundef -undriven -anyseq
setundef -init -zero
opt -fast

[files]
{files}
"""


def log(text):
    print(f"prove: {text}", flush=True)


def write_job(name, work, depth):
    """Write the gate copy and the job file of one proof."""
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    _, edit, _ = PROOFS[name]
    mode = f"mode bmc\ndepth {depth}" if depth else "mode prove"
    engine = "abc bmc3" if depth else "abc pdr"
    files = [ROOT / "rtl" / "hhd_pkg.sv", HERE / "macro_pins.sv", ROOT / "rtl" / "hhd_bank_ram.sv", BANK]
    if name.startswith("stale_write_ring"):
        # one bank with a bound check of its ring, the bank edited for the bad twin
        bank_file = BANK
        if edit is not None:
            old, new = edit
            text = BANK.read_text()
            if text.count(old) != 1:
                raise ValueError(f"{name}: the edited line is not found exactly once in {BANK}")
            bank_file = folder / "hhd_bank.sv"
            bank_file.write_text(text.replace(old, new))
            files[-1] = bank_file
        files.append(HERE / "ring_check.sv")
        job = LEMMA.format(mode=mode, engine=engine, bank_file=bank_file.name,
                           files="\n".join(str(path) for path in files))
        (folder / f"{name}.sby").write_text(job)
        return folder / f"{name}.sby"
    rename = ""
    environment = "hierarchy -top miter\n"
    miter_outputs = "-make_assert"
    if edit is not None:
        # a mutated copy of the bank under another module name
        text = BANK.read_text()
        old, new = edit
        if text.count(old) != 1:
            raise ValueError(f"{name}: the edited line is not found exactly once in {BANK}")
        text = text.replace(old, new).replace("module hhd_bank\n", "module hhd_bank_gate\n", 1)
        gate_file = folder / "hhd_bank_gate.sv"
        gate_file.write_text(text)
        gate = "hhd_bank_gate"
    else:
        # the bank behind a mask of its queue writes, in the environment of the crossbar and return
        text = (HERE / "bank_masked.sv").read_text()
        if name.endswith("_bad"):
            text = text.replace("write_valid & {4{write_commit}}", "write_valid & {4{!write_commit}}")
        gate_file = folder / "bank_masked.sv"
        gate_file.write_text(text)
        gate = "bank_masked"
        rename = "flatten bank_masked\ncd bank_masked\nrename bank.ram.macro.pins ram.macro.pins\ncd ..\n"
        environment = "read_verilog -sv -formal bank_env.sv\nhierarchy -top bank_env\nproc\nflatten\n"
        miter_outputs = "-make_outputs"
        files.append(HERE / "bank_env.sv")
    files.append(gate_file)
    job = MITER.format(mode=mode, engine=engine, gate=gate, gate_file=gate_file.name, rename=rename,
                       miter_outputs=miter_outputs, environment=environment,
                       files="\n".join(str(path) for path in files))
    (folder / f"{name}.sby").write_text(job)
    return folder / f"{name}.sby"


def registers(unit, sources, work):
    """The register names of a unit, as synthesis reads them."""
    listing = work / f"{unit.stem}.registers"
    names = " ".join(str(path) for path in [ROOT / "rtl" / "hhd_pkg.sv"] + sources + [unit])
    script = (f"read_slang --top {unit.stem} {names}; proc; flatten; opt_clean; "
              f"tee -q -o {listing} select -list t:$dff t:$adff t:$sdff t:$dffe t:$sdffe %% %co:+[Q] w:* %i")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not listing.is_file():
        raise ValueError(f"cannot list the registers of {unit.name}: {result.stderr.strip()[-300:]}")
    found = [line.split("/", 1)[1] for line in listing.read_text().split() if "/" in line]
    if not found:
        raise ValueError(f"no registers found in {unit.name}")
    return found


def write_pair_job(name, work, depth):
    """Write the pair proof of one unit: its register invariants, the edited copy and the job file."""
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    pair = PAIRS[name.removesuffix("_bad")]
    _, edit, _ = PROOFS[name]
    unit = pair["unit"]
    names = registers(unit, pair["listed"], folder)

    # every register and memory word equal in both copies, except those the pair proof relates itself
    lines = [f"    assert (gold.{register} == gate.{register});" for register in names if register not in pair["free"]]
    for memory, words in pair["memories"]:
        lines += [f"    assert (gold.{memory}[{word}] == gate.{memory}[{word}]);" for word in range(words)]
    (folder / pair["state"]).write_text("\n".join(lines) + "\n")
    log(f"{name}: {len(lines)} register invariants of {unit.stem}")

    files = [ROOT / "rtl" / "hhd_pkg.sv"] + pair["sources"]
    text = unit.read_text()
    if edit is not None:
        old, new = edit
        if text.count(old) != 1:
            raise ValueError(f"{name}: the edited line is not found exactly once in {unit}")
        edited = text.replace(old, new)
    if pair["top"] == "xbar_pair":
        # the original and the changed copy under another name
        (folder / "hhd_row_xbar_gate.sv").write_text(edited.replace("module hhd_row_xbar\n",
                                                                    "module hhd_row_xbar_gate\n", 1))
        files += [unit, folder / "hhd_row_xbar_gate.sv"]
    elif edit is not None:
        # both banks changed alike, for the bad twin
        (folder / unit.name).write_text(edited)
        files.append(folder / unit.name)
    else:
        files.append(unit)
    files.append(HERE / f"{pair['top']}.sv")

    # a bad twin must fail from reset at an output, so it runs bounded without the invariants
    bad = name.endswith("_bad")
    job = PAIR_JOB.format(mode="bmc" if bad or depth else "prove", depth=depth or (12 if bad else 3),
                          defines="-DOUTPUTS_ONLY " if bad else "", top=pair["top"],
                          names=" ".join(path.name for path in files),
                          files="\n".join(str(path) for path in files + [folder / pair["state"]]))
    (folder / f"{name}.sby").write_text(job)
    return folder / f"{name}.sby"


def run(name, work, timeout, depth):
    if name.removesuffix("_bad") in PAIRS:
        job = write_pair_job(name, work, depth)
    else:
        job = write_job(name, work, depth)
    what, _, expected = PROOFS[name]
    bound = f", bounded to {depth} cycles" if depth else ""
    log(f"{name}: {what}{bound}, expected {expected}")
    started = time.time()
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=job.parent, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log(f"{name}: no answer within {timeout} s")
        return False
    lines = (result.stdout + result.stderr).splitlines()
    (job.parent / "sby.log").write_text("\n".join(lines) + "\n")
    verdict = "ERROR"
    for line in lines:
        if "DONE (PASS" in line:
            verdict = "PASS"
        elif "DONE (FAIL" in line:
            verdict = "FAIL"
    for line in lines:
        if "failed assertion" in line or "ERROR" in line:
            log(f"{name}: {line.split(']', 1)[-1].strip()}")
    log(f"{name}: {verdict} after {time.time() - started:.0f} s (expected {expected})")
    return verdict == expected


def main():
    parser = argparse.ArgumentParser(description="Prove surviving bank and crossbar mutants equivalent, and show "
                                                 "that a real fault of each kind fails.")
    parser.add_argument("proofs", nargs="*", default=list(PROOFS), help=f"any of {', '.join(PROOFS)}")
    parser.add_argument("--work", default="build/formal", help="folder for the jobs and their logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--depth", type=int, default=0, help="check this many cycles only, instead of a proof")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.proofs if name not in PROOFS]
    if unknown:
        log(f"FAIL, no proof named {', '.join(unknown)}")
        return 2
    work = Path(arguments.work).resolve()
    try:
        results = [run(name, work, arguments.timeout, arguments.depth) for name in arguments.proofs]
    except (OSError, ValueError) as error:
        log(f"FAIL, cannot run: {error}")
        return 2
    log("PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
