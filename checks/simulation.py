# Netlist simulation runs

import json
import os
import shlex
import signal
import subprocess
import threading

BASE_MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist"]


def kit_models(macros=None):
    """Return the kit's cell models and the models of the SRAM macros, the base's unless named."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    return [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        *(os.path.join(sram, f"{macro}.v") for macro in macros or BASE_MACROS),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]


def design_macros(design_path):
    """Return the SRAM macros that a design description names, such as the derivative's 512x64."""
    with open(design_path) as handle:
        return json.load(handle)["macros"]


def design_defines(design_path):
    """Return the design description's macros of the RTL as NAME=VALUE words."""
    with open(design_path) as handle:
        defines = json.load(handle).get("defines") or {}
    return [f"{name}={value}" for name, value in defines.items()] if isinstance(defines, dict) else list(defines)


def design_views(design_path):
    """Return the SRAM macros and defines of a design description, or the base's without one."""
    if not design_path:
        return None, []
    return design_macros(design_path), design_defines(design_path)


def netlist_files(netlist_path, harness, macros=None):
    return kit_models(macros) + [netlist_path] + list(harness)


def write_file_list(path, files, defines=()):
    """Write one source a line, after a +define+ line for each NAME=VALUE of defines."""
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    with open(path, "w") as handle:
        for define in defines:
            handle.write(f"+define+{define}\n")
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
