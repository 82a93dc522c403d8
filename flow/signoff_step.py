#!/usr/bin/env python3
import argparse
import ctypes
import os
import resource
import signal
import subprocess
import sys
import time
from pathlib import Path

GIB = 1 << 30
PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
SAMPLE_SECONDS = 1.0
GRACE_SECONDS = 5.0
FREE_FLOOR_PERCENT = 15.0
PR_SET_CHILD_SUBREAPER = 36
SAMPLE_ERRORS = (OSError, ValueError, LookupError)

stop_requests = []


# STOP REQUESTS
def on_signal(signum, frame):
    stop_requests.append(signal.Signals(signum).name)


def watch_signals():
    for signum in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(signum, on_signal)


# PROC READERS
def machine_memory(proc):
    fields = {}
    with open(proc / "meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * 1024
    return fields["MemTotal"], fields["MemTotal"] - fields["MemAvailable"]


def process_table(proc):
    table = {}
    for entry in os.scandir(proc):
        if not entry.name.isdigit():
            continue
        try:
            text = Path(entry.path, "stat").read_text()
        except (FileNotFoundError, ProcessLookupError):
            continue
        # The command name is in parentheses and may hold spaces or parentheses.
        fields = text[text.rindex(")") + 2:].split()
        table[int(entry.name)] = (fields[0], int(fields[1]), int(fields[3]), text[text.index("(") + 1:text.rindex(")")])
    # A table without this process is not the one the step runs in
    if os.getpid() not in table:
        raise LookupError(f"{proc} does not list this process")
    return table


# A child that calls setsid leaves the step's session. Once orphaned it is
# reparented to this runner, a subreaper, so the runner's descendants are
# counted as well as the session.
def step_processes(table, session, runner):
    found = {pid for pid, (state, parent, sid, name) in table.items() if sid == session}
    children = {}
    for pid, (state, parent, sid, name) in table.items():
        children.setdefault(parent, []).append(pid)
    pending = list(children.get(runner, []))
    while pending:
        pid = pending.pop()
        found.add(pid)
        pending.extend(children.get(pid, []))
    return found


def resident_bytes(proc, pids):
    total = 0
    for pid in pids:
        try:
            total += int(Path(proc, str(pid), "statm").read_text().split()[1]) * PAGE_BYTES
        except (FileNotFoundError, ProcessLookupError):
            pass
    return total


# Orphans end as children of the runner. The main process is left to Popen,
# which would read a status of 0 if it were reaped here.
def reap_children(main):
    while True:
        try:
            ended = os.waitid(os.P_ALL, 0, os.WEXITED | os.WNOHANG | os.WNOWAIT)
        except ChildProcessError:
            return
        if ended is None:
            return
        if ended.si_pid == main.pid:
            main.poll()
        else:
            os.waitpid(ended.si_pid, 0)


# PEAKS
class Peak:
    def __init__(self):
        self.value = None
        self.samples = 0
        self.failures = 0
        self.error = None

    def take(self, read):
        self.samples += 1
        try:
            value = read()
        except SAMPLE_ERRORS as error:
            self.failures += 1
            self.error = self.error or f"{type(error).__name__}: {error}"
            return
        self.value = value if self.value is None else max(self.value, value)

    # A failed sample leaves the peak unknown, so it is never written as a figure.
    def lines(self, key):
        if self.samples == 0:
            return [f"{key} = failed", f"{key}_sampling = failed, no sample was taken"]
        if self.failures:
            return [f"{key} = failed",
                    f"{key}_sampling = failed in {self.failures} of {self.samples} samples, {self.error}"]
        return [f"{key} = {self.value / GIB:.3f}", f"{key}_sampling = ok, samples {self.samples}"]


def write_record(path, lines):
    path = Path(path)
    partial = path.with_name(path.name + ".part")
    partial.write_text("".join(line + "\n" for line in lines))
    partial.replace(path)


def total_line(total):
    return f"machine_total_gib = {total[0] / GIB:.3f}" if total else "machine_total_gib = failed"


# END OF A STEP
# Every process left is sent SIGTERM, and SIGKILL once the grace time is over.
def end_processes(proc, main, runner):
    killed = {}
    start = time.monotonic()
    while True:
        main.poll()
        try:
            table = process_table(proc)
        except SAMPLE_ERRORS as error:
            return None, f"failed, process table unreadable ({error}), {end_group(main)}"
        reap_children(main)
        alive = {pid for pid in step_processes(table, main.pid, runner) if table[pid][0] != "Z"}
        if main.returncode is not None:
            alive.discard(main.pid)
        if not alive:
            return killed, None
        waited = time.monotonic() - start
        if waited > 2 * GRACE_SECONDS:
            return killed, f"failed, {len(alive)} still running after SIGKILL: {sorted(alive)}"
        for pid in alive:
            if pid in killed and waited <= GRACE_SECONDS:
                continue
            try:
                os.kill(pid, signal.SIGKILL if waited > GRACE_SECONDS else signal.SIGTERM)
            except ProcessLookupError:
                pass
            killed.setdefault(pid, table[pid][3])
        time.sleep(0.2)


# Without a process table only the step's process group can be ended.
def end_group(main):
    start = time.monotonic()
    try:
        os.killpg(main.pid, signal.SIGTERM)
    except ProcessLookupError:
        return "its process group had ended"
    while True:
        reap_children(main)
        try:
            os.killpg(main.pid, 0)
        except ProcessLookupError:
            return "its process group was ended"
        waited = time.monotonic() - start
        if waited > 2 * GRACE_SECONDS:
            return "its process group is still running"
        if waited > GRACE_SECONDS:
            os.killpg(main.pid, signal.SIGKILL)
        time.sleep(0.2)


# STEP
def run_step(args):
    proc = Path(args.proc)
    libc = ctypes.CDLL(None, use_errno=True)
    if libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0) != 0:
        sys.exit(f"signoff_step: no subreaper: {os.strerror(ctypes.get_errno())}")
    watch_signals()
    parent = os.getppid()
    runner = os.getpid()
    resident = Peak()
    machine = Peak()
    total = []

    start = time.monotonic()
    with open(args.log, "wb") as log:
        try:
            main = subprocess.Popen(args.command, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                    start_new_session=True, close_fds=False)
        except OSError as error:
            log.write(f"signoff_step: cannot start {args.command[0]}: {error}\n".encode())
            write_record(args.mem, ["exit = 127", "seconds = 0"] + resident.lines("peak_rss_gib")
                         + machine.lines("machine_peak_gib") + [total_line(total)])
            return 127
    session = main.pid

    def read_resident():
        table = process_table(proc)
        if main.poll() is None and session not in table:
            raise LookupError(f"the step's process {session} is missing from {proc}")
        reap_children(main)
        return resident_bytes(proc, step_processes(table, session, runner))

    def read_machine():
        memory_total, used = machine_memory(proc)
        total[:] = [memory_total]
        return used

    # Sampling
    next_sample = start
    try:
        while main.poll() is None and not stop_requests:
            if os.getppid() != parent:
                stop_requests.append("parent ended")
                break
            if time.monotonic() >= next_sample:
                resident.take(read_resident)
                machine.take(read_machine)
                next_sample = time.monotonic() + SAMPLE_SECONDS
            time.sleep(0.1)
        seconds = time.monotonic() - start
    finally:
        killed, kill_error = end_processes(proc, main, runner)
    code = main.wait()
    if code < 0:
        code = 128 - code
    lines = [f"exit = {code}", f"seconds = {seconds:.0f}"]
    lines += resident.lines("peak_rss_gib") + machine.lines("machine_peak_gib") + [total_line(total)]
    # The kernel's high-water mark of the largest single process catches a peak
    # between two samples. It is never below the runner's own size, because the
    # step's first process starts as a copy of the runner.
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss * 1024
    lines.append(f"largest_process_gib = {largest / GIB:.3f}")
    key = "orphans_killed"
    if stop_requests:
        lines.append(f"interrupted = {stop_requests[0]}")
        key = "processes_killed"
        code = code or 1
    lines.append(f"{key} = {kill_error or len(killed)}")
    if killed:
        lines.append(f"{key}_names = " + " ".join(f"{name}[{pid}]" for pid, name in sorted(killed.items())))
    write_record(args.mem, lines)
    return code


