# Netlist simulation runs

import os
import shlex
import signal
import subprocess
import threading


def kit_models():
    """Return the kit's cell and SRAM models that a netlist simulation needs."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]


def netlist_files(netlist_path, harness):
    return kit_models() + [netlist_path] + list(harness)


def write_file_list(path, files):
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    with open(path, "w") as handle:
        for name in files:
            handle.write(os.path.abspath(name) + "\n")
    return path


def run(simulator, file_list, top, plusargs, log_path, timeout, echo=None):
    """Run one simulation, keep its output in the log and show the lines that echo accepts.

    Returns the exit status, or None when the run could not start or was stopped at the
    time-out, and the whole output."""
    command = shlex.split(simulator) + [file_list, top] + list(plusargs)
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        message = f"simulation: could not start {command[0]}: {error}"
        print(message)
        with open(log_path, "w") as log:
            log.write(message + "\n")
        return None, message
    timed_out = threading.Event()

    # Stop the whole process group at the time-out
    def stop():
        timed_out.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, stop)
    timer.start()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        for line in process.stdout:
            log.write(line)
            lines.append(line)
            if echo is None or echo(line):
                print(line, end="", flush=True)
    status = process.wait()
    timer.cancel()
    if timed_out.is_set():
        print(f"simulation: stopped after the time-out of {timeout} s")
        return None, "".join(lines)
    return status, "".join(lines)
