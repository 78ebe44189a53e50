#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

CHECKS = ["gather_ready", "ptr_ready", "claim_valid", "result_valid", "scan_out", "reg_ack", "reg_rdata",
          "read_rows", "read_id", "read_status", "read_first_row"]


def fail(message):
    print(f"FAIL {message}")
    print("reset_sim: FAIL")
    sys.exit(1)


def run(command, log, seconds):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {seconds} s\n")
        fail(f"{command[0]} timed out after {seconds} s")
    log.write_text(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of orinoco_spmv in Icarus")
    parser.add_argument("--rtl-root", type=Path, default=ROOT,
                        help="tree that holds rtl/ and sim/ (default: this checkout)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "own" / "reset_sim")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each of compile and run")
    options = parser.parse_args()

    # sources
    if not (ROOT / "design.json").is_file():
        fail(f"missing {ROOT / 'design.json'}")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [options.rtl_root / name for name in design["files"]]
    sources.append(options.rtl_root / "sim" / "fakeram_256x64.sv")
    sources += [HERE / "icg_model.sv", HERE / "reset_sim_tb.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing " + " ".join(missing))
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    options.out.mkdir(parents=True, exist_ok=True)

    # compile
    # Icarus cannot elaborate the concurrent assertions of the arbiter and the
    # result stage, so only the immediate assertions are kept.
    image = options.out / "reset_sim.vvp"
    image.unlink(missing_ok=True)
    compile_log = options.out / "compile.log"
    result = run(["iverilog", "-g2012", "-gsupported-assertions", "-s", "reset_sim_tb", "-o", str(image)]
                 + [str(path) for path in sources], compile_log, options.timeout)
    # A "sorry" about constant selects only widens the sensitivity of an
    # always_comb block. Every other "sorry" marks a construct that Icarus
    # does not model and fails the run.
    errors = [line for line in result.stdout.splitlines()
              if re.search(r": error:|syntax error|: sorry:", line) and "constant selects in always_*" not in line]
    if result.returncode != 0 or errors or not image.is_file():
        print("\n".join(errors[:20]))
        fail(f"compile, exit {result.returncode}, log {compile_log}")
    print(f"reset_sim: compiled {len(sources)} files, log {compile_log}")

    # two passes, quiet ports and busy ports during the reset
    misses = 0
    for name, plusargs in (("quiet", []), ("busy_reset", ["+busy_reset"])):
        misses += simulate(name, image, plusargs, options)
    if misses:
        print("reset_sim: FAIL")
        sys.exit(1)
    print("reset_sim: PASS")


def simulate(name, image, plusargs, options):
    log = options.out / f"{name}.log"
    result = run(["vvp", "-n", str(image)] + plusargs, log, options.timeout)
    if result.returncode != 0:
        fail(f"{name}: vvp exit {result.returncode}, log {log}")

    outcomes = {}
    problems = []
    ended = False
    for line in result.stdout.splitlines():
        match = re.match(r"check (\S+) (pass|fail) ?(.*)$", line)
        if match:
            outcomes[match.group(1)] = (match.group(2), match.group(3))
        elif re.match(r"reset_sim end, \d+ failures$", line):
            ended = True
        elif line == "reset_sim timeout":
            problems.append("testbench time-out")
        elif line.startswith("reset_sim: "):
            print(f"{name}: {line[11:]}")
        elif not re.match(r"\S+:\d+: \$finish called at", line):
            problems.append(f"unexpected line: {line}")

    misses = 0
    for check in CHECKS:
        if check not in outcomes:
            print(f"FAIL {name} {check} no result")
            misses += 1
            continue
        verdict, detail = outcomes[check]
        print(f"{'PASS' if verdict == 'pass' else 'FAIL'} {name} {check} {detail}")
        misses += verdict != "pass"
    for problem in problems:
        print(f"FAIL {name} {problem}")
    if not ended:
        print(f"FAIL {name} the testbench did not reach its end")
    return misses + len(problems) + (not ended)


if __name__ == "__main__":
    main()