# PHASE
def run_phase(args):
    proc = Path(args.proc)
    watch_signals()
    parent = os.getppid()
    machine = Peak()
    total = []

    def read_machine():
        memory_total, used = machine_memory(proc)
        total[:] = [memory_total]
        return used

    # A sampler killed outright leaves this record, never a zero
    write_record(args.mem, ["machine_peak_gib = failed",
                            "machine_peak_gib_sampling = failed, the sampler ended before its last sample"])
    start = time.monotonic()
    next_sample = start
    while not stop_requests and os.getppid() == parent:
        if time.monotonic() >= next_sample:
            machine.take(read_machine)
            next_sample = time.monotonic() + SAMPLE_SECONDS
        time.sleep(0.1)
    machine.take(read_machine)
    write_record(args.mem, [f"seconds = {time.monotonic() - start:.0f}"] + machine.lines("machine_peak_gib")
                 + [total_line(total)])
    return 0


# TABLE
def read_record(path):
    try:
        text = Path(path).read_text()
    except FileNotFoundError:
        return {}
    return dict(line.split(" = ", 1) for line in text.splitlines() if " = " in line)


def phase_line(number, record):
    head = f"phase {number}"
    try:
        peak = float(record["machine_peak_gib"])
        total = float(record["machine_total_gib"])
    except (KeyError, ValueError):
        reason = record.get("machine_peak_gib_sampling", "no record")
        return f"{head}: machine peak unknown ({reason})  FLAG: free memory unknown"
    free = 100.0 * (total - peak) / total
    line = f"{head}: machine peak {peak:.2f} of {total:.2f} GiB, {free:.1f}% free"
    if free < FREE_FLOOR_PERCENT:
        line += f"  FLAG: under {FREE_FLOOR_PERCENT:.0f}% free"
    return line


