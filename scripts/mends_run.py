#!/usr/bin/env python3
# ============================================================================
# mends_run.py  Directed MBIST, log-reset and bridge-reset tests
# ============================================================================
"""Builds tb/mends/mends_tb.sv with the RTL of a design description and the
kit's cell and SRAM models, runs each test in its own simulation and reads
its summary line, MENDS PASS NAME or MENDS FAIL NAME: REASON.

With --expect pass every test must pass. With --expect fail, the check for
RTL that lacks the mends, every test must fail with its summary line. A run
that times out, crashes, prints no summary line or more than one, or whose
exit status disagrees with its summary line fails the target either way.

Each test runs in every build given: compiled, from a build of the bench,
and event, an event-driven four-state simulation. The simulator is reached
through three commands in the environment: MENDS_BUILD_CMD builds the bench
from the file list that is appended with -f, MENDS_RUN_CMD runs that build
with the plusargs appended, and MENDS_EVENT_RUN runs an event-driven
simulation with -f and the plusargs appended. @TOP@ and @DIR@ stand for the
top module and the build folder."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(HERE / "scripts"))
from lockstep_run import MEMORIES  # noqa: E402

BENCH = HERE / "tb/mends/mends_tb.sv"
TOP = "mends_tb"
TESTS = ["mbist_overlap", "mbist_reset", "log_reset_fail", "bridge_reset"]
SUMMARY = re.compile(r"^MENDS (PASS|FAIL) (\S+?)(?::\s*(.*))?$")


def fail(message):
    print(f"mends: FAIL {message}")
    sys.exit(1)


def command_from(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        fail(f"{variable} names no simulator command")
    return value


def fill(command, folder):
    return command.replace("@TOP@", TOP).replace("@DIR@", str(folder))


def rtl_files(design):
    try:
        description = json.loads(design.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {design}: {error}")
    files = []
    for listed in description.get("files", []):
        path = Path(listed)
        if not path.is_absolute():
            path = HERE / listed if (HERE / listed).is_file() else design.parent / listed
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing RTL file {listed} of {design}")
        files.append(path.resolve())
    if not files:
        fail(f"{design} lists no RTL files")
    return files


def judge(name, log_text, status):
    """Returns (verdict, reason): PASS, FAIL or ERROR, where ERROR is a run
    that did not end as a run must."""
    if status is None:
        return "ERROR", "timed out"
    if status < 0:
        return "ERROR", f"crashed on signal {-status}"
    if status > 128:
        return "ERROR", f"crashed, exit status {status}"
    summaries = [SUMMARY.match(line) for line in log_text.splitlines() if line.startswith("MENDS ")]
    summaries = [match for match in summaries if match]
    if len(summaries) != 1:
        return "ERROR", f"{len(summaries)} summary lines, exit status {status}"
    verdict, test, reason = summaries[0].group(1), summaries[0].group(2), summaries[0].group(3) or ""
    if test != name:
        return "ERROR", f"the summary line names test {test}"
    if verdict == "PASS" and status != 0:
        return "ERROR", f"MENDS PASS with exit status {status}"
    if verdict == "FAIL" and status == 0:
        return "ERROR", f"MENDS FAIL with exit status 0: {reason}"
    if verdict == "FAIL" and not reason:
        return "ERROR", "MENDS FAIL without a reason"
    return verdict, reason


def run_one(name, build, command, log, timeout):
    start = time.time()
    with log.open("w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=HERE,
                                       start_new_session=True)
        except OSError as error:
            stream.write(f"cannot start {command[0]}: {error}\n")
            process = None
            status = 127
        if process:
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                # The whole group, since a wrapper may leave its simulator running
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = None
    verdict, reason = judge(name, log.read_text(errors="replace"), status)
    return f"{build}/{name}", verdict, reason, time.time() - start, log


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", type=Path, required=True, help="design description with the RTL files")
    parser.add_argument("--work", type=Path, required=True, help="build and log folder")
    parser.add_argument("--tests", default=" ".join(TESTS))
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--builds", default="compiled event")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one test")
    args = parser.parse_args()

    started = time.time()
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    tests = args.tests.split()
    unknown = [test for test in tests if test not in TESTS]
    if not tests or unknown:
        fail(f"tests '{args.tests}' are not among {' '.join(TESTS)}")
    builds = args.builds.split()
    if not builds or any(build not in ("compiled", "event") for build in builds):
        fail(f"builds '{args.builds}' are not among compiled and event")
    design = args.design if args.design.is_absolute() else HERE / args.design
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # ---------------------------------------------------------------- file list
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    memories = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    files += [memories / f"{name}.v" for name in MEMORIES]
    files += rtl_files(design) + [BENCH]
    for file in files:
        if not file.is_file() or file.stat().st_size == 0:
            fail(f"missing {file}")
    file_list = work / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n" + "\n".join(str(file) for file in files) + "\n")
    print(f"mends: RTL of {args.design}, {len(files)} files, work {work}")

    # ---------------------------------------------------------------- build
    folder = work / "build"
    if "compiled" in builds:
        run_command = command_from("MENDS_RUN_CMD")
        folder.mkdir(exist_ok=True)
        command = shlex.split(fill(command_from("MENDS_BUILD_CMD"), folder)) + ["-f", str(file_list)]
        digest = hashlib.sha256(" ".join(command).encode())
        for file in files:
            digest.update(file.read_bytes())
        stamp = folder / "build.hash"
        if stamp.is_file() and stamp.read_text() == digest.hexdigest():
            print("mends: compiled build unchanged")
        else:
            stamp.unlink(missing_ok=True)
            start = time.time()
            with (folder / "build.log").open("w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=HERE).returncode
            if status != 0:
                fail(f"the compiled build failed with status {status}, log {folder / 'build.log'}")
            stamp.write_text(digest.hexdigest())
            print(f"mends: compiled build in {time.time() - start:.0f} s")
    if "event" in builds:
        event_command = command_from("MENDS_EVENT_RUN")

    # ---------------------------------------------------------------- runs
    jobs = []
    for build in builds:
        (work / build).mkdir(exist_ok=True)
        for name in tests:
            if build == "compiled":
                command = shlex.split(fill(run_command, folder)) + [f"+test={name}"]
            else:
                command = shlex.split(fill(event_command, work / build)) + ["-f", str(file_list), f"+test={name}"]
            jobs.append((name, build, command, work / build / f"{name}.log"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: run_one(*job, args.timeout), jobs))

    # ---------------------------------------------------------------- report
    print(f"{'run':24} {'result':7} {'seconds':>8}  reason")
    for name, verdict, reason, seconds, _ in results:
        print(f"{name:24} {verdict:7} {seconds:8.1f}  {reason}")
    wanted = args.expect.upper()
    misses = [result for result in results if result[1] != wanted]
    for name, verdict, _, _, log in misses:
        print(f"mends: {name} {verdict}, expected {wanted}, log {log}")
    print(f"mends: {len(results) - len(misses)} of {len(results)} runs {args.expect}ed as expected, "
          f"{time.time() - started:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