def print_table(args):
    logs = Path(args.logs)
    print(f"  {'step':<24} {'result':<6} {'seconds':>7} {'peak RSS GiB':>13} {'largest GiB':>12} {'orphans':>8}")
    for number, phase in enumerate(args.phases, 1):
        print(phase_line(number, read_record(logs / f"phase_{number}.mem")))
        for step in phase.replace(",", "+").split("+"):
            try:
                fields = (logs / f"{step}.result").read_text().split()
                result, seconds = fields[1], fields[2]
            except (FileNotFoundError, IndexError):
                result, seconds = "none", "-"
            record = read_record(logs / f"{step}.mem")
            peak = record.get("peak_rss_gib", "none")
            largest = record.get("largest_process_gib", "none")
            orphans = record.get("orphans_killed", "-").split(",")[0]
            print(f"  {step:<24} {result:<6} {seconds:>7} {peak:>13} {largest:>12} {orphans:>8}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--proc", default="/proc", help="process file system to read")
    modes = parser.add_subparsers(dest="mode", required=True)
    step = modes.add_parser("step")
    step.add_argument("--log", required=True)
    step.add_argument("--mem", required=True)
    step.add_argument("command", nargs="+")
    phase = modes.add_parser("phase")
    phase.add_argument("--mem", required=True)
    table = modes.add_parser("table")
    table.add_argument("--logs", required=True)
    table.add_argument("phases", nargs="+")
    args = parser.parse_args()
    run = {"step": run_step, "phase": run_phase, "table": print_table}[args.mode]
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
